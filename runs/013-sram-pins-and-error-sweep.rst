013: SRAM pins in the bench, directed error tests, and mutant survivors
=======================================================================

The specification enables the staging SRAMs only on steps that park or
release, and the power guide measured the rate at the SRAM pins, but no
bench check held the pins on each edge. Three survivors of the top's default
mutant draw (18, 90 and 107) changed only those pins. Mutant 104 of the
second draw, which drops one lane's insertion check in tile 1, had no test,
and the catch of top mutants 95 and 100 of the default draw depended on the
lanes and groups that the errors run happened to use (run record 009). This
record covers the SRAM pin check, the new errors run and the mutant runs on
both levels with three draws. The RTL is unchanged.

SRAM pins
---------

The bench may not reach inside the design, and the SRAM's instance names
differ between the RTL (``u_stage_ram3.u_ram``) and the netlists
(``\u_stage_ram3.u_ram``). The SRAM's simulation model therefore publishes
its own pins: each instance enters its path in a package when the
simulation starts, follows its two enables there and counts the rising
edges of its two clock pins. Synthesis and layout keep the model's module
name and the ``u_stage_ramN`` in the path, so the bench finds each tile's
SRAM by that number and fails if a tile has none or two. The model is the
sign-off configuration's model of the macro, so the same check runs in the
RTL runs and in the gate-level runs of both netlists.

On every edge from the one after the first reset, the bench compares each
port with the scoreboard's plan for that edge: a read two edges after a
release was taken, a write five edges after a park into the SRAM was taken,
and neither otherwise. The enable is sampled half a cycle before the edge,
and the clock edges are counted between two samples. A planned access needs
the enable high and one clock edge, no access needs both quiet, and an
access that depends on a ring setting still crossing may do either, but
not half of it. The five edges after one that may or may not see a core
reset are not checked. The runs make 9,856 (idle) to 62,592 (errors)
comparisons each.

``tests/cases/sram_read_enable_stuck.sed`` holds mutant 107 as an edit of a
copy of the staging control, which holds tile 2's second read stage
enabled. ``make sim-sram-bad`` builds the bench on that copy, without the
design's assertions as in the mutant runs, and saw it fail on the first
checked edge::

    BENCH FAIL staging edge 9: SRAM 2 read enable 1 with 1 clock edges on edge 8, planned none

The design's own assertion (a read stage enabled with an empty mask) stops
the same run first when assertions are on.

Errors run
----------

Run record 009 put the loss of mutants 95 and 100 under the lane sweep down
to one error kind hiding the other. Both in fact drop the running error term
where it meets a later lane's check (lanes 10 and 12), which shows only when
an earlier lane errs while the later lane is under the mask. The sweep used
one-lane masks and could not see them.

The errors run now gives each tile 64 slots: the 16 lanes, each kind of
error (an insertion onto a valid word, a staged masked bubble), and an odd
group with a full mask and its complement with a one-lane mask. The
complement gives every bit of the group index both values in each lane, so
a stuck bit of a check's index shows, and the full mask shows a lost link
between lanes. For an insertion the erring word is the only valid word of
its group. For a staged bubble every other word of the group and of the lane
is valid, so a check that reads another word finds no error. Each of 65
passes starts with a core reset, gives every tile one slot, and ends with a
capture of the flags, so no other error of a tile shares its capture. Tile
k sits out pass 8k + 4, which ties each flag to its tile. The insertions
read row 20 after every reset, which shows that the reset keeps the SRAM.
The last pass sets ``err_clear``, tile 7 then errs and every tile stages a
masked bubble as its last event, and three captures after ``err_clear``
falls must read 0. The legal staging of the eight tiles now runs during the
first ring access, and each capture starts on the high phase of
``ring_clk``, which saves a ring cycle.

Each mutant was built from sign-off's mutated design of its draw with the
new bench and run from an all-ones start, as the mutant check runs it. Each
run failed, and the same build without a mutant passed.

============================  =====================================================================  ==========
Mutant                        First failing line                                                     Mismatches
============================  =====================================================================  ==========
104, seed 2 (tile 1, lane 2)  ``flags after the errors of pass 4: error flags expected fe seen fc``  4
95, default (tile 0)          ``flags after the errors of pass 3: error flags expected ff seen fe``  20
100, default (tile 0)         ``flags after the errors of pass 2: error flags expected ff seen fe``  24
tile 100, default             ``ring_data_o expected 0 seen 1`` from ring edge 2302                  9
============================  =====================================================================  ==========

The errors run grows from 3,969 to 13,069 cycles. Its share of the bench,
and the bench's total against the 40 s allowed, are given under `Bench
time`_.

Mutants
-------

The draws ran with ``--only mutants -j 2`` on the final bench (commit
4fdcaa5), each with its own output folder, except the default draws, which
are those of the release runs of run record 017. Before is run record 009
(seed 2) or 011 (default draw). The bars are 85% of the all draw and 70% of
the control draw.

=====  =======  ===================  ===================  =======================================
Level  Draw     Before               After                Survivors after
=====  =======  ===================  ===================  =======================================
top    default  29/30, 15/20         30/30, 17/20         101, 102, 108
top    seed 2   26/30, 16/20         26/30, 18/20         3, 25, 30, 31, 93, 96
top    seed 3   not run              30/30, 19/20         109
tile   default  30/30, 20/20         30/30, 20/20         none
tile   seed 2   29/30, 18/20         29/30, 18/20         11, 106, 116 (19 set aside)
tile   seed 3   not run              29/30, 17/20         1, 100, 104, 106
=====  =======  ===================  ===================  =======================================

The SRAM pin check caught top 18 (``reset_both``), 90 and 107 (``idle``)
of the default draw and 97 (``idle``) of the second. The errors run caught
top 95 and 100 of the default draw, 104 of the second and tile 100 of the
default draw. A first run of the third draw on the bench before the
``err_clear`` check left top 13, which the check below now catches. The top
draws took 1,362 to 1,592 s and the tile draws 694 to 772 s, side by side
with the release runs.

Every survivor, with the reason why no test at a pin that the
specification defines can catch it, or the test that now does:

- Top 101 (default), and tile 106 and 116 (second draw) and 1, 100, 104 and
  106 (third draw), change lanes of the tile's staging write register
  outside the write mask: a lane is loaded whenever any lane is staged, or
  one bit of an unmasked lane is held at 1. The SRAM writes only the lanes
  of its mask, and the tile loads every masked lane from the same request
  on the edge before the write, so the rows and every port are unchanged.
  The interface document now states that the lanes of ``stg_wdata_o``
  outside the write mask carry no defined value.
- Top 102 (default) inverts the reset term of the block west register's
  column gate, so the column clock runs outside reset. Each data register
  below it needs its own arriving valid bit and each valid group its own
  arriving, held or reset term, so the extra edges are stopped below, and
  no register, SRAM pin or port changes. Only the column's gated clock net
  toggles more, which the specification bounds through the idle power
  alone.
- Top 108 (default) and 25, 93 and 96 (second draw) drop the reset term
  from the gate or the enable of one staging stage (tile 3's fifth write
  stage, tile 5's first read stage, tile 1's fourth write stage, tile 4's
  second write stage). Every request leaves a stage by shifting in the
  cleared state of the stage before it, so from any state that an input
  sequence reaches, an idle stage already holds enable 0 and an empty mask
  when reset comes. Only a power-up state with enable 0 and a mask set
  differs. For 108, 25 and 96 that stale row and mask reach no pin but the
  SRAM's row and mask pins while its port is disabled, which the interface
  document leaves undefined. For 93 the stale mask drives
  ``stg_wmask_i`` of tile 1, and the bench does catch it from such a state:
  the mutated design of the second draw, run from a random start
  (``+verilator+rand+reset+2``, seed 3), fails the workload run at edge 66
  (``east_valid_o[58] expected 1 seen 0``) and passes without the mutant.
  The mutant check starts every run from all ones, where each stage holds a
  request at power-up and reset clears it, so the mutant survives there.
- Top 3 (second draw) holds the gate of tile 2's third read stage open. The
  stage then loads on every edge, but with the enable and mask of an idle
  second stage, which are 0, so only ``stg_rgrp_i`` differs, and only while
  ``stg_rmask_i`` is 0, when the interface document leaves it undefined.
- Top 30 and 31 (second draw) load the west data register of word 222 in
  tile 3 and of word 164 in tile 6 on every edge. Its input is the previous
  tile's east data register, which holds the last valid word, so both
  designs hold the same value from the first valid word on. Before it they
  differ only in power-up values, which leave the block only as the data of
  a bubble, which is undefined.
- Top 109 (third draw) keeps the enable of tile 7's fourth write stage
  through reset for one edge, with the mask cleared. The fifth stage clears
  the enable again on the next reset edge, and a reset of the specified
  minimum length reaches the registers on at least two edges, so no write
  and no mask reaches a pin.
- Tile 11 (second draw) keeps one slot's valid bit of park chain 68 through
  reset. The chain shifts a cleared word in on every reset edge, so two
  reset edges clear every slot.
- Top 13 (third draw) drops the ``err_clear`` term from the error flags'
  gate enable, so ``err_clear`` clears the flags only when some tile errs in
  the same step. Every ``err_clear`` of the bench overlapped new errors. The
  errors run now sets ``err_clear`` once with no error in any tile and reads
  the flags clear. Built from the mutated design of the third draw with
  that bench, the errors run fails with nine mismatches, the first
  ``ring_data_o expected 0 seen 1 (ring edge 2236)`` at edge 12578, and
  passes without the mutant.
- Tile 19 (second draw) was set aside by the mutant check itself: it changes
  a clock gate's test pin, which the gate-level runs hold at 0.

Bench time
----------

Cycles of each run, from the release runs' logs (run record 017), against
the bench of release 1.0 (run record 009). Only the errors run grows here;
the idle and quarter-load runs grow by their full-load start (run record
014).

===================  ======  ======
Run                  1.0     1.1
===================  ======  ======
workload             870     870
idle                 397     624
quarter              416     667
park                 838     838
staging              2,057   2,057
errors               3,969   13,255
ring                 1,782   1,782
reset_core           1,943   1,943
reset_ring           2,006   2,006
reset_both           899     899
random, seed 1       3,643   3,643
Total                18,820  28,584
===================  ======  ======

The bench's total (``rtl_simulation_s``) was 27.5 s (tile) and 28.4 s (top)
in the bench-only runs that recorded the new figures, and 29.1 s (tile) and
30.8 s (top) in the release runs, against 22.0 s and 20.7 s in run
record 011 and the 40 s allowed. Every run took place on a machine shared
with other sign-off runs (load average 9 to 13 on 15 cores), so the seconds
are high by the load. In the mutant check each run has 35 s of CPU time,
and the errors run takes about 15 s of it.

Failed or unchecked
-------------------

- Top mutant 93 of the second draw is caught only from a power-up state
  that the mutant check does not use. The other survivors change no pin
  that the specification defines, as argued above, and none is proved
  equivalent by the mutant check.
- The SRAM pins are not checked before the edge after the first reset, nor
  on the five edges after an edge that may or may not see a core reset.
- The idle-tile errors now fall while ``err_clear`` is set, so a tile's
  idle error shares its capture with the other tiles' errors. A tile whose
  ``err_o`` does not fall still fails once ``err_clear`` falls.
- The mutants were shown failing with the new tests on local builds of
  sign-off's mutated designs, and the draws were run again by sign-off with
  the final bench. The simulator's four-state runs of the whole bench were
  not repeated; the idle run passed in them.
