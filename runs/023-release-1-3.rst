023: release 1.3, clean make signoff with the release bars
==========================================================

The ECO's layout of run record 022 (commit 29ce32a) had its figures renewed
in ``runs/signoff.csv`` first, by a partial ``--record`` run of
``signoff/hoya_bfn_eco.toml`` on that layout (commit 2e4c9fb): cell area
5,643.32 um2, wire length 324,777 um, setup +22.876 ps, hold +8.968 ps,
power 300.41 mW, 65,118 timed endpoints.

``make signoff SIGNOFF_FLAGS="--release -j 5"`` then ran once on a fresh
clone of commit 0556864 into an empty build folder. The layout scripts,
constraints, patches and sign-off configurations of that commit are those
of the commits after it up to 76c3b94; the clone took commit 2e4c9fb's
``runs/signoff.csv`` before its ECO sign-off started. It ran 2 hours 36
minutes beside seeded DRC draws and a CI run, and its three sign-off runs
passed. Of its own checks, the scan, reset, gating, SLVT, utilization,
floorplan and hold-cell checks passed, and the power, drop, flat timing,
view and hand-off checks could not start: the ECO's extraction wrote its
log into the frozen top's checks folder, which a clean build does not
have::

    eco-handoff-sdc: no build/checks_eco/parasitics/hoya_bfn.spef (make eco-check-parasitics)
    VIEWS FAIL: missing input build/checks_eco/parasitics/bfn_tile.spef
    signoff: own checks and sign-off runs done, status 1

Commit 76c3b94 gives the extraction its own log folder. Those six targets
then ran in the same build folder, on the same layouts, and passed (below).
No whole ``make signoff`` has run since that commit.

Layouts
-------

=========================  ================  ================
File (SHA-256, first 16)   Release 1.2       This run
=========================  ================  ================
``bfn_tile.def``           5d691287fd81f751  5d691287fd81f751
``bfn_tile.gds``           95c3dea2383b08ba  95c3dea2383b08ba
``hoya_bfn.def`` (frozen)  8ba3a23221371fa1  8ba3a23221371fa1
``hoya_bfn.gds`` (frozen)  0e25069c32c337c4  0e25069c32c337c4
``hoya_bfn.def`` (ECO)                       effac729a78f767a
``hoya_bfn.gds`` (ECO)                       ff15ddb2de8d517e
=========================  ================  ================

The ECO's DEF and GDS equal those of run record 022's two builds. ``make
frozen-digests`` stops the ECO on a frozen layout that differs from
release 1.2's; on a copy of the frozen top's DEF with one byte changed it
printed "hoya_bfn.def differs from release 1.2 (014e34dce8be against
8ba3a2322137...)" and failed.

Verdicts
--------

::

    SIGNOFF PASS bfn_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS hoya_bfn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    PASS  frozen       7 of 7 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  rtl          6 of 6 items passed, 185 s
    PASS  bench        16 of 16 items passed, 1078 s
    PASS  gatesim      24 of 24 items passed, 1611 s
    PASS  clocks       16 of 16 items passed, 3252 s
    PASS  drc          3 of 3 items passed, 3616 s
    PASS  mutants      2 of 2 items passed, 3690 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS hoya_bfn_eco: 31 passed; not applicable: antenna, rebuilt, faults

Lines from the ECO's report::

    pass placement 0 changes                  (frozen; clock_tree 0 changes, 88 allowed)
    pass cells_added 307 (at most 600)
    pass nets_rerouted 372 (at most 700)
    pass cells_removed 1 (at most 1)
    pass cells_moved 0 (at most 0)
    pass cells_resized 0 (at most 0)
    pass port_skew/func/SS/core_clk 0.034292 ns (at most 0.04444), u_ctrl_bus.g_tile[7].cross_q[38]$_DFF_P_/CLK ...
    pass port_skew/func/TT/core_clk 0.025459 ns (at most 0.04444) ...
    pass port_skew/func/FF/core_clk 0.020663 ns (at most 0.04444) ...
    pass drop/VDD 1.5911 % (at most 1.9), 11.1 mV at u_stage_ram1.u_ram (101.574, 168.144)
    pass drop/VSS 1.567 % (at most 1.9), 11 mV at u_stage_ram6.u_ram (388.854, 168.144)
    pass all 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    pass control 85 % (at least 70), 17 of 20 caught (5 others proved equivalent)
    pass lines 100 % (at least 90), 250 of 250 covered
    pass branches 100 % (at least 90), 29 of 29 covered

Figures
-------

==================================  ===============  ===============  ===============
Figure                              bfn_tile         hoya_bfn         hoya_bfn_eco
==================================  ===============  ===============  ===============
Placed cells                        26,503           41,039           41,345
Setup at SS, func (ps)              +14.6            +21.9            +22.9
Hold at FF, func (ps)               +5.3             +8.968           +8.968
Static drop, VDD / VSS (%)          0.241 / 0.244    1.591 / 1.567    1.591 / 1.567
Power at TT with the tiles (mW)     24.76            300.38           300.41
Bench time, all runs (s)            28.9             27.2             34.6
Gate-level runs                     22 of 22         22 of 22         24 of 24
Mutants killed, default draw        30/30, 20/20     30/30, 17/20     30/30, 17/20
Lines and branches covered          100%, 100%       100%, 100%       100%, 100%
==================================  ===============  ===============  ===============

The ECO's survivors are release 1.2's 101, 102 and 108 (run record 013). The
default draw put two mutants into the new logic: one on the ring's
``sr[8]`` register, caught by the workload run, and the capture gate's
enable stuck at 1, proved equivalent because an open gate only loads the
registers with their own value. The bench times are those of a machine
loaded by DRC draws and a CI run.

Own checks
----------

Every own check passed on the ECO's layout, the first six targets in the
release run and the other six in the rerun after commit 76c3b94. Lines of
their reports::

    scan check: pass                      (4 tile chains, 33 block chains, core chains 1,865 to 1,882)
    four-state reset check (hoya_bfn, netlist): pass
    block: 59841 flops, 59799 behind a clock gate            (99.93%)
    hoya_bfn: 41345 cells, SLVT 4915 (11.9%), LVT 10137 (24.5%), RVT 26293 (63.6%)
    floorplan check: 53 passed, 0 failed
    Hold cells of hoya_bfn: 9310 of 41345 own cells, 761.4 um2
      run        window ns  std cells mW  memories mW   ratio   limit
      workload         356       235.095       49.826  100.0%
      idle             266         3.442        1.031    1.5%     15%
      quarter          267        88.529        1.031   37.7%     40%
    POWER PASS
      rail    tile %   top %   sum %  limit %
      VDD      0.393   1.610   2.003      3.0
      VSS      0.407   1.667   2.074      3.0
    IR PASS
    views: block SS: setup 0.41 optimistic 2.74 pessimistic, hold 0.08 optimistic ...
    VIEWS PASS
    HANDOFF SDC PASS                       (worst difference 0.000 ps on every level, mode and corner)
    FLAT PASS

Full-load standard-cell power is 235.095 mW against release 1.2's 235.065
mW, so the ECO adds 0.030 mW (0.013%).

Flat timing of the functional mode, worst slack of each class in ps, with
release 1.2's (run record 020) and the floor, the lower of release 1.2's
figure and +10 ps:

=========================  ========  ===========  =====  ====
Class                      Slack     Release 1.2  Floor  Held
=========================  ========  ===========  =====  ====
SS setup from ports        +15.4     +14.9        +10    yes
SS setup inside the top    +60.0     +129.9       +10    yes
SS setup out of tiles      +38.7     +125.4       +10    yes
FF hold from ports         +7.5      +7.1         +7.1   yes
FF hold to ports           +17.9     +21.7        +10    yes
FF hold inside the top     +10.1     +10.1        +10    yes
FF hold into tiles         +19.5     +19.5        +10    yes
FF hold out of tiles       +10.2     +10.2        +10    yes
FF hold inside tiles       +5.4      +5.4         +5.4   yes
=========================  ========  ===========  =====  ====

The other setup classes at SS are +159.9 (to ports), +25.8 (into tiles)
and +94.0 ps (inside tiles), and the top's sign-off slacks +22.9 ps setup
and +8.968 ps hold, both at or above release 1.2's.

DRC windows of the ECO
----------------------

``scripts/eco_windows.py`` finds 23 die windows that hold a new cell or a
rerouted net, all in the south-west corner: columns 0 to 6 of rows 0 and
1, column 7 of row 1, and columns 0 and 1 of rows 2 to 5. Six seeded draws
(``signoff run signoff/hoya_bfn_eco.toml --only drc --seed N``, seeds 331
to 336, two at a time, on a second build of the same layout) and the
release run's own draw checked 415 of the ECO top's 950 windows with no
marker, and every one of the 23. The draws that checked each window:

==========  ===============================
Window      Draws
==========  ===============================
(0, 0)      331, 334, release
(0, 1)      331, 333 to 336, release
(0, 2)      331 to 336, release
(0, 3)      332 to 336, release
(0, 4)      332 to 336, release
(0, 5)      331, 333 to 336, release
(1, 0)      331 to 336, release
(1, 1)      331 to 336, release
(1, 2)      332, 333, 334, 336, release
(1, 3)      332, 334, 335, 336
(1, 4)      331, 332, 333, 336, release
(1, 5)      331, 333 to 336, release
(2, 0)      331 to 336, release
(2, 1)      331, 333, 335, 336
(3, 0)      331 to 334, release
(3, 1)      331 to 336
(4, 0)      331 to 336, release
(4, 1)      331, 332, 333, 335, release
(5, 0)      331 to 336, release
(5, 1)      331, 334, 335, 336, release
(6, 0)      331 to 336, release
(6, 1)      331, 333 to 336, release
(7, 1)      release
==========  ===============================

Windows are numbered (column, row) from the south-west corner, 9.815 um by
9.649 um. Two more draws (337 and 338) were stopped unfinished once every
window had been checked, and count nowhere. Window (7, 1) holds only two
rerouted nets that end in it (``net9209`` and ``net9230``).
