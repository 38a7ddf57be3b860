==============================
Hoya-BFN power and static drop
==============================

Hoya-BFN draws its power in eight tiles, in the top's own cells and in eight
staging SRAMs. Every clock is gated hierarchically. A tile's clock passes one
root gate and then a local gate for each register group, with a group gate
above every 16 park chains. Each staging SRAM has a gate on each of its two
clock pins, which opens only on an edge that reads or writes. A port with no
valid word therefore clocks none of its flops. This guide gives the
power of the block at full load, idle and quarter load, the static drop of
each supply rail, and how these figures are made, so that you can plan the
block's supply and check it against the targets of the specification
(section Power and IR).

Every table is generated from the results of the project's own checks and
sign-off runs on one layout, and its title names the run that made it. The
runs are listed in `Runs`_. The tables in this guide are those of release
2.0's layout of commit cb5b928 (run record 027), and ``make power-tables``
writes them again (see `Regenerating the tables`_).
A figure that rests on the staging SRAM's view is marked as an estimate,
because that view is a typical one only (see `Staging SRAMs`_).

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Target
   * - Standard-cell power, idle
     - at most 15% of full load
   * - Standard-cell power, quarter load
     - at most 40% of full load
   * - Flops behind a clock gate, whole block
     - at least 95%
   * - Staging SRAM enables
     - only on steps that stage or release
   * - Static drop of each rail at 1.25 times full-load power
     - at most 3% of the supply, tile and top added
   * - Power of each staging SRAM at a read and a write every cycle
     - 2.0 mW on top of its Liberty power

Full load draws the most, so it sets the grid. The drop budget is split
between the levels at full load as 0.5% for the tile and 1.9% for the top,
which is 0.625% and 2.375% at 1.25 times full load.

Activity
========

Power is computed from the switching activity of the top's testbench,
``hoya_bfn_tb``, on the routed netlists. Three of its runs, selected with
``+test=NAME``, give the three loads. ``core_clk`` runs at the signed-off
period of 888.8 ps and ``ring_clk`` at 5 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Traffic
     - Window
   * - ``workload``
     - Full load, with 256 valid words a step, settings changing every
       step, 64 parks a tile a step, and a staging write and read of 16
       words in every tile every step
     - 400 cycles of steady state, from 160 cycles after the traffic starts
   * - ``idle``
     - Full load for 208 steps, until every data, park and staging register
       holds a word, and then no valid word while the last settings are held
     - 300 cycles, from 40 cycles after the words stop
   * - ``quarter``
     - The same full-load start, and then 64 ports, chosen at random, valid
       every step, with no parks, no staging and the idle switches held at
       their last settings
     - 300 cycles, from 40 cycles after the quarter load starts

Each run marks its window with a pair of ``FIGURE`` lines, which the power
check reads. The windows of the runs behind this guide are these.

.. include:: power_tables.rst
   :start-after: .. windows start
   :end-before: .. windows end

The power check, ``make check-power``, makes the activity and the power in
four steps.

#. It runs the bench on the RTL and reads the window from the ``FIGURE``
   lines.
#. It runs the same bench on the routed netlists, the tile's for all eight
   copies and the top's, with the kit's cells modelled from the typical
   Liberty, a latch model for each clock gate and the SRAM's behavioural
   model. The simulator runs four-state and without timing, and writes the
   activity of the block (scope ``hoya_bfn_tb.dut``) as SAIF from the start
   of the window to 1 ns after its end. The netlist run must pass and print
   the same window.
#. The timer reads both netlists, the parasitics extracted from each level's
   routed DEF (``make check-parasitics``, the top's SPEF once and the tile's
   once for each copy), the functional constraints with propagated clocks,
   and the SAIF. It refuses a bench period that differs from the
   constraints' by more than 1%, and activity on fewer than 95% of the pins.
#. It reports the power of every leaf cell at TT (0.7 V, 25 C), summed by
   level and by class.

Because the netlists run without delays, glitch power is not counted. The
full-load start of the idle and quarter-load runs leaves no signal of the
block unknown through any window, so every register's leakage is taken at a
real state and the gates close after traffic as they do in use.

Power
=====

The ratios of the specification count standard cells alone. The staging
SRAMs are left out of them and listed apart.

.. include:: power_tables.rst
   :start-after: .. ratios start
   :end-before: .. ratios end

The block's power is split into classes of cells below, with dynamic power
(internal and switching) in the class rows and leakage in rows of its own.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Class
     - Cells
   * - Clock tree
     - Clock gates (``ICG*``) and every cell whose output drives a clock pin,
       which are the tree's buffers and inverters
   * - Registers
     - Flops and latches, with the internal power of their clock pins
   * - Hold cells
     - Delay cells (``HB*``) and the buffers that hold repair inserted
       (``hold*``)
   * - Logic
     - Every other standard cell, with the port buffers that are not delay
       cells
   * - Staging SRAMs
     - The eight ``fakeregfile_64x64`` instances

.. include:: power_tables.rst
   :start-after: .. block start
   :end-before: .. block end

The tile below is the copy that draws the most at full load. Its clock tree
includes its root gate, and the top's tree up to the tile's clock pin is
counted in the top.

.. include:: power_tables.rst
   :start-after: .. tile start
   :end-before: .. tile end

.. include:: power_tables.rst
   :start-after: .. levels start
   :end-before: .. levels end

.. include:: power_tables.rst
   :start-after: .. cells start
   :end-before: .. cells end

At idle the tiles' root gates stay closed, and most of the standard-cell
power is in the top's clock tree, which runs to every tile's root gate and to
the top's own gates. At quarter load a tile's power depends on how many of
the active ports its switches route through it, so the tiles differ.

Clock gating
------------

The gating check traces the clock of every flop back to its clock port and
counts the flops behind at least one clock gate. The ungated flops of the top
are the reset and configuration synchronizers, which must run whenever their
clock does.

.. include:: power_tables.rst
   :start-after: .. gating start
   :end-before: .. gating end

Staging SRAMs
=============

The SRAM model, ``fakeregfile_64x64``, comes with one Liberty view, typical
at 0.7 V and 25 C. It charges 1.345 pJ for each edge on each clock pin and
128.9 uW of leakage for each SRAM. The specification adds 2.0 mW for each
SRAM at a read and a write every cycle. The analyses charge the SRAMs as
follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Analysis
     - Charge for each SRAM
   * - Power check
     - Liberty power at the activity of its pins in the window
   * - Tables of this guide
     - The power check's, plus 2.0 mW times the mean of its read and write
       pulse rates, so 2.0 mW at full load
   * - Drop check
     - Liberty power at a read and a write every cycle (about 6.05 mW), plus
       2.0 mW, whatever the activity
   * - Sign-off
     - Liberty power at the workload's activity, plus 2.0 mW

The SRAM rows, the block totals and every drop of the top are therefore
estimates.

Enable rate
-----------

An SRAM is clocked only on an edge that reads or writes, so the pulses on its
clock pins count its enables. The table gives the pulses on ``rclk`` and
``wclk`` for each cycle of ``core_clk`` in the window, from the power check's
activity. Full load reads and writes every SRAM every step, and idle and
quarter load stage nothing, so the expected rates are 100% and 0.

.. include:: power_tables.rst
   :start-after: .. sram start
   :end-before: .. sram end

The testbench also holds the pins themselves. On every edge of every run,
in the RTL and in the gate-level runs of both netlists, it compares each
SRAM's enables and clock pulses with its scoreboard's plan, and fails on an
access on any edge that neither parks into nor releases from that SRAM
(see the specification, section Verification). The rates above are
measured from the activity of the power check's own runs.

Static drop
===========

The drop check, ``make check-ir``, solves the grid of each level at TT
(0.7 V) and 1.25 times full-load power, with the full-load activity of the
power check.

* The top is fed from its bumps (``bumps.csv`` of the layout, 16 um bumps
  on a 50 um pitch, VDD and VSS alternating). Its own cells draw their power
  at the workload's activity, each tile draws its full-load power at its
  instance, and each SRAM draws the charge given under `Staging SRAMs`_.
* The tile that draws the most is solved alone, fed only at the points where
  the top's M7 straps cross its M6 supply pins, which the top's run writes.
* The drops of the two levels are added for each rail and held to 3%.

.. include:: power_tables.rst
   :start-after: .. drop start
   :end-before: .. drop end

.. include:: power_tables.rst
   :start-after: .. worst start
   :end-before: .. worst end

Sign-off's ir check takes the drop at full load, with the power of the
workload's window. Its limits are the levels' shares, 0.5% for the tile and
1.9% for the top. The tile's figure comes from the tile's whole sign-off run,
and the top's from the top's whole run on the same layout.

.. include:: power_tables.rst
   :start-after: .. signoff start
   :end-before: .. signoff end

The maps show the drop of the drop check at every supply pin, with the worst
pin of each pixel.

.. include:: power_tables.rst
   :start-after: .. maps start
   :end-before: .. maps end

Runs
====

.. include:: power_tables.rst
   :start-after: .. runs start
   :end-before: .. runs end

Regenerating the tables
=======================

The tables and drop maps are written by ``make power-tables`` into
``doc/power_tables.rst`` and ``doc/images/*_drop.png`` from the outputs that
the checks leave in the build folder. Run the checks first, on the same
layout.

.. code-block:: sh

   make check-power check-ir BUILD=FOLDER THREADS=3
   make power-tables BUILD=FOLDER

``make power-tables`` runs the gating check again, and it refuses the outputs
of a check whose layout is newer than its results, or a drop check older
than the power check. The sign-off drops are taken from the reports of whole
runs (``SIGNOFF_TILE_REPORT`` and ``SIGNOFF_TOP_REPORT``, by default
``build/signoff/bfn_tile/report.json`` and ``build/signoff/hoya_bfn/report.json``),
and only where the report records the final DEF of the same layout. Otherwise
the row reads PENDING. At three threads the two checks take about 7 minutes
and the tables about half a minute.
