008: tiles balanced against the top's registers on extracted wires
===================================================================

Flat timing of the whole block read -2.8 ps of hold at FF on ``ctrl_i`` into
``u_ctrl_bus`` (run record 006), while the top alone kept +7.8 ps. Flat
timing counts the port budgets from the mean clock arrival over all the
block's registers, 52,392 of whose 59,762 sit inside the tiles, and the
tiles' registers were clocked ahead of the top's own. That mean is the
reference that chip integration sees, so the miss was real. This record
covers the fix at the clock balance, the flat check by class of path, and
the hold cells of the top counted again by source and load.

Cause
-----

The tree stage balances the tiles' clock pins against the top's registers,
with the latency inside the tile taken from the tile's timing view of each
corner. It did this on wires estimated from global routes. On the routed and
extracted top of commit 8f6038b the tiles came out 9.0 ps (SS) and 12.9 ps
(FF) ahead of the registers, where the tree stage had them 2.3 ps behind and
5.3 ps ahead:

=========================================  ======  ======  ======  ======
Arrival (ps), top of commit 8f6038b        Tree            Routed
-----------------------------------------  --------------  --------------
                                           SS      FF      SS      FF
=========================================  ======  ======  ======  ======
Top registers, mean                        370.2   246.8   350.9   231.3
Tile clock pins, mean                      160.8   106.5   130.8   83.7
Tiles' registers less top registers        +2.3    -5.3    -9.0    -12.9
=========================================  ======  ======  ======  ======

The estimate puts the trunk to the tiles 30 ps (SS) and 23 ps (FF) later than
extraction does, against 19 and 15 ps for the register tree, because the
trunk is long wire and the register tree mostly cells.

The balance was also struck on the mean of both corners. The tile's own
latency grows by 57% from FF to SS (134.6 to 211.1 ps), the top's tree by
52%, so a tile that is balanced at FF is about 10 ps behind at SS, and no
delay in the trunk, which scales like the cells, can zero both. Tiles ahead
at FF cost the block's input ports hold in flat timing, and tiles behind at
SS cost them setup, both by 0.88 times the offset.

Fix
---

``flow/hoya_bfn/cts.tcl`` now aims the trunk at FF, 7.6 ps later than the
balance, which is what the estimate missed by, less 4 ps, so that the routed
tiles lie a few ps ahead at FF and a few ps behind at SS. The routed repair
(``flow/hoya_bfn/eco.tcl``) measures the offset again on extracted wires at
both corners and gives it as a share of the ports' room: 9 ps of hold at FF
and 15 ps of setup at SS. Where the larger share is over 0.6, it puts a
buffer ahead of the trunk's root (tiles ahead) or of the register tree's
root (tiles behind), tries each drive from ``BUFx2`` to ``BUFx12`` and keeps
the one with the least share, routes the two changed nets again and fills
the rows. The setup margins of the three repairs rose by 10 ps (30, 20 and
15 ps), so that the top keeps setup for the tiles' lag at SS.

Own flat timing (``make check-flat``) now reports each class of path:
from the block's input ports, to its output ports, inside the top, into and
out of the tiles, and inside each tile, with the mean clock arrival of the
top's and the tiles' registers. Its extraction now loads the platform's
layer resistances, which it had guessed before. The top of commit 8f6038b
then reads +0.5 ps of hold at FF from the ports instead of -2.8 ps.

Trials
------

Each trial rebuilt the top from its floorplan against the tile of run
record 005 (THREADS=8), and then ran ``make check-flat`` on it. Slack is the
worst of the class in ps, in the functional mode. The first two trials were
timed on the older extraction, which guessed the layer resistances.

==========================  ==========  ==========  ==========  =========  ==========
Trial                       Tiles less  Tiles less  From ports  From       Inside
                            top, SS     top, FF     SS setup    ports FF   tiles FF
                                                                hold       hold
==========================  ==========  ==========  ==========  =========  ==========
8f6038b top                 -6.1        -12.2       +25.9       +0.5       +5.4
routed balance at FF only   +13.2       0.0         +4.0        +10.9      +5.1
tree aimed at FF            +10.3       -1.8        -1.1        +8.3       +5.1
setup margins +10 ps        +12.5       +0.7        +7.2        +12.4      +5.4
memory clock aimed 110 ps   +17.6       +1.1        -5.9        +14.2      +5.4
share of room (commit)      +11.4       -1.0        +6.6        +6.3       +5.4
==========================  ==========  ==========  ==========  =========  ==========

Offsets are in ps, slacks the worst of the class in ps. Balancing at FF
alone left the tiles 10 to 18 ps behind at SS, which took the ports' setup
at SS below zero in two of four builds, and the flat check failed both
(``FLAT FAIL: SS func setup from_ports -1.1 ps`` and ``-5.9 ps``). The final rule
weighs both corners. In the committed build the routed offset took 0.58 of
the room, so the routed repair added no buffer.

Flat timing of the committed build, worst slack by class in ps::

    corner  mode   check    all  from_ports  to_ports    top  into_tiles  out_of_tiles  tiles
    SS      func   setup    6.6         6.6     165.0  155.1        44.1         124.7   94.0
    FF      func   hold     5.4         6.3      12.9    8.3        24.5          14.1    5.4
    FLAT PASS

Shift mode reads the same hold, and setup above 5.5 ns. The worst hold
inside the tiles, +5.4 ps at FF, is the tile's own +5.3 ps of its sign-off:
the flat run took nothing from it.

Hold cells
----------

``scripts/hold_cells.py`` traces every hold cell of the routed top (a cell
named by the hold repair, or a delay cell ``HB*``) back through buffers to
its source and forward to its loads. A source behind logic is named by the
first kind of startpoint in its fan-in, ports first.

=================================  ======================  ========  ========
Source                             Load                    8f6038b   Commit
=================================  ======================  ========  ========
control ports (through logic)      top registers           3,637     4,041
tile outputs                       top registers           4,357     3,722
west data ports                    top registers           3,941     3,358
control ports                      top logic               3,471     2,876
tile outputs                       SRAM inputs             2,317     1,985
top registers                      top registers           807       793
control ports                      top registers           549       548
tile outputs (through logic)       top registers           696       507
other classes                                              2,029     1,880
All hold cells                                             21,804    19,710
Area (um2)                                                 1,605.2   1,431.5
=================================  ======================  ========  ========

The counts differ from run record 006 (20,234) because these include the
repair's delay cells that stand as port buffers and its buffers sized as
hold cells. Their share of full-load power is in the power guide.

The causes by class:

- Input ports (about 11,000). Every input has a minimum delay of 0 ps
  against the mean arrival, and its register's clock comes 218 to 231 ps
  after the clock port at FF, under a 5% late derate, with 8 ps of hold
  uncertainty and the flop's hold time. Each input therefore needs 25 to
  35 ps of delay at FF, two to three delay cells. This class is set by the
  constraints and the insertion, not by an imbalance.
- Tile outputs into the top's registers (about 4,200). The east registers of
  tile 7 and the tiles' error and staging outputs launch from the tile's
  tree, and the top captures from its own. The two share only the path to
  the trunk's split, so the 5% derates on about 220 ps of unshared clock
  path at FF take about 22 ps. The imbalance took about 13 ps more before
  the fix: this class fell by 15%.
- Tile outputs into the SRAMs (about 2,000). The SRAM's view asks 50 ps of
  hold at every corner, under its own 10% derate, and the SRAMs' clock pins
  lead the registers by 12 ps at FF. A trial that aimed the SRAM clocks
  110 ps ahead at SS moved them only 9 ps, because the gates' taps near the
  north band carry late arrivals, and the count did not fall.
- Register to register inside the top (about 800), on short hops between
  control-bus registers.

A larger reduction would need useful skew at the ports: the west and control
input registers clocked about 25 ps ahead of the mean at FF, within the 44 ps
that sign-off allows, which the ports' setup at SS does not have on
``ctrl_upd_i`` and ``stg_ctrl_i`` today, and an early branch of the tree to
each SRAM's gates. Neither is part of this change.

Static drop with the denser SRAM grid
-------------------------------------

The top of commit 8f6038b, with each SRAM's own grid at twice the strap
density, routed with no rule marker, as the top of commit 17000c3 did.
Signal wire fell from
336,082 um to 333,298 um, with 2,401 um less on M5 where the new straps
stand, and more on M3 and M4. Setup at SS in the routed repair read
+21.4 ps against +5.5 ps, which is within the spread between builds of
unchanged scripts, and hold at FF +8.0 ps against +8.5 ps. The drop of the
whole run on this layout is in the record of the sign-off run.

Failed or unchecked
-------------------

- The routed offsets come from the tile's timing view (flow) and from the
  flat run (check). They differ by up to 3 ps at SS.
- Global routing of the committed build left two gcell edges over capacity
  near (244.0, 17.1) um in the south band, which detailed routing cleared
  (0 markers).
- The trials timed with the older extraction (rows 2 and 3) are not
  comparable to the others by more than a few ps.
