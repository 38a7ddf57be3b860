=====================
Hoya-BFN release 1.0
=====================

Release 1.0 is the first hand-off of Hoya-BFN to chip integration: the
scheduled butterfly exchange of one processor quadrant, eight hardened
``bfn_tile`` copies and eight staging SRAMs under the block top ``hoya_bfn``,
in ASAP7 at 1.125 GHz. Both levels are signed off from one clean
``make signoff`` run (run record 011), whose figures stand in the README,
and the release runs of the sign-off command passed on both levels on the
same layouts (run record 012)::

    SIGNOFF PASS bfn_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS hoya_bfn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, one module per file, and the SRAM's simulation model
     - ``rtl/``, ``macro/``
   * - Testbench ``hoya_bfn_tb`` with its runs, and the reference model
     - ``tb/``, ``model/``, ``tests/cases/``
   * - Constraints of the functional and scan shift modes, by level
     - ``constraints/``
   * - Synthesis, floorplan, grid, scan, placement, clock tree, routing and
       repair scripts, by level
     - ``flow/``, ``tools/``
   * - Sign-off configuration and the locked limits
     - ``signoff/``
   * - Specification, interface, design review, integration and test notes,
       power guide
     - ``doc/``
   * - Hand-off views, built by ``make handoff``: GDS, routed DEF and
       database, netlists, SPEF, LEF and SS, TT and FF Liberty of both
       levels, and the constraints
     - ``build/handoff/``
   * - Run table and run records
     - ``runs/``

Known limitations
=================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Limitation
     - Figure and reason
   * - Sampled DRC windows at the top
     - The sign-off deck runs on a sample of windows. Every one of the tile's
       84 windows was checked over ten draws, with no marker. The top's
       draws checked 294 of its 950 windows, with no marker. Of the
       rest, most lie inside a tile, where only the top's metal above M6 is
       unchecked (run record 010).
   * - Typical-only SRAM view
     - The staging SRAM has a typical timing and power view only. Paths into
       and out of it are derated by 10% at every corner, and its power
       (Liberty energy plus the specification's 2.0 mW each) is an estimate.
   * - No SRAM layout
     - The SRAM model has no drawn layout, so the GDS holds an empty
       abstract cell for it, and DRC and LVS see only its LEF pins.
   * - LVS without devices
     - The PDK has no LVS deck. Sign-off traces the GDS's metal and vias to
       the cells' pins and extracts no device.
   * - No ATPG patterns
     - The flow generates no test patterns. The own scan check shifts a
       pattern through every chain (integration notes, section Test).
   * - Hold cells at the top
     - 19,710 of the top's 50,525 own cells (1,431.5 um2) are hold cells, mainly
       behind the input ports, whose minimum input delay is 0 ps, and behind
       tile outputs (run record 008).
   * - Flat timing margins
     - Flat timing of the whole block keeps +6.6 ps of setup at SS
       and +6.3 ps of hold at FF from the input ports, because the
       tiles' registers run about 11 ps behind the top's at SS and 1 ps
       ahead at FF.
   * - Port budgets need the sign-off procedure
     - The block's constraints take the mean clock arrival from the
       procedure ``at_mean_arrival`` of the sign-off installation, which
       your timing session must be able to source.
   * - SRAM enables checked by prediction
     - The bench checks that the scoreboard enables an SRAM only on staging
       steps, and the power check measures the enable rate at the SRAM
       pins (100% at full load, 0% idle and at quarter load), but no bench
       assertion compares the SRAM pins with the prediction.
   * - Idle activity from reset
     - The ``idle`` run sets the switches once after reset and then sends no
       valid word, so the data registers that no word has loaded stay
       unknown in its window. They do not switch, so only their leakage
       differs from an idle that follows traffic. The return from full load
       to idle is checked in the ``workload`` run.
   * - Survivors of the mutant check
     - The top's draw leaves 1 of 30 and 5 of 20 mutants alive. Each changes
       only SRAM pins or clock gate enables, never a port (run record 009).
       A second draw leaves mutant 104, which drops one lane's insertion
       check in tile 1, and the bench has no test that catches it yet.
