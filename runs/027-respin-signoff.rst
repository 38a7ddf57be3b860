027: sign-off run of the respin, with the figures recorded
==========================================================

One ``make signoff SIGNOFF_FLAGS="--record -j 5"`` ran on a fresh clone of
commit cb5b928 into an empty build folder, from 22:00 to 23:37 UTC
(5,817 s). It rebuilt both levels to GDS, ran the sign-off command on
the tile and the top, which wrote their figures into ``runs/signoff.csv``,
and then every own check. Both layouts equal those that run records 025 and
026 describe, byte for byte: tile DEF ``a8fb8afae084``, top DEF
``c928ce3344f3``.

Verdicts::

    SIGNOFF PASS bfn_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS hoya_bfn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

In a clone the lock has no locked copy beside it, so ``lock`` is not
applicable there; ``signoff lock`` passes in the working tree.

Sign-off figures
----------------

From the two sign-off reports, with release 1.3's (run record 023) beside
them. Cells and area count the spare cells in.

==========================================  ==================  ==================
Figure                                      Release 1.3         Release 2.0
==========================================  ==================  ==================
Tile placed cells, cell area (um2)          26,503, 4,304.0     25,849, 4,259.8
Tile setup at SS (ps)                       +14.6               +18.2 (``east_data_o[73]``)
Tile hold at FF (ps)                        +5.3                +5.8 (west into park)
Tile port-register skew SS / TT / FF (ps)   11.4 / 11.0 / 11.6  40.0 / 30.4 / 25.9
Tile clock slew at TT (ps)                  33.0                27.5
Top placed cells, cell area (um2)           41,345, 5,643.3     42,333, 5,713.8
Top synthesized cells                       21,575              21,568
Top setup at SS (ps)                        +22.9               +21.5 (``ctrl_upd_i[4]``)
Top hold at FF (ps)                         +8.968              +9.298
Top port-register skew SS / TT / FF (ps)    34.3 / 25.5 / 20.7  31.7 / 26.7 / 24.8
Top drop at the SRAMs                       1.591%              1.585%
RTL simulation of the bench (s)             34.6                37.1
Mutants, all and control                    30 of 30, 17 of 20  30 of 30, 17 of 20
==========================================  ==================  ==================

The survivors are 101, 102 and 108, as in releases 1.1 to 1.3, with the
reasons that the design review gives.

Own checks
----------

Inside the run these passed: ``checks`` (every chain shifts, tile 1,642
to 1,654 flops, block 1,880 and 1,881, chain 32 63; no control output
unknown after reset in the RTL or the netlists; 99.93% of the block's
flops behind a gate, every spare flop on a leaf gate; SLVT 14.5% in the
tile and 10.4% in the top; utilization), ``check-floorplan-final`` (16 and
55 items) and ``check-pins``, which found both abstracts' pins, pin order
and outlines equal to release 1.3's::

    lef-pins: tile: pass, pins, pin order and outline equal to tests/cases/pins_1_3_bfn_tile.txt
    lef-pins: block: pass, pins, pin order and outline equal to tests/cases/pins_1_3_hoya_bfn.txt

``hold-cells`` failed on the targets it holds, as listed in
``signoff/pending``::

    hold cells: bfn_tile 992, at most 1100: pass
    hold cells: hoya_bfn 10531, at most 9310: FAIL
    hold cells: block 18467 (8 x 992 + 10531), at most 18110: FAIL

``check-power``, ``check-ir``, ``check-flat``, ``check-views``,
``handoff-sdc`` and ``check-handoff-sdc`` stopped at their parasitics
check::

    POWER FAIL: workload: power analysis failed: Error: power.tcl, 30 parasitics: the SPEF does not fit the netlist

The check counted the spare cells' open outputs as drivers without wires:
231 in the tile and 2,112 in the flat block, over its limit of one in a
thousand. Commits 09af9fd and e2cc153 count them apart, and 09af9fd also
lets the hand-off check read the tile's offsets, which the hand-off
constraints write as numbers. The six targets then ran on the same layouts
in the working build folder, whose DEFs have the same digests, and passed:

==========================================  ==================  ==================
Figure                                      Release 1.3         Release 2.0
==========================================  ==================  ==================
Full-load standard-cell power (mW, TT)      235.10              231.19
Idle ratio                                  1.5%                2.0%
Quarter-load ratio                          37.7%               38.2%
Block drop at 1.25x full load, VDD / VSS    2.003% / 2.074%     2.098% / 2.172%
Flat setup from ports at SS (ps)            +15.4               +8.2
Flat hold at FF from ports (ps)             +7.5                +9.8
Flat hold at FF inside tiles (ps)           +5.4                +6.8
Flat hold at FF into tiles (ps)             +19.5               +12.2
Flat hold at FF out of tiles (ps)           +10.2               +12.1
Flat hold at FF to ports (ps)               +17.9               +20.4
Flat hold at FF inside the top (ps)         +10.1               +10.0
Views, worst optimistic, tile / block (ps)  2.98 / 0.48         2.96 / 0.84
Hand-off constraints against the flow's     0.000 ps            0.000 ps
==========================================  ==================  ==================

``check-flat`` passes its own bar of 0 ps, but setup from the ports falls
under the target of +10 ps, the lower of release 1.3's +15.4 ps and +10
ps, and stands in ``signoff/pending`` (run record 026 gives the cause). The
hand-off constraints of the tile name ``u_east.g_word[114].data_q[2]`` at
SS, TT and FF in both modes, with offsets of 6.30, 6.28 and 6.42 ps, so
each corner keeps its own file. ``check-handoff-sdc-bad`` refuses a copy
that names a park register instead, by 42.3 ps on ``east_data_o[458]``.

DRC of the tile
---------------

The tile's sign-off run checks a sample of its 10 um windows. Seeded runs
of the ``drc`` check alone (``--seed 401`` to ``407`` and ``413`` to
``415``, at most two at a time, each with its own ``--out``) drew 36
windows each, with no marker outside the 11 rules that stock blocks break
too. Seven of them (401 to 406 and 413) checked all 84 windows of the
tile:

=====  ===========  ===  =====  =======
Seed   Time (s)     New  Union  Markers
=====  ===========  ===  =====  =======
401    766          36   36     0
402    679          18   54     0
403    713          11   65     0
404    813          7    72     0
405    758          8    80     0
406    796          2    82     0
413    779          2    84     0
=====  ===========  ===  =====  =======

The top's windows outside the tiles were checked only by the sign-off
run's own sample. A later layout of the top (commit 3bf7b1d, run record
026) replaces this one, so its draws are left for that layout.

Not run
-------

No run with ``--release`` was made, and the release run's own checks have
not run inside one uninterrupted ``make signoff``.
