# Hoya-BFN

Hoya-BFN is the scheduled butterfly exchange of one processor quadrant of an
emulator compute chip. Every cycle it moves 256 words of 4 bits from its west
edge to its east edge through eight shuffle-exchange stages of 2x2 switches,
one stage in each of eight identical hardened tiles, with park chains of depth
3 on every switch output and eight 64x64 staging SRAMs for long waits. It is
built in ASAP7 for 1.125 GHz (888.8 ps) at SS, 0.63 V, 100 C. The
specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst).

![routed block](doc/images/hoya_bfn.png)

**Status: release 2.0, a respin with the first-error capture in its RTL,
signed off with the release bars.** Release 2.0 rolls release 1.3's
first-error capture into the RTL, bench, model and constraints, counts the
tile's port budgets from one named register, clocks the tile's west
registers early to recover its hold cells, takes back the top's surplus
hold cells on the routed database, and places spare cells at both levels
for metal-only fixes. Pins, pin order and both outlines equal release
1.3's. One clean `make signoff SIGNOFF_FLAGS="--release -j 5"` of commit
e927153 into an empty build folder exited 0 with SIGNOFF PASS for
`bfn_tile` (28 checks) and `hoya_bfn` (29 checks) and every own check
passing (run record 031); the figures below come from that run. It
repeats to the figure the release run of commit d4be46d (run record 030),
the last commit that changed the layouts, since e927153 only moves the
place and route tool's own options and commands out of the layout scripts
into [tools/](tools/README.rst) and builds the same DEF and GDS at both
levels. Three targets stay in
[signoff/pending](signoff/pending): the top's sign-off hold (+8.857 ps
against release 1.3's +8.968 ps, on a scan hop of the top's own chain),
hold from the block's ports in flat timing (+7.1 against +7.5 ps), and the
tile outputs in the flow's own timer. A trial that padded the top's scan
hops met the first but lowered the second, and was not taken (run record
031). Release 1.3 (an ECO on release 1.2's top) is rebuilt and
signed off from its own commit, 0da54ea; the release note is
[doc/release.rst](doc/release.rst).

## Targets and results

Figures come from the release run of commit e927153 (run record 031),
which equal those of commit d4be46d (run record 030), with release 1.3's
(run record 023) beside them where they differ. The
table of all runs is in [runs/](runs/README.rst).

| Target | Limit | Release 2.0 | Release 1.3 | Source |
|---|---|---|---|---|
| Throughput | 1,024 bits a cycle, 1.15 Tb/s | 1,024 bits a cycle, 1,152 Gb/s | same | sign-off bench, workload run |
| Unparked latency | at most 19 cycles | 18 cycles | same | sign-off bench, workload run |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS with `--release`: `bfn_tile` 28, `hoya_bfn` 29 checks | PASS with the release bars at three levels | sign-off, `--release` |
| Tile cells | about 23,000 placed, 46,000 ceiling | 25,534 placed and 315 spares, 21,042 synthesized | 26,503, 21,042 | tile sign-off, `make hold-cells` |
| Top own cells | about 16,000, 32,000 ceiling | 40,966 placed and 360 spares, 21,568 synthesized | 41,345, 21,575 | top sign-off, `make hold-cells` |
| Block placed cells | about 200,000 | 245,238 (8 x 25,534 + 40,966) and 2,880 spares | 253,369 | `make hold-cells` |
| Tile hold cells | at most 1,100 | 992 (77.0 um2) | 2,197 (177.5 um2) | `make hold-cells` |
| Top hold cells | at most 9,310 | 9,210 (763.5 um2) | 9,310 | `make hold-cells` |
| Block hold cells | at most 18,110 | 17,146 (8 x 992 + 9,210) | 26,886 | `make hold-cells` |
| Setup at SS, func | not below the lower of release 1.3 and +10 ps | tile +18.2 ps, top +29.8 ps | tile +14.6, top +22.9 | sign-off, SS |
| Hold at FF, func | not below the lower of release 1.3 and +10 ps | tile +5.8 ps, top **+8.857 ps, missed** (under +8.968, a scan hop) | tile +5.3, top +8.968 | sign-off, FF |
| Flat timing, whole block | every class not below the lower of release 1.3 and +10 ps | SS setup +18.8 ps (from ports); FF hold +6.8 (inside tiles), **+7.1 (from ports), missed**, +11.2 (into tiles), +13.1 (out of tiles), +12.5 (to ports), +10.1 (inside the top) | +15.4; +5.4, +7.5, +19.5, +10.2, +17.9, +10.1 | `make check-flat` |
| Tile outputs in the flow's timer | every output within its budget | **33 outputs short by up to 12.5 ps at SS, missed**; sign-off's worst +18.2 ps | 73 short by up to 14.2 ps | run record 024 |
| Port-register skew | within 44.4 ps of the mean at SS, TT and FF | tile 40.0, 30.4, 25.9 ps; top 30.8, 25.5, 23.9 ps | tile 11.4, 11.0, 11.6; top 34.3, 25.5, 20.7 | sign-off `clocks` |
| Timing views | within 5 ps optimistic | tile 2.96 ps, block 1.32 ps worst | tile 2.98, block 0.48 | `make check-views` |
| Hand-off constraints | stand alone, one tile reference at every corner | `u_east.g_word[114].data_q[2]` at SS, TT and FF; every port within 0.001 ps of the flow's constraints | per-corner registers | `make check-handoff-sdc` |
| Pins and outlines | equal to release 1.3 | tile 3,126 and block 6,149 pins, order and outlines equal | | `make check-pins` |
| Tile outline | 2.5:1 at 52%, at most 7,500 um2 | 53.244 x 133.110 um core, 52.21% at floorplan without spares (spares 0.54% beside), die 7,494.5 um2 | same | tile sign-off, `make checks` |
| Block outline | channels at most 10 um, at most 90,000 um2 | 490.752 x 183.330 um (89,969.6 um2), channels 2.052 um | same | top sign-off, `make check-pins` |
| Spare cells | about 1% of each level's cell area | tile 21 groups, 38.3 um2 (0.91%); top 24 groups, 43.7 um2 (0.78%) | none | `make checks`, [doc/spare_cells.rst](doc/spare_cells.rst) |
| SLVT share | at most 25% of cells | block 13.5% (tile 14.5%, top 8.5%) | 11.8% | `make checks` |
| Flops behind clock gates | at least 95% | 99.93% of the block's 59,841 (top 99.44%), spares apart | same | `make checks` |
| Full-load power | stated against release 1.3 | 230.95 mW (release 1.3: 235.10 mW) | 235.10 mW | `make check-power`, TT |
| Idle power ratio | at most 15% of full load | 2.0% | 1.5% | `make check-power`, TT |
| Quarter-load power ratio | at most 40% of full load | 38.2% | 37.7% | `make check-power`, TT |
| Static drop, block at 1.25x full load | 3% per rail | VDD 2.100%, VSS 2.172% (estimate) | 2.003%, 2.074% | `make check-ir`, TT |
| Scan | 4 chains a tile, 33 at the block, within 1% of an even split | all 37 chains shift with the spares: tile 1,642 to 1,654, block 1,880 to 1,881, 63 on chain 32 | 1,865 to 1,882, 61 | `make checks` |
| Four-state reset | no control output unknown | 0 unknown samples, RTL and netlists, the capture read back | same | `make checks` |
| Coverage, mutants | 90%; 85% and 70% of mutants | 100% lines and branches; 30 of 30 and 17 of 20, survivors 101, 102 and 108 as before | same | top sign-off |
| Bench time | all runs within 40 s | 32.1 s for twelve runs | 34.6 s | sign-off bench |

Known limitations are listed with their figures in the release note. The
DRC deck runs on a sample of windows. Seven seeded draws checked all 84
windows of release 2.0's tile (run record 027). The release run's sample
and 30 seeded draws, with no marker, checked 770 of the top's 950 windows
and 327 of the 352 outside the tiles, all of the south band and the west
and east columns; 25 windows of the north band have not been drawn (run
record 030). No bench run tests the longer core reset that the interface
document asks for when both resets are asserted. The staging SRAM has a
typical-only view, so the paths through it, its power and the top's drop
are estimates.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the reference model's tests and checks the committed cases, runs the
sign-off command on both levels for the lock, design, bench, mutant and
coverage checks, takes the tile through synthesis and placement, proves the
synthesized netlist equal to the RTL and the placed netlist equal to the
synthesized one, holds the placed tile to its floorplan and scan targets, and
runs the early constraint checks on both levels. It takes about 20 minutes.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on the tile and the top with `--record`, which writes
their figures into `runs/signoff.csv`, and runs every own check on the
routed layouts: `checks` (scan, four-state reset, gating, thresholds,
utilization), `check-floorplan-final`, `check-power`, `check-ir`,
`check-flat`, `block-views` and `check-views`, `check-pins`, `hold-cells`,
`handoff`, which collects the hand-off views into `build/handoff/`, and
`check-handoff-sdc`. `make signoff SIGNOFF_FLAGS="--release -j 5"` runs it
with the release bars, and `make release` runs the two sign-off runs alone
with `--release`. `make power-tables`, `make scan-table` and
`make spare-table` regenerate the tables of the power guide, the scan
chains and the spare cells from the results. `make hold-room` measures the
hold and setup room of the top's register groups, and
`make hold-cell-table` lists the library's delay cells. A layout stage runs
again only when the content of its inputs changes; results go to `build/`.

You need the installed `signoff` command, which is the project's sign-off,
OpenROAD, Yosys, Verilator, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. Synthesis, place and route, the
simulator and the equivalence checker are the team's tools, named only in
[tools/](tools/README.rst), which lists their versions and which tool runs
each step.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| macro/ | simulation model of the staging SRAM |
| tb/ | testbench `hoya_bfn_tb`, and the benches of the four-state reset check |
| model/ | reference model and its tests |
| tests/cases/ | test inputs: cases generated by `model/make_cases.py`, the bad inputs of the own checks, and release 1.3's pin tables |
| constraints/ | SDC by level and mode, and the tile's reference offsets |
| flow/ | floorplan, grid, scan, placement, spare cells, clock tree, routing and repair, by level; Tcl of the own checks |
| tools/ | commands of the team's tools, synthesis script |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, open items, tile feed points |
| doc/ | specification, interface, review, integration notes, pictures |
| runs/ | table and records of runs, recorded sign-off figures |
