017: release 1.1, clean make signoff with the release bars
==========================================================

``make signoff`` ran once on a fresh clone of commit 4fdcaa5 into an empty
build folder, with ``SIGNOFF_FLAGS="--release -j 4"``, so that the one run
both rebuilds the layouts and runs the release bars of the sign-off command
on each level, against the figures of ``runs/signoff.csv``. That file holds
the figures of run record 011 and the bench figures that the bench-only runs
with ``--record`` renewed at commit 4fdcaa5 (run record 013). The run ended
with exit status 0 after 8,054 s (134 minutes): 8 minutes of layout on 8
threads, 30 minutes of tile sign-off, 83 minutes of top sign-off and 14
minutes of own checks. The machine also ran the mutant draws of run record
013 and a DRC draw of run record 016 during the top's sign-off, which made
it slower than run record 011's 108 minutes.

Layouts
-------

The RTL and the layout scripts are those of release 1.0, and the flow
repeats at a fixed thread count, so the rebuilt layouts equal release 1.0's
byte for byte:

=========================  ================  ================
File (SHA-256, first 16)   Run record 011    This run
=========================  ================  ================
``bfn_tile.def``           5d691287fd81f751  5d691287fd81f751
``bfn_tile.gds``           95c3dea2383b08ba  95c3dea2383b08ba
``hoya_bfn.def``           1bb1a75477f66873  1bb1a75477f66873
``hoya_bfn.gds``           248b491150aa6e5e  248b491150aa6e5e
=========================  ================  ================

Verdicts
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS bfn_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS hoya_bfn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports mark the run as a release. Lines from the top's report::

    PASS  bench        15 of 15 items passed, 1078 s
    PASS  gatesim      22 of 22 items passed, 2386 s
    PASS  ir           2 of 2 items passed, 1423 s
            pass drop/VDD: 1.5984 % (at most 1.9), 11.2 mV at u_stage_ram1.u_ram (101.574, 168.144)
            pass drop/VSS: 1.5739 % (at most 1.9), 11 mV at u_stage_ram6.u_ram (388.854, 168.144)
    PASS  drc          3 of 3 items passed, 4916 s
    PASS  mutants      2 of 2 items passed, 4966 s
            note: survivor 101 (control): rtl/bfn_lane_select.sv:70: u_tile2.u_decode.stg_wmask_i[14] stuck at 1 ...
            note: survivor 102 (control): rtl/bfn_edge_in.sv:37: '!core_rst_n' inverted ...
            note: survivor 108 (control): rtl/bfn_stage_ctrl.sv:110: '!core_rst_n' stuck at 0 ...

Figures
-------

The layouts are unchanged, so every layout, timing and drop figure equals
run record 011's. The bench and its checks are new.

==================================  ===============  ===============
Figure                              bfn_tile         hoya_bfn
==================================  ===============  ===============
Setup at SS, func (ps)              +14.6            +22.9
Hold at FF, func (ps)               +5.3             +7.9
Static drop, VDD / VSS (%)          0.241 / 0.244    1.598 / 1.574
Bench time, all runs (s)            29.1             30.8
Gate-level runs                     22 of 22         22 of 22
Mutants killed, default draw        30/30, 20/20     30/30, 17/20
Lines and branches covered          100%, 100%       100%, 100%
==================================  ===============  ===============

Own checks on the same layouts, all passed::

    scan check: pass                      (4 tile chains, 33 block chains)
    four-state reset check: pass          (RTL and netlists of both levels)
    gating check: pass                    (99.93% of the block's flops behind a gate)
    POWER PASS                            (idle 1.3%, quarter 37.3% of full load, TT, no signal unknown)
    IR PASS                               (1.25x full load, tile+top VDD 2.014%, VSS 2.081%)
    FLAT PASS                             (SS setup +6.6 ps from ports, FF hold +5.4 ps inside tiles)
    VIEWS PASS                            (worst 2.98 ps optimistic)
    Hold cells of hoya_bfn: 19710 of 50525 own cells, 1431.5 um2
    HANDOFF SDC PASS                      (every port within 0.000 ps, both levels, SS and FF)

``make power-tables`` then ran in the same clone and wrote the power
guide's tables from this run's checks and reports.

Failed or unchecked
-------------------

- Nothing failed. The checks not applicable are those the configuration
  gives nothing to judge, as in run record 012.
- The DRC deck ran on its default sample of windows. Run record 016 gives
  the union of all draws, 557 of the top's 950 windows.
- The bench took 29.1 s and 30.8 s of the 40 s allowed on a machine shared
  with the mutant and DRC runs.
- Figures that rest on the SRAM's typical-only view (the SRAM paths, the
  SRAM power and so the top's drop) are estimates.
