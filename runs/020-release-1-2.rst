020: release 1.2, clean make signoff with the release bars
==========================================================

The top's new layout (run record 019, commit 3369ba4) moved the top's
placement, routing, slack and power figures, so partial sign-off runs on
that layout renewed them in ``runs/signoff.csv`` with ``--record``
(commit 66d172b): cell area 6,279.56 to 5,594.05 um2, wire length 335,440
to 322,083 um, setup +22.9 to +21.9 ps, hold +7.9 to +9.0 ps, power 302.58
to 300.38 mW. The first power run lacked the tile's sign-off report in its
build folder and recorded 102.33 mW without the tiles' power; it was run
again with that report in place before the commit.

``make signoff`` then ran on a fresh clone of commit 66d172b into an empty
build folder, with ``SIGNOFF_FLAGS="--release -j 4"``. The tile passed, and
the top's grid check failed::

    FAIL  grid         6 of 7 items passed, 56 s
            fail pins: 168170 supply pins are on no net of their kind (global_connect
            ties cells that were added late): FILLER_0_1031/VDD, FILLER_0_1031/VSS, ...

The routed repair held every net of the cells that it routed again, and the
trunk feed and branch buffers that it changed brought the supply nets into
that list, so the global connection skipped them for the fillers placed
afterwards. The repair now leaves supply nets out, and the final stage
stops on any supply pin on no net (commit f7ce3f0); with one filler's VDD
pin disconnected in a copy of the routed database it stopped with "final: 1
supply pins on no net". The GDS did not change,
since the fillers' rails abut the rows' rails either way, and the run was
stopped and started again.

``make signoff`` then ran once on a fresh clone of commit f7ce3f0 into an
empty build folder, with the same flags. The run ended with exit status 0 after 106 minutes. DRC draws of the top,
two at a time (section below), and a CI run on a clean clone of the same
commit (13 minutes 43 s, all steps passed) ran beside it.

Layouts
-------

The tile's scripts did not change, and its layout equals release 1.1's. The
top's GDS equals that of run record 019, on which the figures were recorded.

=========================  ================  ================
File (SHA-256, first 16)   Release 1.1       This run
=========================  ================  ================
``bfn_tile.def``           5d691287fd81f751  5d691287fd81f751
``bfn_tile.gds``           95c3dea2383b08ba  95c3dea2383b08ba
``hoya_bfn.def``           1bb1a75477f66873  8ba3a23221371fa1
``hoya_bfn.gds``           248b491150aa6e5e  0e25069c32c337c4
=========================  ================  ================

Verdicts
--------

::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS bfn_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 3126 s
    PASS  drc          3 of 3 items passed, 3828 s
    PASS  mutants      2 of 2 items passed, 3882 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS hoya_bfn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lines from the top's report::

    pass port_skew/func/SS/core_clk 0.033366 ns (at most 0.04444), u_ctrl_bus.g_tile[7].cross_q[38]$_DFF_P_/CLK ...
    pass port_skew/func/TT/core_clk 0.024742 ns (at most 0.04444) ...
    pass port_skew/func/FF/core_clk 0.020063 ns (at most 0.04444) ...
    pass drop/VDD 1.5911 % (at most 1.9), 11.1 mV at u_stage_ram1.u_ram (101.574, 168.144)
    pass drop/VSS 1.567 % (at most 1.9), 11 mV at u_stage_ram6.u_ram (388.854, 168.144)
    pass control 85 % (at least 70), 17 of 20 caught (5 others proved equivalent)

Figures
-------

==================================  ===============  ===============
Figure                              bfn_tile         hoya_bfn
==================================  ===============  ===============
Placed cells                        26,503           41,039
Setup at SS, func (ps)              +14.6            +21.9
Hold at FF, func (ps)               +5.3             +9.0
Static drop, VDD / VSS (%)          0.241 / 0.244    1.591 / 1.567
Power at TT with the tiles (mW)     24.76            300.38
Bench time, all runs (s)            22.1             25.5
Gate-level runs                     22 of 22         22 of 22
Mutants killed, default draw        30/30, 20/20     30/30, 17/20
Lines and branches covered          100%, 100%       100%, 100%
==================================  ===============  ===============

The top's survivors are 101, 102 and 108, as in release 1.1 (run record
013). Every figure lies within 2% of ``runs/signoff.csv``.

Own checks
----------

Every own check passed on the rebuilt layouts. Lines of their reports::

    scan check: pass                      (4 tile chains, 33 block chains)
    four-state reset check (hoya_bfn, netlist): pass
    block: 59762 flops, 59722 behind a clock gate            (99.93%)
    hoya_bfn: 41039 cells, SLVT 4910 (12.0%), LVT 10044 (24.5%), RVT 26085 (63.6%)
      run        window ns  std cells mW  memories mW   ratio   limit
      workload         356       235.065       49.826  100.0%
      idle             266         3.417        1.031    1.5%     15%
      quarter          267        88.504        1.031   37.7%     40%
    POWER PASS
      rail    tile %   top %   sum %  limit %
      VDD      0.393   1.610   2.003      3.0
      VSS      0.407   1.667   2.074      3.0
    IR PASS
    views: block SS: setup 0.41 optimistic 2.74 pessimistic, hold 0.09 optimistic ...
    VIEWS PASS
    HANDOFF SDC PASS                       (worst difference 0.000 ps on every level, mode and corner)
    FLAT PASS
    Hold cells of hoya_bfn: 9254 of 41039 own cells, 757.5 um2

Flat timing of the functional mode, worst slack of each class in ps:

================  ========  ========  ========  ========
Class             SS setup  SS hold   FF setup  FF hold
================  ========  ========  ========  ========
From ports        +14.9     +30.0     +171.7    +7.1
To ports          +154.3    +62.2     +303.9    +21.7
Top               +129.9    +22.6     +449.4    +10.1
Into tiles        +25.7     +61.8     +323.1    +19.5
Out of tiles      +125.4    +26.1     +438.0    +10.2
Tiles             +94.0     +21.0     +422.1    +5.4
================  ========  ========  ========  ========

Each class stands at or above the lower of its release 1.1 figure and
+10 ps: from ports +6.6 (setup) and +6.3 (hold), inside the tiles +5.4,
into the tiles 10, out of the tiles 10, to the ports 10, inside the top
+8.3.

DRC draws of the new top
------------------------

Eight draws with ``--seed`` 201 to 208, two at a time with ``-j 3`` and an
output folder each, ran on a copy of the first release run's top, whose GDS
equals this run's (SHA-256 0e25069c32c337c4), and the release run drew its
own windows. Each draw took 33 to 37 minutes and found no marker.

====================  =======  =====  =======
Draw                  Windows  New    Union
====================  =======  =====  =======
seed 201              190      190    190
seed 202              190      65     255
seed 203              190      54     309
seed 204              190      33     342
seed 205              190      35     377
seed 206              190      29     406
seed 207              190      31     437
seed 208              190      21     458
release run           190      20     478
====================  =======  =====  =======

478 of the 950 windows were checked: 325 of the 482 outside the tiles and
153 of the 468 over them. Of the 157 windows outside the tiles that no draw
reached, 73 lie in the three rows of the north band over the SRAMs (rows 16
to 18) and the rest in single columns along the tiles' edges. The 315
windows over the tiles that no draw reached hold the tile's layout of
release 1.0, whose own 84 windows were all checked (run record 010), under
the top's M7 wires, which only the top's draws see. The draws of release
1.1's top (run record 016) do not count for this layout.
