010: DRC window coverage of the tile and the block top
======================================================

On ASAP7 the sign-off drc check runs the flow's KLayout deck on windows of
about 10 um. On a die of more than 36 windows it checks 36 of them or a
fifth, whichever is more, and the draw favours windows with more signal
wire. The whole sign-off of the tile therefore checked 36 of its 84
windows, and that of the top (run record 006) 190 of 950. This run drew
further windows with ``--seed`` until every tile window had been checked
once, and drew two samples of the final top, which was rebuilt for the
clock balance of run record 008.

The runs were made on the working tree after a4590c6. The tree moved from
cd9dc44 to a4590c6 while they ran. Of the sign-off files, those commits
changed only goals in the limits files, which drc does not read. Each run
was a drc-only sign-off with its own output folder::

    signoff run signoff/bfn_tile.toml --only drc --seed N -j 3
    signoff run signoff/hoya_bfn.toml --only drc --seed N -j 4 -D build=FOLDER

=====  ===================================================  ===============
Level  Layout                                               GDS (sha256)
=====  ===================================================  ===============
tile   final tile, placed eight times in the final top      95c3dea2383b...
top    final top, with the clock balance of run record 008  248b491150aa...
=====  ===================================================  ===============

The reports name the windows only by their number in the draw. Each window
was therefore placed on the die's grid by the median of the small shapes in
the window layout that drc writes. In every window at least 99.9% of those
shapes lie within 2.6 um of the window so placed. Windows are named
(column, row), counted from the south-west corner. The tile's die (55.404
by 135.27 um) is split into 6 columns of 9.234 um and 14 rows of 9.662 um.
The top's die (490.752 by 183.33 um) is split into 50 columns of 9.815 um
and 19 rows of 9.649 um, so window (c, r) spans x from 9.815c to
9.815(c+1) um and y from 9.649r to 9.649(r+1) um.

Tile
----

Seed 0 is the draw of the tile's whole sign-off, whose report holds the
same GDS hash. Seeds 1 to 9 were then run one after the other on three
jobs, and every window had been checked after seed 9. Times are those of
the drc check.

====  =======  ===========  =====  =============  ========
Seed  Checked  New windows  Union  Stock markers  Time (s)
====  =======  ===========  =====  =============  ========
0     36       36           36     29,761         551
1     36       21           57     29,719         432
2     36       8            65     29,177         425
3     36       6            71     28,419         478
4     36       5            76     27,987         428
5     36       1            77     29,846         409
6     36       4            81     28,519         444
7     36       1            82     29,509         467
8     36       1            83     29,224         499
9     36       1            84     30,086         537
====  =======  ===========  =====  =============  ========

The last windows to be drawn were (5, 4) by seed 5, (3, 0) by seed 7,
(0, 2) by seed 8 and (4, 5), at x 36.936 to 46.170 um and y 48.311 to
57.973 um, by seed 9. No marker was judged in any draw. The stock markers
lie in the 11 rules that stock blocks break too (V2.M3.AUX.2, V4.M5.AUX.2,
V5.M6.AUX.2, M1.S.2, LIG.S.4-5, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1 and
GATE.S.1), and sign-off counts them but does not judge them. Over the union
of all windows there are 66,723 distinct stock markers.

Block top
---------

The two draws of the final top used seeds 101 and 102, on four jobs. The
whole sign-off of run record 006 checked the top built before the clock
balance, so its draw does not count for this layout.

====  =======  ===========  =====  =============  ========
Seed  Checked  New windows  Union  Stock markers  Time (s)
====  =======  ===========  =====  =============  ========
101   190      190          190    369,810        1,997
102   190      64           254    372,596        1,897
====  =======  ===========  =====  =============  ========

No marker was judged in either draw. The stock markers lie in 14 rules,
those of the tile with V6.M7.AUX.2, V7.M8.AUX.2 and GATE.ACTIVE.S.4, and
come to 498,423 distinct markers over the two draws.

254 of the 950 windows were checked, and 696 never were. The draw follows
the top's own signal wire, so windows over the tiles are seldom drawn. Of
the 468 windows that lie with their margin wholly inside a tile, 39 were
checked, against 215 of the other 482. Of the 696, 429 lie with their margin wholly inside a tile. There the tile's
own shapes are covered by the tile draws above, and what stays unchecked is
what the top adds over the tile (its straps and wires above M6 and their
vias down to the tile's pins). The other 267 lie across tile edges, in the
channels between tiles, at the die's edges, or in the top's own logic in
the south band and in the north band with the staging memories. The
windows never checked, by row::

    row  0 (y   0.000-  9.649): columns 49 (1)
    row  1 (y   9.649- 19.298): columns 11-12, 14-15, 18-19, 21-22, 31, 33, 36, 39-40, 45, 49 (15)
    row  2 (y  19.298- 28.947): columns 2-7, 9, 11-22, 24-28, 30-45, 47 (41)
    row  3 (y  28.947- 38.596): columns 2-18, 20-24, 27-34, 37-47 (41)
    row  4 (y  38.596- 48.245): columns 3-13, 15-22, 24-33, 35, 37, 39-47 (40)
    row  5 (y  48.245- 57.894): columns 2-7, 9-25, 27-35, 37-42, 44-47 (42)
    row  6 (y  57.894- 67.543): columns 2-11, 13-19, 21-32, 34-41, 43-47 (42)
    row  7 (y  67.543- 77.192): columns 2-44, 46-47 (45)
    row  8 (y  77.192- 86.841): columns 2-23, 26-30, 32-47 (43)
    row  9 (y  86.841- 96.489): columns 2-3, 5-6, 8, 10-12, 14, 16-24, 27-40, 43-46 (36)
    row 10 (y  96.489-106.138): columns 2-9, 11-22, 24, 26, 28, 31-47 (40)
    row 11 (y 106.138-115.787): columns 2-6, 8-11, 14, 17-41, 43-47 (40)
    row 12 (y 115.787-125.436): columns 2-21, 23-32, 34-43, 45-46 (42)
    row 13 (y 125.436-135.085): columns 2-47 (46)
    row 14 (y 135.085-144.734): columns 1-7, 9-12, 14-27, 29-44, 46-47 (43)
    row 15 (y 144.734-154.383): columns 0, 2-3, 7, 9, 13-14, 17, 19-20, 26, 31, 33-34, 37, 40, 43-44, 49 (19)
    row 16 (y 154.383-164.032): columns 0-2, 4, 6-14, 17-20, 23-26, 28-31, 34-36, 38, 41-43, 45-49 (37)
    row 17 (y 164.032-173.681): columns 0-2, 4-8, 10-14, 17-20, 22-30, 34-37, 40, 42-43, 45-49 (38)
    row 18 (y 173.681-183.330): columns 0-10, 12-13, 15-20, 22-25, 28-49 (45)

Lines from the sign-off reports::

    PASS  drc          3 of 3 items passed, 537 s
            note: the deck ran on 36 of the die's 84 windows; --seed draws others
            note: 30086 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 1997 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
            note: the deck ran on 190 of the die's 950 windows; --seed draws others
            note: 369810 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 1897 s
            note: the deck ran on 190 of the die's 950 windows; --seed draws others
            note: 372596 markers lie in 14 rules that stock blocks break too, and are not judged

The first block is the tile's seed 9, the others the top's seeds 101 and
102. Each run also passed ``gds/wires`` and ``gds/cells``, which hold the
GDS to the database. The nine tile draws took 69 minutes in all (6.8 to 9.0
minutes each), and the two top draws 33 and 32 minutes.


Draw of the clean sign-off run
------------------------------

The whole sign-off of the top in run record 011 ran on the same layout (its
DEF and GDS equal those of the draws above) and checked 190 windows with its
default draw, 40 of them not drawn by seeds 101 and 102, with no marker.
Over the three draws 294 of the 950 windows were checked and 656 never
were, 438 of them wholly inside a tile. The windows never checked, by
row::

    row  0 (y   0.000-  9.649): columns 49 (1)
    row  1 (y   9.649- 19.298): columns 11, 14, 19, 22, 31, 36, 39-40, 49 (9)
    row  2 (y  19.298- 28.947): columns 2-7, 9, 11-22, 24-28, 30-45, 47 (41)
    row  3 (y  28.947- 38.596): columns 2-18, 20-22, 24, 27-34, 37-47 (40)
    row  4 (y  38.596- 48.245): columns 3-7, 9-13, 15-22, 24-33, 35, 37, 39-47 (39)
    row  5 (y  48.245- 57.894): columns 2, 4, 6-7, 9-25, 27-35, 37-42, 44-47 (40)
    row  6 (y  57.894- 67.543): columns 2-11, 13-19, 22-32, 35-41, 43-47 (40)
    row  7 (y  67.543- 77.192): columns 2-44, 46-47 (45)
    row  8 (y  77.192- 86.841): columns 2-20, 22-23, 26-29, 32-45, 47 (40)
    row  9 (y  86.841- 96.490): columns 2-3, 5-6, 8, 10-12, 14, 16-24, 27-40, 43-46 (36)
    row 10 (y  96.490-106.139): columns 2-9, 11-22, 24, 26, 28, 31-36, 38-40, 43-47 (37)
    row 11 (y 106.139-115.788): columns 2-6, 8-11, 14, 17-22, 25-41, 43-47 (38)
    row 12 (y 115.788-125.437): columns 2-15, 17-21, 23-32, 34-43, 45-46 (41)
    row 13 (y 125.437-135.086): columns 2-40, 42-43, 45-47 (44)
    row 14 (y 135.086-144.735): columns 3-7, 9-12, 14-16, 18-27, 29-44, 46-47 (40)
    row 15 (y 144.735-154.384): columns 0, 2, 7, 9, 14, 19-20, 31, 33-34, 37, 43-44 (13)
    row 16 (y 154.384-164.033): columns 0-2, 4, 7-8, 10-14, 17-20, 23-26, 28-31, 34-36, 41-43, 45-49 (34)
    row 17 (y 164.033-173.682): columns 0-2, 4-8, 10-12, 14, 17-18, 20, 22-30, 34-37, 40, 43, 45-49 (35)
    row 18 (y 173.682-183.331): columns 0, 2-10, 12-13, 15-20, 22-25, 28-29, 31-49 (43)


Failed or unchecked
-------------------

- 656 of the top's 950 windows were never checked on the final top, over
  the three draws that include the whole sign-off's.
- The staging memories (fakeregfile_64x64) are black boxes, checked only
  as their LEF pins.
- A report run with a build folder outside the project holds no hash of the
  GDS. The top's layout was named by the DEF that the run read, and its GDS
  gave the same hash when it was announced and after both draws.
- The same stock marker is found again by every draw that checks its
  window, so the distinct counts above are less than the sums of the draws.
