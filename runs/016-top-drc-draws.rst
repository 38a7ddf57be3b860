016: further DRC draws of the top
=================================

The sign-off drc check runs the kit's deck on a sample of 190 of the top's
950 windows, and the draw favours windows with the top's own signal wire.
Three draws of the final top had checked 294 windows (run record 010). This
run drew eleven more with ``--seed``, two at a time on four jobs each (the
last three on three jobs, beside the release run and a run of
``make ci``), while the rest of release 1.1 went on, aiming at the
windows outside the tiles. A first start of seed 112 was stopped to give its
cores to the release run, and seed 112 ran again later.

The layout is that of release 1.0 (GDS ``248b491150aa``, the same as in run
record 010, rebuilt with the same DEF digests by run record 017). The draws
ran from the checkout of commit a4590c6 that built it, whose drc
configuration is that of this release. Each draw was a drc-only sign-off
run with its own output folder::

    signoff run signoff/hoya_bfn.toml --only drc --seed N -j 4 -D build=FOLDER --out FOLDER

Windows are named (column, row) as in run record 010: column c spans x from
9.815c to 9.815(c+1) um and row r spans y from 9.649r to 9.649(r+1) um. A
window lies inside a tile when it lies there with its margin of 0.6 um. The
union was taken with the same window placement as in run record 010.

======================  =======  ===========  =====  =======  =============  ========
Draw                    Checked  New windows  Union  Markers  Stock markers  Time (s)
======================  =======  ===========  =====  =======  =============  ========
seed 101 (record 010)   190      190          190    0        369,810        1,997
seed 102 (record 010)   190      64           254    0        372,596        1,897
whole run, record 011   190      40           294    0        369,034        3,832
seed 103                190      40           334    0        369,052        1,996
seed 104                190      30           364    0        369,887        2,014
seed 105                190      29           393    0        370,441        1,927
seed 106                190      20           413    0        367,995        1,919
seed 107                190      33           446    0        366,863        2,006
seed 108                190      15           461    0        369,329        1,991
seed 109                190      28           489    0        372,170        2,126
seed 110                190      18           507    0        367,454        2,104
seed 111                190      15           522    0        368,134        2,717
seed 112                190      18           540    0        367,643        2,435
seed 113                190      17           557    0        368,936        2,477
======================  =======  ===========  =====  =======  =============  ========

Every draw passed with no marker judged. The stock markers lie in the same
14 rules as in run record 010, which stock blocks break too. Each draw took
32 to 35 minutes of wall time (41 to 45 minutes for seeds 111 to 113) and
2.9 GB of memory.

557 of the 950 windows are now checked: 365 of the 482 outside the tiles
and 192 of the 468 inside them. The new windows per draw fell from 40 to
about 15, because each draw takes again the windows with the most top wire.
The windows that stay unchecked outside the tiles are mostly in the north
band, over the staging SRAMs, whose abstracts hold little wire, and in the
columns that straddle a tile's edge or the channel between two tiles.

Windows never checked outside the tiles (117)::

    row  0 (y   0.000-  9.649): columns 49 (1)
    row  2 (y  19.298- 28.947): columns 18, 25, 30-31 (4)
    row  3 (y  28.947- 38.596): columns 7, 13, 30, 42 (4)
    row  4 (y  38.596- 48.245): columns 18-19, 24, 31, 42 (5)
    row  5 (y  48.245- 57.894): columns 7, 25, 31 (3)
    row  6 (y  57.894- 67.543): columns 13, 18, 25, 30-31 (5)
    row  7 (y  67.543- 77.192): columns 13, 19, 24, 31, 36 (5)
    row  8 (y  77.192- 86.841): columns 7, 19 (2)
    row  9 (y  86.841- 96.489): columns 19, 30 (2)
    row 10 (y  96.489-106.138): columns 7, 19, 31, 36 (4)
    row 11 (y 106.138-115.787): columns 18, 25, 30-31 (4)
    row 12 (y 115.787-125.436): columns 7, 18-19, 30-31, 42 (6)
    row 13 (y 125.436-135.085): columns 18-19, 24-25, 31, 42 (6)
    row 14 (y 135.085-144.734): columns 7, 18, 31, 36 (4)
    row 15 (y 144.734-154.383): columns 7 (1)
    row 16 (y 154.383-164.032): columns 1-2, 7-8, 13-14, 17, 19-20, 23-25, 31, 35, 42, 48 (16)
    row 17 (y 164.032-173.681): columns 0-1, 6-7, 11, 14, 17, 20, 23-25, 28-29, 34-35, 37, 40, 47-49 (20)
    row 18 (y 173.681-183.330): columns 0, 6-7, 13, 17-20, 22-24, 28, 32, 34-35, 37-39, 41-42, 44, 46-49 (25)

Windows never checked inside the tiles (276). Inside a tile the tile's own
shapes are covered by the tile's ten draws of run record 010, and what stays
unchecked is what the top adds above M6 and its vias down to the tile's
pins::

    row  2 (y  19.298- 28.947): columns 3-6, 14, 16-17, 20-21, 26-27, 34, 37-40, 44, 47 (18)
    row  3 (y  28.947- 38.596): columns 2-5, 8, 10, 12, 14-16, 20-21, 28-29, 32-34, 37-38, 40-41, 43-46 (25)
    row  4 (y  38.596- 48.245): columns 3-6, 11-12, 15, 17, 21-22, 27, 29, 32-33, 37, 40, 44-45, 47 (19)
    row  5 (y  48.245- 57.894): columns 2, 4, 6, 9, 11-12, 14, 16, 20, 22-23, 27-29, 32-35, 38, 41, 47 (21)
    row  6 (y  57.894- 67.543): columns 2, 4-6, 8-9, 11, 14, 16, 22-23, 28-29, 32, 37, 41, 43-47 (21)
    row  7 (y  67.543- 77.192): columns 5-6, 8, 10, 15, 20-22, 26, 28-29, 33-35, 38, 40-41, 43-44, 46-47 (21)
    row  8 (y  77.192- 86.841): columns 2-6, 9-12, 15-17, 20, 22-23, 26-27, 29, 32, 35, 37-38, 40-41, 43-45, 47 (28)
    row  9 (y  86.841- 96.489): columns 2-3, 6, 8, 12, 14, 16, 20, 23, 27-29, 33, 35, 37, 40, 43 (17)
    row 10 (y  96.489-106.138): columns 2-6, 8, 11-12, 14-15, 17, 21-22, 26, 28, 32, 34, 38-39, 44, 46 (21)
    row 11 (y 106.138-115.787): columns 2-3, 6, 10-11, 14, 17, 22, 26-29, 32-33, 37, 39-40, 44, 46-47 (20)
    row 12 (y 115.787-125.436): columns 2-6, 9-12, 14-15, 17, 27-29, 32, 34-35, 37-38, 40-41, 46 (23)
    row 13 (y 125.436-135.085): columns 2-5, 8-11, 14-17, 21-22, 26-27, 34, 40, 43, 45, 47 (21)
    row 14 (y 135.085-144.734): columns 4-6, 9, 12, 14-15, 26-27, 29, 32-35, 37-38, 40-41, 43, 46-47 (21)

Lines from the sign-off reports of the last two draws::

    PASS  drc          3 of 3 items passed, 2435 s
            note: the deck ran on 190 of the die's 950 windows; --seed draws others
            note: 367643 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 2477 s
            note: the deck ran on 190 of the die's 950 windows; --seed draws others
            note: 368936 markers lie in 14 rules that stock blocks break too, and are not judged

Failed or unchecked
-------------------

- 393 of the top's 950 windows were never checked, 117 of them outside the
  tiles. The aim of every window outside the tiles was not reached: at
  about 20 new windows a draw, and fewer in the north band, the rest would
  take many more draws than the release allowed.
- The staging SRAMs are black boxes, checked only as their LEF pins.
- A run whose build folder lies outside the project holds no hash of the
  GDS, so the union names the layout by the GDS given to it, whose hash
  equals that of run record 010.
