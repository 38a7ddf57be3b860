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

**Status: release 1.3, built as an ECO on the signed-off release 1.2.**
Release 1.3 adds a capture of the first wave that had a schedule error,
read over the configuration ring ([doc/interface.rst](doc/interface.rst),
section Error flags and first-error capture). It is a functional ECO on
release 1.2's routed top: the RTL, bench, model, constraints and flow of
release 1.2 are frozen, `make` rebuilds its tile and top byte for byte, and
the change stands as patches in [eco/](eco/) that a scripted ECO applies to
the rebuilt top (run records 021 and 022). The sign-off of the tile, the
frozen top and the ECO's top is one clean `make signoff` run of commit
0556864 with the release bars, which read the figures that commit 2e4c9fb recorded (run record 023). It gave SIGNOFF PASS for `bfn_tile`, `hoya_bfn` and `hoya_bfn_eco`. Six of its own-check targets could not start in the clean build, for want of a log folder; after the fix (commit 76c3b94) they ran in the same build folder on the same layouts and passed, and no whole `make signoff` has run since that commit.
[signoff/pending](signoff/pending) is empty. The release note is
[doc/release.rst](doc/release.rst), and the power and drop figures are in
[doc/power.rst](doc/power.rst). The RTL of release 1.2 is frozen as of
commit a4a3862 (tile die 55.404 x 135.270 um, block die 490.752 x 183.330
um), and release 1.3 keeps the tile, the ports, the pins and the outline.

## Targets and results

Figures come from the ECO's top of release 1.3 in run record 023, unless
the row names another run, with release 1.2's (run record 020) beside them
where they differ. The table of all runs is in [runs/](runs/README.rst).

| Target | Limit | Release 1.3 (ECO) | Release 1.2 | Source |
|---|---|---|---|---|
| Throughput | 1,024 bits a cycle, 1.15 Tb/s | 1,024 bits a cycle, 1,152 Gb/s | same | sign-off bench, workload run |
| Unparked latency | at most 19 cycles | 18 cycles | same | sign-off bench, workload run |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS with the release bars: `bfn_tile` 29, `hoya_bfn` 30, `hoya_bfn_eco` 31 checks | `bfn_tile` 29, `hoya_bfn` 30 checks | sign-off, `--release` |
| ECO cells | added within twice the estimate of 300, no frozen cell moved or resized | 307 added, 1 removed, 0 moved, 0 resized | | `hoya_bfn_eco` sign-off, `frozen` |
| ECO nets | rerouted within twice the estimate of 350 | 372 | | `hoya_bfn_eco` sign-off, `frozen` |
| Tile cells | about 23,000 placed, 46,000 ceiling | 26,503 placed, 21,042 synthesized | same | tile sign-off |
| Top own cells | about 16,000, 32,000 ceiling | 41,345 placed (9,310 of them hold cells), 21,575 synthesized | 41,039 (9,254), 21,330 | top sign-off, `make eco-hold-cells` |
| Block placed cells | about 200,000 | 253,369 (8 x 26,503 + 41,345) | 253,063 | `make eco-checks` |
| Setup at SS, func | not negative; not below release 1.2 or +10 ps | tile +14.6 ps, top +22.9 ps | top +21.9 ps | sign-off, SS |
| Hold at FF, func | not negative; not below release 1.2 or +10 ps | tile +5.3 ps, top +9.0 ps (8.968) | top +9.0 ps (8.968) | sign-off, FF |
| Flat timing, whole block | every class not below release 1.2 or +10 ps | SS setup +15.4 ps (from ports); FF hold +5.4 ps (inside tiles), +7.5 ps (from ports), +19.5 (into tiles), +10.2 (out of tiles), +17.9 (to ports), +10.1 (inside the top) | +14.9; +5.4, +7.1, +19.5, +10.2, +21.7, +10.1 | `make eco-check-flat` |
| Port-register skew | within 44.4 ps of the registers' mean at every corner | 34.3 ps at SS, 25.5 ps at TT, 20.7 ps at FF | 33.4, 24.7, 20.1 ps | top sign-off, final stage's clock report |
| Timing views | within 5 ps optimistic | tile 2.98 ps, block 0.48 ps worst | same | `make eco-check-views` |
| Tile outline | 2.5:1 at 52%, at most 7,500 um2 | 53.244 x 133.110 um core, 2.50:1, 52.2% at floorplan, die 7,494.5 um2 | same | tile sign-off, `make eco-checks` |
| Block outline | channels at most 10 um, at most 90,000 um2 | 490.752 x 183.330 um (89,969.6 um2), channels 2.052 um | same | top sign-off |
| SLVT share | at most 25% of cells | block 11.8% (tile 11.7%, top 11.9%) | top 12.0% | `make eco-checks` |
| Flops behind clock gates | at least 95% | 99.93% of the block's 59,841 (top 99.44%) | 99.93% of 59,762 | `make eco-checks` |
| Full-load power | within 1% of release 1.2 | 235.10 mW, of which the ECO adds 0.03 mW | 235.06 mW | `make eco-check-power`, TT |
| Idle power ratio | at most 15% of full load | 1.5% | same | `make eco-check-power`, TT |
| Quarter-load power ratio | at most 40% of full load | 37.7% | same | `make eco-check-power`, TT |
| Staging SRAM enables | only on steps that stage or release | held to the plan on every edge of every run, RTL and both netlists | same | sign-off bench and gate-level runs |
| Static drop, top | 1.9% at full load | 1.591% VDD, 1.567% VSS, at the SRAMs (estimate) | 1.591% VDD, 1.567% VSS | top sign-off |
| Static drop, block at 1.25x full load | 3% per rail | VDD 2.003%, VSS 2.074% (estimate) | same | `make eco-check-ir`, TT |
| Scan | 4 chains a tile, 33 at the block, within 1% of an even split | all 37 chains shift, 1,865 to 1,882 flops a core chain, 61 on chain 32 | 1,865 to 1,866, 60 | `make eco-checks` |
| Four-state reset | no control output unknown | 0 unknown samples, RTL and netlists, the capture read back | 0 | `make eco-checks` |
| Coverage, mutants | 90%; 85% and 70% of mutants | 100% lines and branches; 30 of 30 and 17 of 20, survivors 101, 102 and 108 as before | 100%; 30 of 30, 17 of 20 | sign-off |
| Bench time | all runs within 40 s | 34.6 s for twelve runs, on a loaded machine | 25.5 s | sign-off bench |
| Hand-off constraints | stand alone | no outside file; every port within 0.001 ps of the patched constraints at SS and FF | same | `make eco-check-handoff-sdc` |
| DRC of the ECO's windows | every 10 um window with a new cell or a rerouted net checked | all 23 such windows checked by seven draws, 415 of 950 windows of the ECO top, no marker | | run record 023 |

Known limitations are listed with their figures in the release note. The
DRC deck runs on a sample of windows: all 84 of the tile's were checked over
ten draws (run record 010), nine draws checked 478 of the release 1.2 top's
950 (run record 020), and the draws of run record 023 checked the ECO's
windows. The staging SRAM has a typical-only view, so the paths through
it, its power and the top's drop are estimates.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the reference model's tests and checks the committed cases, runs the
sign-off command on both levels for the lock, design, bench, mutant and
coverage checks, takes the tile through synthesis and placement, proves the
synthesized netlist equal to the RTL and the placed netlist equal to the
synthesized one, holds the placed tile to its floorplan and scan targets, and
runs the early constraint checks on both levels. For the ECO it then
applies `eco/` to copies of the sources, runs the patched model's tests and
cases, and runs the sign-off command's lock, design and bench checks on the
ECO's configuration (`make eco-function`). It takes about 20 minutes.

`make signoff` rebuilds both levels from a clean checkout to GDS, holds
them to release 1.2's digests (`make frozen-digests`), builds the ECO on
the frozen top (`make eco-layout`: plan, route, repair and final stages in
`build/hoya_bfn_eco/`), runs the sign-off command on the tile, the frozen
top and the ECO's top with `--record`, which writes their figures into
`runs/signoff.csv`, and runs every own check on the ECO's layout
(`eco-checks`, `eco-check-floorplan-final`, `eco-check-power`,
`eco-check-ir`, `eco-check-flat`, `eco-hold-cells`, `eco-check-views`),
`eco-handoff`, which collects release 1.3's hand-off views into
`build/handoff_eco/`, and `eco-check-handoff-sdc`.
`make signoff SIGNOFF_FLAGS="--release -j 5"` runs it with the release
bars, and `make release` runs the three sign-off runs alone with
`--release`. The frozen top's own checks run with the targets without the
`eco-` prefix (`make checks`, `make check-flat` and so on).
`make power-tables` and `make scan-table` regenerate the tables of the power
guide and the scan chains from the results. `make hold-room` measures the
hold and setup room of the top's register groups and the worst and middle
hold path of each class on the routed top, and `make hold-cell-table` lists
the library's delay cells. A layout stage runs again only
when the content of its inputs changes; results go to `build/`.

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
| eco/ | the first-error capture's patches of the RTL, model, bench and constraints, and its design file |
| model/ | reference model and its tests |
| tests/cases/ | test inputs: cases generated by `model/make_cases.py`, and the bad inputs of the own checks |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, grid, scan, placement, clock tree, routing and repair, by level; the ECO's stages (`flow/hoya_bfn_eco/`); Tcl of the own checks |
| tools/ | commands of the team's tools, synthesis script |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, open items, tile feed points |
| doc/ | specification, interface, review, integration notes, pictures |
| runs/ | table and records of runs, recorded sign-off figures |
