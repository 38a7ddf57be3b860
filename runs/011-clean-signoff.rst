011: clean make signoff, both levels signed off
================================================

``make signoff`` ran once on a fresh clone of commit a4590c6 into an empty
build folder, on 8 threads for the layout and 4 jobs for each sign-off run.
It rebuilt the tile and the block top from the RTL to GDS, ran the sign-off
command on the tile and then on the top with ``--record``, and then every
own check and ``handoff``. It ended with exit status 0 after 6,488 s
(108 minutes): 5 minutes of layout, 27 minutes of tile sign-off, 66 minutes
of top sign-off and 10 minutes of own checks. Both layouts equal, byte for
byte, the DEFs of the trial build of run record 008 (tile
``7f2c742c...``, top ``f4ee4148...`` by MD5), so the flow repeats at a
fixed thread count.

The clone held no copy of the locked limits beside it, so sign-off's lock
check had nothing to compare, and its own checks report the clone's one
uncommitted file, the ``runs/signoff.csv`` that ``--record`` wrote. That
file is the one committed after this run. The lock check passes in the
project's own checkout.

Verdicts
--------

::

    SIGNOFF PASS bfn_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS hoya_bfn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Lines from the top's report::

    PASS  slack        36 of 36 items passed, 354 s
    PASS  ir           2 of 2 items passed, 1265 s
            pass drop/VDD: 1.5984 % (at most 1.9), 11.2 mV at u_stage_ram1.u_ram (101.574, 168.144)
            pass drop/VSS: 1.5739 % (at most 1.9), 11 mV at u_stage_ram6.u_ram (388.854, 168.144)
    PASS  clocks       16 of 16 items passed, 3008 s
    PASS  drc          3 of 3 items passed, 3832 s
            note: the deck ran on 190 of the die's 950 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3975 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
            pass bench_bits_per_cycle: 1024 (at least 1024)
            pass throughput_gbps: 1152.1 (at least 1150)
            pass bench_latency_cycles: 18 (at most 19)
            pass die_area_um2: 89970 (at most 90000)

The tile's goals check judged ``die_area_um2`` at 7,494.5 um2 against 7,500.

Figures
-------

Slack is in ps. Sign-off times each level alone, the top with the tile's
views, and ``make check-flat`` times the whole block with all eight tile
netlists and parasitics.

==================================  ===============  ===============
Figure                              bfn_tile         hoya_bfn
==================================  ===============  ===============
Setup at SS, func                   +14.6            +22.9
Hold at FF, func                    +5.3             +7.9
Setup at SS, shift                  +5,355           +5,552
Placed cells                        26,503           50,525 own
Cell area (um2)                     4,304.0          6,279.6 own
Wire (um)                           305,146          335,440
Power over the workload window      24.76 mW         302.58 mW (TT)
Static drop, VDD / VSS (%)          0.241 / 0.244    1.598 / 1.574
Clock latency, skew (ps)            215.5, 22.2      336.0, 43.0
Port registers from the mean (ps)   11.6             8.3
Bench time, all runs (s)            22.0             20.7
Mutants killed                      30/30, 20/20     29/30, 15/20
Lines and branches covered          100%, 100%       100%, 100%
==================================  ===============  ===============

The worst drop of the top is at the SRAMs of tiles 1 (VDD) and 6 (VSS), at
the north band, 1.60% and 1.57% against the top's 1.9%, where the whole
run of run record 006 read 2.01% and 2.24% before the denser SRAM grid.

Own checks on the same layouts, all passed::

    scan check: pass                      (4 tile chains, 33 block chains, 1,865 to 1,866 flops)
    four-state reset check: pass          (RTL and netlists of both levels, 0 unknown samples)
    gating check: pass                    (99.93% of the block's flops behind a gate)
    SLVT check: pass                      (tile 11.7%, top 14.9%)
    utilization check: pass               (tile 52.2% at the floorplan, 60.7% placed)
    floorplan checks of both routed levels: pass
    POWER PASS                            (idle 1.2%, quarter 36.4% of full load, TT)
    IR PASS                               (1.25x full load, tile+top VDD 2.014%, VSS 2.081%)
    FLAT PASS                             (see below)
    VIEWS PASS                            (worst 2.98 ps optimistic, 4.24 ps pessimistic)
    Hold cells of hoya_bfn: 19710 of 50525 own cells, 1431.5 um2

Flat timing of the whole block, worst slack by class of path in ps::

    corner  mode   check    all  from_ports  to_ports    top  into_tiles  out_of_tiles  tiles
    SS      func   setup    6.6         6.6     165.0  155.1        44.1         124.7   94.0
    SS      func   hold    21.0        43.2      35.1   26.3        67.2          45.6   21.0
    FF      func   setup  167.3       167.3     303.4  450.6       306.3         437.3  422.1
    FF      func   hold     5.4         6.3      12.9    8.3        24.5          14.1    5.4
    mean clock arrival: SS tiles less top +11.4 ps, FF -1.0 ps

Shift mode gives the same hold and setup above 5.5 ns.

Failed or unchecked
-------------------

- Sign-off's lock check was not applicable in the clone, for the reason
  above.
- The DRC deck ran on 36 of the tile's 84 windows and 190 of the top's 950
  in this run. Run record 010 adds further draws.
- The testbench changed after this run (commit 5656f22) and returned to
  the state of this run (commit 3b5120b), as run record 009 says. The
  release runs of run record 012 ran every check again on these layouts.
- Mutant survivors at the top: 18 of the draw over all modules, and 90,
  101, 102, 107 and 108 of the control draw, named and explained in run
  record 009.
- Figures that rest on the SRAM's typical-only view (the SRAM paths, the
  SRAM power and so the top's drop) are estimates.
