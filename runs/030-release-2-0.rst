030: release run of release 2.0
===============================

One ``make signoff SIGNOFF_FLAGS="--release -j 5"`` ran on a fresh clone
of commit d4be46d into an empty build folder, from 03:17 to 05:30 UTC
(8,023 s), and exited 0::

    SIGNOFF PASS bfn_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS hoya_bfn: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: own checks and sign-off runs done, status 0

The ``record`` check passed at both levels: every main figure lies within
2% of ``runs/signoff.csv``, which keeps run record 028's figures. The lock
check had nothing to compare in the clone's folder. The layouts are the
tile of run records 027 and 028 (DEF ``a8fb8afae084``, GDS
``57822042fdd9``) and the top of run record 029's last trial (DEF
``967602da31b4``, GDS ``872100b774d2``), the same to the byte.

Sign-off figures
----------------

==========================================  ====================  ====================
Figure                                      Run record 028        This run
==========================================  ====================  ====================
Top placed cells, cell area (um2)           41,879, 5,687.3       41,326, 5,651.8
Top setup at SS (ps)                        +26.6                 +29.8 (``ctrl_upd_i[6]``)
Top hold at FF (ps)                         +8.525                +8.857
Top port-register skew SS / TT / FF (ps)    30.9 / 25.5 / 23.9    30.8 / 25.5 / 23.9
Tile setup / hold (ps)                      +18.2 / +5.8          +18.2 / +5.8
Tile port-register skew SS / TT / FF (ps)   40.0 / 30.4 / 25.9    40.0 / 30.4 / 25.9
RTL simulation of the bench, top (s)        36.2                  32.1
Mutants, top                                30/30, 17/20          30/30, 17/20
==========================================  ====================  ====================

The top's hold at FF is ``park_q[82]`` of ``u_ctrl_bus``, under release
1.3's +8.968 ps (run record 029). The end is the register's scan input, a
hop from ``park_q[84]``, not a control-port end as first written (run
record 031). The surviving control
mutants are 101, 102 and 108, as before.

Own checks
----------

Every own check ran inside the run and passed::

    hold cells: bfn_tile 992, at most 1100: pass
    hold cells: hoya_bfn 9210, at most 9310: pass
    hold cells: block 17146 (8 x 992 + 9210), at most 18110: pass
    POWER PASS
    IR PASS
    FLAT PASS
    VIEWS PASS
    HANDOFF SDC PASS

==========================================  ====================  ====================
Figure                                      Run record 028        This run
==========================================  ====================  ====================
Top hold cells (area, um2)                  9,763 (799.3)         9,210 (763.5)
Block hold cells (8 x 992 and the top)      17,699                17,146
Full-load standard-cell power (mW, TT)      231.12                230.95
Idle and quarter-load ratios                2.0%, 38.2%           2.0%, 38.2%
Block drop at 1.25x full load, VDD / VSS    2.098% / 2.172%       2.100% / 2.172%
SLVT share, top / block                     10.4% / 13.8%         8.5% / 13.5%
Flat setup from ports at SS (ps)            +18.6                 +18.8
Flat hold at FF from ports (ps)             +6.4                  +7.1
Flat hold at FF inside tiles (ps)           +6.8                  +6.8
Flat hold at FF into tiles (ps)             +11.7                 +11.2
Flat hold at FF out of tiles (ps)           +12.9                 +13.1
Flat hold at FF to ports (ps)               +12.2                 +12.5
Flat hold at FF inside the top (ps)         +10.1                 +10.1
Views, worst optimistic, tile / block (ps)  2.96 / 1.31           2.96 / 1.32
==========================================  ====================  ====================

Scan shifted through all 37 chains (tile 1,642 to 1,654, block 1,880 to
1,881), the four-state reset left no control output unknown in the RTL
and both netlists with the capture read back, 99.93% of the block's flops
sit behind clock gates, and both abstracts keep release 1.3's pins, pin
order and outlines. Flat hold from the ports (+7.1 ps against +7.5 ps)
and the top's sign-off hold (+8.857 ps against +8.968 ps) stay in
``signoff/pending`` with the tile outputs in the flow's timer.

DRC windows of the top
----------------------

The release run's own sample and 30 seeded draws on the same layout
(``--only drc --seed 601`` to ``630``, two at a time, each with its own
``--out``) found no marker outside the rules that stock blocks break.
Draws 601 to 606 ran at ``-j 2`` (about 70 minutes each), 607 to 628 at
``-j 6`` (23 to 31 minutes) and 629 and 630 at ``-j 7`` (20 minutes), all on this run's layout (GDS
``872100b774d2``), which the release run of run record 031 built again to
the byte. Together
they checked 770 of the top's 950 windows of 9.8 x 9.6 um. The last column
counts the 352 windows outside the tiles (the south band, rows 0 and 1,
the west and east columns, 0, 1, 48 and 49, and the north band, rows 15
to 18):

===========  =======  ===========  =====  =============
Run          Windows  New windows  Union  Outside tiles
===========  =======  ===========  =====  =============
Release run  190      190          190    167
Seed 601     190      66           256    210
Seed 602     190      39           295    223
Seed 603     190      36           331    235
Seed 604     190      36           367    244
Seed 605     190      26           393    254
Seed 606     190      33           426    261
Seed 607     190      27           453    267
Seed 608     190      16           469    269
Seed 609     190      24           493    272
Seed 610     190      22           515    277
Seed 611     190      17           532    279
Seed 612     190      21           553    283
Seed 613     190      20           573    285
Seed 614     190      18           591    290
Seed 615     190      18           609    294
Seed 616     190      13           622    298
Seed 617     190      20           642    302
Seed 618     190      6            648    303
Seed 619     190      12           660    304
Seed 620     190      17           677    306
Seed 621     190      11           688    310
Seed 622     190      17           705    313
Seed 623     190      9            714    317
Seed 624     190      9            723    319
Seed 625     190      14           737    322
Seed 626     190      9            746    323
Seed 627     190      6            752    324
Seed 628     190      8            760    326
Seed 629     190      7            767    327
Seed 630     190      3            770    327
===========  =======  ===========  =====  =============

The draws came back to the south band and the columns far more often than
to the north band over the staging SRAMs, which came in at a few windows a
draw. 25 windows outside the tiles
have not been drawn, all in the north band, given as (column, row) from
the south-west corner::

    (0, 15), (13, 16), (18, 16), (30, 16), (42, 16), (48, 16),
    (1, 17), (17, 17), (24, 17), (29, 17), (30, 17), (32, 17), (34, 17),
    (35, 17), (46, 17), (7, 18), (12, 18), (16, 18), (18, 18), (22, 18),
    (23, 18), (34, 18), (35, 18), (40, 18), (41, 18)

Neither have 155 windows over the tiles, whose layout the seven draws of
run record 027 checked in full.
