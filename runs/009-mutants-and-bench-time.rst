009: surviving mutants and bench time
=====================================

The last whole sign-off runs left six surviving mutants at the block top and
one at the tile. The bench took 36 s of the 40 s that sign-off allows for all
its runs, and gate-level and mutant runs repeat it many times. This record
covers a test for the one survivor that the block's ports can show, why each
of the other six changes no port, and a bench that does the same runs and
checks in 62% of the wall time and 72% of the CPU time. Everything here ran
on the working tree after a4590c6. The RTL is unchanged. The bench changes
are in ``tb/hoya_bfn_tb.sv`` and ``tb/bfn_tb_pkg.sv``. The bench that stands
is that of commit b7b2a07, with which the clean sign-off run of run record
011 passed: the later errors-run changes below were taken back, for the
reason given under `Outcome`_.

Survivors
---------

Tile mutant 100 takes the held error flag out of the root gate's enable.
After a schedule error the tile's ``err_q`` is 1, and this term alone keeps
the tile clock running for the one edge that clears it again. Without it, a
tile in which nothing else happens holds ``err_o`` high until its next word,
park or staging request. The bench missed it because every error it made was
followed within a few cycles by traffic through the same tile, and because it
never read the flags captured after ``err_clear`` had fallen. The errors run
now stages a bubble in every tile as that tile's last event while
``err_clear`` is set, and then reads the flags captured one ring access after
``err_clear`` falls, which must be clear. On mutant 100 it fails with
``ring_data_o expected 0 seen 1`` from ring edge 378 on. This check went out
again with the sweep (see `Outcome`_), and the bench of b7b2a07, which
stands, caught mutant 100 in the default draw of run record 011.

The six survivors at the top change only the staging SRAM's pins and the
enables of clock gates. Sign-off's proof cuts the SRAM and the gate latches
out and keeps their pins as outputs, so its logs end with ``Networks are not
equivalent``, in frames 0 to 7. None of the six changes a port of the block
from any start state, so no test at the ports can catch them. The power
check measures the SRAM enable rate at the SRAM pins (100% at full load,
0% idle and at quarter load), but the bench has no assertion on those pins,
which would catch 18, 90 and 107; that stays open.

- 18 takes a read half with ``ren`` set and an empty ``rmask`` in tile 2.
  The request goes down the read stages with enable 1 and an empty mask, so
  the SRAM reads a row and stage 3 loads a group, but ``stg_rmask_i`` stays
  0. The tile samples ``stg_rdata_i`` only on an edge where ``stg_rmask_i``
  is not 0, which in both designs follows a read with that mask on the edge
  before, and a read leaves the SRAM unchanged.
- 107 holds the enable of tile 2's second read stage at 1. The SRAM then
  reads, and stage 3 loads, on every edge, but every mask that the stages
  load is the design's own, because a stage whose enable is 0 holds an empty
  mask from reset on. The group and the read row differ only while the mask
  is empty, and the tile uses the group only under mask bits. The extra
  reads are unused, as for 18.
- 90 holds the enable of tile 1's third write stage at 1. The fourth and
  fifth stages then load, and the SRAM writes, on every edge, but with the
  design's masks, so every extra write has an empty lane mask and leaves its
  row as it was. ``stg_wgrp_i`` differs only while ``stg_wmask_i`` is 0.
- 108 drops the reset term from the gate of tile 3's fifth write stage. In
  reset the gate still opens while the fourth or fifth stage holds a request,
  and then loads the cleared enable and mask. When both are idle the stage
  already holds enable 0, and the row and mask that it keeps reach only the
  SRAM's write pins while the write enable and the write clock gate are off.
- 101 copies lane 14 of tile 2's write group into the staging write register
  whenever any lane is staged. The SRAM writes lane 14 only under mask bit
  14, and in both designs the tile loads that lane on the edge before each
  such write, from the same request. The interface document does not define
  the other lanes of ``stg_wdata_o``.
- 102 inverts the reset term of the block west register's column gate, so the
  column clock runs outside reset and stops in reset unless a valid bit is
  held. Each data register below it also needs its own arriving valid bit,
  and each valid group its own arriving, held or reset term, so the extra
  column edges outside reset are stopped below. In reset the column still
  opens while any valid bit is held, and clears it. When none is held the
  valid registers already hold 0, and no data register loads in reset in
  either design.

The design's own assertions (a read or write stage enabled with an empty
mask) fire on 18, 90 and 107 in simulation, but mutants are simulated without
assertions. Sign-off sets aside changes to a RAM's idle pins and unused reads
only for macros with the pin names of a kit RAM, and the register file's
split read and write pins are not among them.

Bench time
----------

The design takes 85 to 90% of the simulation time, and an idle cycle still
costs about half as much as a busy one. Most of the saving therefore comes
from cycles that no check, figure or power window needs, and most of those
were spent waiting for the configuration ring. A ring access is 33
``ring_clk`` cycles, or 186 core cycles.

- Each ring access checks the capture of the update before it, so writing a
  configuration and reading it back costs one access instead of two
  (``ring``, ``reset_core``, ``reset_ring``, ``reset_both``).
- A status read with an unchanged configuration captures with an update
  alone and reads with one access (``workload``, ``staging``,
  ``reset_core``). In ``workload`` it overlaps the idle check.
- In ``reset_ring`` the access after each ring reset writes the update that
  the next reset follows.
- In ``errors`` four captures tie each flag to its tile, with the tiles
  erring by the bits of their number, instead of eight. The masked bubbles
  of all tiles share one capture, a core reset inside the lane passes
  replaces the separate reset captures, and the ``err_clear`` checks share
  their captures with the new idle-tile check. The lane passes grew from
  four to eight, so each tile now checks four lanes of each kind of error
  alone instead of two.
- The scoreboard passes bubbles through a tile that holds no word, parks
  nothing and stages nothing without switching them one by one, and takes
  the shuffle from a table. The planner writes a full-load wave and a tile's
  control slice as whole vectors, and the output check reads each port once
  a cycle.
- The ring clock's scoreboard step runs in the edge's own time step instead
  of 1 ps later.

The workload run's traffic and steady window (400 cycles, 184 to 540 ns) are
unchanged, and so are ``FIGURE bits_per_cycle 1024`` and
``FIGURE latency_cycles 18``. The idle and quarter windows are unchanged.
``FIGURE cycles`` of the workload run, recorded as ``bench_cycles``, falls
from 1,095 to 870.

Seconds are the runs' wall times as ``signoff run signoff/hoya_bfn.toml
--only bench`` logs them, the mean of two runs of each bench, old and new
taken in turn on a shared machine (load average 5 to 10 on 15 cores). The two
totals of each bench were 30.7 and 36.5 s before and 22.4 and 19.6 s after.
The least user time of three runs of one Verilator build of each bench,
which the load disturbs less, fell from 18.0 to 12.9 s.

The Sweep columns are the bench with the lane sweep of the section on mutant
104 below, taken the same way from two later runs.

===================  ======  ======  ======  ======  ======  ======
Run                  Cycles                  Seconds
-------------------  ----------------------  ----------------------
                     Before  After   Sweep   Before  After   Sweep
===================  ======  ======  ======  ======  ======  ======
workload             1,095   870     870     1.53    1.24    1.02
idle                 397     397     397     0.38    0.30    0.34
quarter              416     416     416     0.90    0.71    0.67
park                 838     838     838     1.06    0.94    0.84
staging              2,243   2,057   2,057   2.12    2.05    1.86
errors               5,882   3,969   7,794   4.31    2.78    4.42
ring                 3,302   1,782   1,782   5.29    2.30    2.37
reset_core           2,691   1,943   1,943   4.20    1.89    1.90
reset_ring           3,339   2,006   2,006   5.68    2.47    2.56
reset_both           1,281   899     899     2.46    1.38    1.17
random, seed 1       3,643   3,643   3,643   5.66    4.94    4.34
Total                25,127  18,820  22,645  33.59   20.99   21.49
===================  ======  ======  ======  ======  ======  ======

Every run also passes in Verilator from zero, random and all-ones starts
(``make sim`` and ``make sim-random-start``) and in the simulator's
four-state runs, and so do the case replays. Coverage stays at 209 of 209
lines and 17 of 17 branches.

Mutant results
--------------

Each level and draw ran with ``--only mutants -j 3``. Before is the last
whole sign-off run of each level, which used the default draw.

=====  ========  ==================  ==================  ==================
Level  Draw      Before              After, default      After, seed 2
=====  ========  ==================  ==================  ==================
top    all       29 of 30 (96.7%)    29 of 30 (96.7%)    26 of 30 (86.7%)
top    control   15 of 20 (75%)      15 of 20 (75%)      16 of 20 (80%)
tile   all       30 of 30 (100%)     30 of 30 (100%)     29 of 30 (96.7%)
tile   control   19 of 20 (95%)      20 of 20 (100%)     18 of 20 (90%)
=====  ========  ==================  ==================  ==================

The bars are 85% of the all draw and 70% of the control draw. The default
draw left the top with the six survivors above and the tile with none. The
mutant check took 1,013 s at the top and 346 s at the tile, against 4,606 s
and 718 s in the whole runs, which shared the machine with other checks.

The second draw left these survivors. Only 104 can be shown at the ports.

- Top 3 holds the gate of tile 2's third read stage open, and top 97 holds
  the enable of tile 5's fourth write stage at 1. Both are of the kind of
  107 and 90: the masks are unchanged, and only groups, rows and empty-mask
  writes differ.
- Top 25 and 96 drop the reset term from the gates of tile 5's first read
  stage and tile 4's second write stage. A stage left idle in reset keeps an
  old row and mask with enable 0. The next stage loads it with the mask
  cleared in reset, and outside reset only when its enable is 1 or when that
  next stage holds a request, which happens only once a new request has
  loaded it again.
- Top 93 drops the reset term from the gate of tile 1's fourth write stage.
  Its mask drives ``stg_wmask_i`` directly, so a power-up state with enable 0
  and a mask would make tile 1 remove words until the next write request.
  No input reaches that state, and the mutant runs start from all ones,
  where the stage holds a request at power-up and reset clears it.
- Top 30 and 31 load the west data register of word 222 in tile 3 and of
  word 164 in tile 6 on every edge. Its input is the previous tile's east
  data register, which holds the same last valid word, so both designs hold
  the same value from the first valid word on. Before it they differ only in
  power-up values, which are equal from the all-ones start of the mutant
  runs, and that data can leave the block only through a staged bubble,
  whose data the interface document does not define.
- Top 104 loses the insertion check of one lane of tile 1, which the report
  does not name. The errors run then checked each lane alone in only two
  tiles for each kind of error. The section below adds the test that
  catches it.
- Tile 11 keeps one slot's valid bit of park chain 68 through reset. The
  chain shifts bubbles in on every reset edge, and a reset held for the 4
  cycles that the interface asks for reaches the registers on at least two
  edges, which clears every slot.
- Tile 106 and 116 are of the kind of 101, for lanes 13 and 8 of tile 0.
  At the tile level ``stg_wdata_o`` is a port, but the bench sees the tile
  only through the block.

Lines from the sign-off reports::

    hoya_bfn, default draw
    PASS  mutants      2 of 2 items passed, 1013 s
        all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
        control: 75 % (at least 70), 15 of 20 caught (5 others proved equivalent)
    bfn_tile, default draw
    PASS  mutants      2 of 2 items passed, 346 s
        all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
        control: 100 % (at least 70), 20 of 20 caught (5 others proved equivalent)
    100,control,caught,test=errors,"rtl/bfn_tile_decode.sv:87: u_lane_select.err_q stuck at 0 in 'assign root_enable = reset', in the logic of u_decode.root_enable"
    hoya_bfn, seed 2
    PASS  mutants      2 of 2 items passed, 1032 s
        all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
        control: 80 % (at least 70), 16 of 20 caught (4 others proved equivalent)
    bfn_tile, seed 2
    PASS  mutants      2 of 2 items passed, 373 s
        note: all: set aside by rule, without proof, and redrawn: 19. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
        all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
        control: 90 % (at least 70), 18 of 20 caught (11 others proved equivalent)
    PASS  bench        15 of 15 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 155 s

Each ``--only`` run ends with ``SIGNOFF PARTIAL``.

Mutant 104
----------

Mutant 104 holds bit 4 of the port index at 0 in one lane's insertion check
of tile 1. That bit is the low bit of the released group, so for an odd group
the check reads the same lane of the even group below it. In the errors run
that word is a bubble, and an insertion onto a valid word in that lane goes
unflagged. The eight lane passes gave tile 1 only lanes 1, 5, 9 and 13 for
insertion, each in a random group, and the lost lane is 2.

The errors run now sweeps every lane of every tile for both kinds of error.
Each tile takes 32 slots, one erring lane per slot, the 16 lanes with an
insertion onto a valid word first and then the 16 with a masked bubble. A
core reset clears the flags at the start of each pass, and the eight tiles
err in their own lanes in the same pass, so one capture serves all of them.
Tile k sits out pass 4k (k from 1 to 7) and tile 0 repeats its first slot in
the last pass, so the 33 captures also tie each flag to its tile. This
replaces the four captures of the tile-number patterns, the shared capture
of the masked bubbles and the eight lane passes. The ``err_clear`` checks
now follow the sweep. Insertions go to group 15, where a group bit of the
index held at 0 makes the check read a bubble.

The run of ``mutants/runs/104.log.cmd`` repeats the last run
(``random``, seed 1), which this test does not change. The errors run, built
from the same mutated netlist with the new bench and given
``+signoff_mutant=104``, fails in the second pass::

    BENCH FAIL errors edge 986: ring_data_o expected 1 seen 0 (ring edge 175)
    BENCH FAIL errors edge 1073: flags after the lane errors of pass 1: error flags expected ff seen fd
    BENCH FAIL errors: 2 mismatches

The same build without a mutant passes the errors run. The errors run grows
from 3,969 to 7,794 cycles and from 2.78 to 4.42 s, and the bench's total
(``rtl_simulation_s``) was 21.46 and 21.51 s in the two sign-off bench runs,
so the table's mean is 21.49 s. The load average was about 6, and the
other runs differ from the After column by the load alone. Every run passes in Verilator
(``make sim``), and coverage stays at 209 of 209 lines and 17 of 17
branches.

Outcome
-------

The errors run with the lane sweep and the idle-tile check (commit 5656f22)
was then checked by the continuous integration's mutant run of the block,
on the default draw, and failed it::

    FAIL  mutants      1 of 2 items passed, 475 s
            fail control: 65 % (at least 70), 13 of 20 caught (5 others proved equivalent)
            note: survivor 95 (control): rtl/bfn_lane_select.sv:72: the value after
                  'if (stg_wmask_i[lane]) begin' stuck at 0 in 'stage_error | !staged.valid', ... u_tile0
            note: survivor 100 (control): rtl/bfn_lane_select.sv:89: the value after
                  'insert_error = insert_error | covered;' stuck at 0 ..., in the logic of u_tile0

The sweep drops tile 0's masked-bubble and insertion errors from view: tile 0
errs in every pass, so a lost error kind in tile 0 leaves its flag set by
the other. The bench therefore returned to commit b7b2a07 (commit 3b5120b).
With it the clean sign-off run killed 29 of 30 and 15 of 20 mutants at the
top and 30 of 30 and 20 of 20 at the tile, so tile mutant 100 of the
default draw is caught there too. Top mutant 104 of the second draw has no
test that stands: a sweep that ties each error kind of every tile to a
capture of its own is the open work.

Failed or unchecked
-------------------

- Top mutant 104 of the second draw survives with the bench that stands.
- The bench seconds of the After and Sweep columns belong to benches that
  were taken back in part. The bench that stands took 20.7 s in the top's
  sign-off of run record 011 and 22.0 s in the tile's.
- A group bit of the insertion index held at 1 is not caught by the sweep,
  because its insertions use group 15.
- ``make sim-random-start``, the simulator's four-state runs, the case
  replays and the gate-level check were not repeated on the new bench.
- Top mutant 93 shows only from a power-up state that the mutant runs do not
  use. The gate-level runs start from random states but mutate nothing.
- The second draw was not run on the old bench, so the before column holds
  the default draw only.
- The bench seconds were taken on a shared machine. The new bench has not
  run inside a whole sign-off, where the old one took 36.0 s.
- The gate-level check (``gatesim``) was not run on the new bench.
- ``bench_cycles`` is now 870, as recorded by run record 011.
