012: release runs of both levels
=================================

The sign-off command ran with ``--release`` on each level, on the layouts
that the clean ``make signoff`` run of run record 011 built (its build folder,
given with ``-D build``), from the project's checkout at commit 3b5120b, so
with the locked limits beside it. A release run runs every check, allows
nothing open, and compares the figures with those that run record 011
recorded in ``runs/signoff.csv``. The testbench at 3b5120b is that of the
clean run (run record 009). The tile ran on four jobs and the top on six,
side by side, in 31 and 51 minutes.

Verdicts::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS bfn_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS hoya_bfn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports mark the run as a release. The figures equal those of run
record 011 within the record's tolerance: setup at SS +14.6 ps (tile) and
+22.9 ps (top), hold at FF +5.3 ps and +7.9 ps, top drop 1.598% (VDD), top
mutants 29 of 30 and 15 of 20, tile 30 of 30 and 20 of 20. The bench took
15.8 s (tile) and 17.7 s (top) of the 40 s allowed.

A first release run of the tile, at commit 5656f22, also passed. The top's
release run at that commit was stopped once the continuous integration had
shown that its testbench let two control mutants survive (run record 009),
and both levels ran again at 3b5120b.

Failed or unchecked
-------------------

- Nothing failed. The checks not applicable are those the configuration
  gives nothing to judge: no frozen design, no antenna rules in the kit, no
  committed views to compare at the top, no listed faults, and at the tile
  no macro and no level below.
- The DRC deck ran on its default sample of windows, the same as in run
  record 011. Run record 010 gives the union of all draws.
