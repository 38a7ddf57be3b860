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

**Status: signed off, release 1.2.** One clean `make signoff` run of commit
f7ce3f0, into an empty build folder, with the release bars
(`SIGNOFF_FLAGS="--release -j 4"`), rebuilt both levels, the tile with the
same layout as release 1.1, and gave SIGNOFF PASS for `bfn_tile`
(29 checks) and `hoya_bfn` (30 checks), and every own check
passed (run record 020). [signoff/pending](signoff/pending) is empty.
Release 1.2 recovers most of the top's hold cells through its clock plan:
9,254 against 19,710, with every timing figure at or above the lower of its
release 1.1 value and +10 ps (run records 018 and 019). The release note
is [doc/release.rst](doc/release.rst), and the power and drop figures are
in [doc/power.rst](doc/power.rst). The RTL is frozen as of commit a4a3862
(tile die 55.404 x 135.270 um, block die 490.752 x 183.330 um).

## Targets and results

Every figure below comes from the clean `make signoff` run of commit f7ce3f0
(run record 020), unless the row names another run. The table of all runs
is in [runs/](runs/README.rst).

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput | 1,024 bits a cycle, 1.15 Tb/s | 1,024 bits a cycle, 1,152 Gb/s | sign-off bench, workload run |
| Unparked latency | at most 19 cycles | 18 cycles | sign-off bench, workload run |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks | tile sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks | top sign-off |
| Tile cells | about 23,000 placed, 46,000 ceiling | 26,503 placed, 21,042 synthesized | tile sign-off |
| Top own cells | about 16,000, 32,000 ceiling | 41,039 placed (9,254 of them hold cells), 21,330 synthesized | top sign-off, `make hold-cells` |
| Top hold cells | at most 9,855, half of release 1.1's 19,710 | 9,254, 757.5 um2 (19,710, 1,431.5 um2 at release 1.1) | `make hold-cells`, run record 019 |
| Block placed cells | about 200,000 | 253,063 (8 x 26,503 + 41,039), against 262,549 at release 1.1 | tile and top sign-off |
| Setup at SS, func | not negative | tile +14.6 ps, top +21.9 ps | sign-off, SS |
| Hold at FF, func | not negative | tile +5.3 ps, top +9.0 ps | sign-off, FF |
| Flat timing, whole block | every class not negative | SS setup +14.9 ps (from ports), FF hold +5.4 ps (inside tiles), +7.1 ps (from ports) | `make check-flat` |
| Port-register skew | within 44.4 ps of the registers' mean at every corner | 33.4 ps at SS, 24.7 ps at TT, 20.1 ps at FF (flow's clock report: 33.5, 24.5, 19.7 ps) | top sign-off, final stage's clock report |
| Timing views | within 5 ps optimistic | tile 2.98 ps, block 0.48 ps worst | `make check-views` |
| Tile outline | 2.5:1 at 52%, at most 7,500 um2 | 53.244 x 133.110 um core, 2.50:1, 52.2% at floorplan, die 7,494.5 um2 | tile sign-off, `make checks` |
| Block outline | channels at most 10 um, at most 90,000 um2 | 490.752 x 183.330 um (89,969.6 um2), channels 2.052 um | top sign-off |
| SLVT share | at most 25% of cells | block 11.8% (tile 11.7%, top 12.0%) | `make checks` |
| Flops behind clock gates | at least 95% | 99.93% | `make checks` |
| Idle power ratio | at most 15% of full load | 1.5%, no signal unknown in the window | `make check-power`, TT |
| Quarter-load power ratio | at most 40% of full load | 37.7% of 235.06 mW (37.3% of 237.16 mW at release 1.1), no signal unknown in the window | `make check-power`, TT |
| Staging SRAM enables | only on steps that stage or release | held to the plan on every edge of every run, RTL and both netlists; 100% of cycles at full load, 0% idle and at quarter load | sign-off bench and gate-level runs, `make power-tables` |
| Static drop, tile | 0.5% at full load | 0.241% VDD, 0.244% VSS, from the M7 feed points | tile sign-off |
| Static drop, top | 1.9% at full load | 1.591% VDD, 1.567% VSS, at the SRAMs (estimate) | top sign-off |
| Static drop, block at 1.25x full load | 3% per rail | VDD 2.003%, VSS 2.074% (estimate) | `make check-ir`, TT |
| Scan | 4 chains a tile, 33 at the block | all 37 chains shift, 1,865 to 1,866 flops a block chain | `make checks` |
| Four-state reset | no control output unknown | 0 unknown samples, RTL and netlists | `make checks` |
| Coverage, mutants | 90%; 85% and 70% of mutants | 100% lines and branches; top 30 of 30 and 17 of 20, tile 30 of 30 and 20 of 20 (second and third draws in run record 013) | sign-off |
| Bench time | all runs within 40 s | top 25.5 s, tile 22.1 s, on a loaded machine | sign-off bench |
| Hand-off constraints | stand alone | no outside file; every port within 0.001 ps of the flow's constraints at SS and FF | `make check-handoff-sdc` |

Known limitations are listed with their figures in the release note. The
DRC deck runs on a sample of windows: all 84 of the tile's were checked over
ten draws (run record 010), and nine draws checked 478 of the release 1.2 top's 950,
with no marker (run record 020). The staging SRAM has a typical-only view,
so the paths through it, its power and the top's drop are estimates. The
top's remaining hold cells stand mostly behind the control and west data
ports, whose minimum input delay is 0 ps (run records 018 and 019).

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the reference model's tests and checks the committed cases, runs the
sign-off command on both levels for the lock, design, bench, mutant and
coverage checks, takes the tile through synthesis and placement, proves the
synthesized netlist equal to the RTL and the placed netlist equal to the
synthesized one, holds the placed tile to its floorplan and scan targets, and
runs the early constraint checks on both levels. It takes about 20 minutes.

`make signoff` rebuilds both levels from a clean checkout to GDS (about 8
minutes on 8 threads), runs the sign-off command on the tile and then on the
top with `--record`, which writes their figures into `runs/signoff.csv`,
and runs every own check (`checks`, `check-floorplan-final`, `check-power`,
`check-ir`, `check-flat`, `block-views`, `check-views`, `hold-cells`),
`handoff`, which collects the hand-off views and writes the hand-off
constraints of both levels, and `check-handoff-sdc`. It took 108 minutes in
run record 011. `make release` runs the sign-off command with `--release` on
both levels, against the recorded figures, and
`make signoff SIGNOFF_FLAGS="--release -j 4"` does both in one run (106
minutes on a shared machine in run record 020).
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
| model/ | reference model and its tests |
| tests/cases/ | test inputs: cases generated by `model/make_cases.py`, and the bad inputs of the own checks |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, grid, scan, placement, clock tree, routing and repair, by level; Tcl of the own checks |
| tools/ | commands of the team's tools, synthesis script |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, open items, tile feed points |
| doc/ | specification, interface, review, integration notes, pictures |
| runs/ | table and records of runs, recorded sign-off figures |
