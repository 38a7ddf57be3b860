026: the respin's top, with the capture in its RTL
==================================================

Release 2.0 synthesizes the first-error capture with the rest of the top,
so the normal flow places it. Five top layouts were built in this record,
all with ``make final LEVEL=hoya_bfn THREADS=8`` or 4 and 6 threads where
the table says so. The first four take release 1.3's tile, the last the
tile of run records 024 and 025.

South band and outline
----------------------

The floorplan sizes the south band from the synthesized cell area at the
band density of 0.33. The capture raised the band's area from 1,579.1 to
1,608.7 um2, so the band grew from 12.672 to 12.864 um and the block from
183.330 to 183.600 um. ``flow/hoya_bfn/setup.tcl`` now holds the band at
12.672 um (``held_south_height``), and the floorplan prints both heights::

    floorplan: south band held at 12.672 um, 12.864 um at the band density
    floorplan: die 490.752 x 183.330 um, tile 55.404 x 135.270 um, pitch 57.456 um, channel 2.052 um

``make check-pins`` compares the block's and the tile's abstracts with
release 1.3's, pin by pin.

Delay lines
-----------

Placed freely, all 56 line registers came to rest beside the flags in the
south-west corner, between x = 3.5 and 13.6 um, because every one of them
feeds the line gate's enable. The plan puts each tile's line under its
tile. An inclusive fence for each line in the band (west of the staging
fence under each tile) broke global placement of the whole band: the clock
stage's global route stopped with GRT-0116, with 42% of the die over its
capacity and up to 818% near (470.8, 12.5) um, at both die heights. The
layout with the band held and no fences routed, so the fences were the
cause.

``flow/hoya_bfn/place.tcl`` therefore lays each line in the band's middle
row before global placement and holds it there: line k starts under tile
k's ``err_o`` pin and walks west in equal steps to the tile's west edge,
so tile 0's 14 registers stand about 1.9 um apart and tile 6's two about
13 um apart. The clock tree copies the line gate (10 copies), so no gated
net runs the length of the band.

Layouts
-------

Slack from the routed stage's report, ps. Port skew is the largest
distance of a port register from the mean at SS, against the 44.4 ps bar.

===============================  ==============  ==================  =====  =====  ==========  ==========
Layout                           Die height, um  Lines               Setup  Hold   Port skew   Hold cells
===============================  ==============  ==================  =====  =====  ==========  ==========
Free band, 8 threads             183.600         beside the flags    +25.3  +10.0  38.8        9,141
Band held, 4 threads             183.330         beside the flags    +15.6  +10.1  40.6        11,669
Band held, lines walk, 8         183.330         under their tiles   +14.5  +10.1  44.5        10,766
Same, with spares                183.330         under their tiles   +32.1  +9.8   43.1        not counted
Release 2.0 tile and spares      183.330         under their tiles   +21.1  +10.0  31.4        10,531
===============================  ==============  ==================  =====  =====  ==========  ==========

The third layout stopped in its final stage, where ``final.tcl`` refuses a
port register 44.5 ps from the mean. The last is the layout of the commit
that the sign-off run of run record 027 rebuilt.

Group offsets
-------------

The final stage's clock report of the release 2.0 layout gives each group
clocked apart against the mean of the top's registers, in ps. The tiles'
row reads their registers through the view's latency, which the last
section below corrects.

=================================  =====  =====  =====
Group                              SS     TT     FF
=================================  =====  =====  =====
``u_edge_in`` (1,288 registers)    -20.4  -18.0  -17.2
Cross gates of ``u_ctrl_bus``      -21.9  -17.0  -14.4
``u_edge_out`` (1,288 registers)   +8.7   -0.1   -5.7
Tiles' registers, by the view      -1.1   -3.3   -5.4
Tiles' registers, flat timing      +9.4          +0.2
Largest port-register distance     31.4   26.2   24.3
=================================  =====  =====  =====

Hold cells of the top
---------------------

The top's hold cells moved by 2,500 between layouts that differ only in
the band's height and the lines' places. Most of the change sits behind
the control ports, whose bits reach the cross registers of ``u_ctrl_bus``
through an AND gate and the gates' enables through OR trees:

================================================  ==========  ===============
Class (``make hold-cells``)                       Free band   Release 2.0
================================================  ==========  ===============
Control ports to top logic                        2,021       3,163
Control ports via logic to top registers          2,318       2,844
West data ports to top registers                  1,858       1,421
Tile outputs to top registers                     791         1,061
Top registers to top registers                    906         760
Top registers via logic to tile inputs            72          307
Others                                            1,175       975
All                                               9,141       10,531
================================================  ==========  ===============

The groups clocked ahead came out nearer their goals in the release 2.0
layout (``u_edge_in`` -17.2 ps and the cross gates -14.4 ps from the mean
at FF, against -2.3 and -9.7 in the free band's), which took 437 cells
off the west data ports, while the control ports' classes rose by 1,668.
The cause was not found in this record. The top's 10,531 cells miss the
target of 9,310, and the block's 18,467 (8 x 992 + 10,531) miss 18,110;
both stand in ``signoff/pending``.

Spare cells
-----------

``flow/lib/spares.tcl`` fixes groups of 15 cells after global placement:
two scan flops, a low and a high tie cell, two inverters, two buffers, two
NAND2, two NOR2, an AOI22, an OAI22 and an AO22, which stands in for the
2:1 mux with an inverter on its select, since the library has no mux. In
the release 2.0 layouts:

=====  ======  =====  ==========  =========================  ==========================
Level  Groups  Cells  Area, um2   Share of the cell area     Utilization without them
=====  ======  =====  ==========  =========================  ==========================
Tile   21      315    38.3        0.91%                      52.21% at the floorplan
Top    24      360    43.7        0.77%                      24.98% of the rows
=====  ======  =====  ==========  =========================  ==========================

The top's groups stand 32 um apart, since 40 um gave 0.73% of its cell
area. A tile spare flop hangs on a park gate's leaf, because on the east
and lane gates sign-off's equivalence left a spare flop of each group
undecided (``6 of 6575 registers' next states are undecided:
spare_g11_flop0, ...``). The top's spare flops take the nearest leaf gate
but the columns' data gates, for the same reason. Sign-off's structure
check reports no constant output and no unread input for them, so the
configurations list none: an ``[[allow]]`` entry for ``spare_g*`` failed
with ``1 [[allow]] names that match no finding``.

Checks on the release 2.0 layouts
---------------------------------

``make checks`` passed: every chain shifts (tile 1,642 to 1,654 flops,
block 1,880 and 1,881), no control output is unknown after reset, the
gating check holds every spare flop on a leaf gate, SLVT is 14.5% of the
tile's cells and 10.4% of the top's, and utilization passed.
``make check-floorplan-final`` passed 16 and 55 items, and the tile's
feed points equal the committed ones.

The tile's view and the balance
-------------------------------

Flat timing of the release 2.0 layouts (``make check-flat``) gave setup
from the block's ports at SS of +8.2 ps, against +15.4 ps in release 1.3
and the floor of +10 ps, on ``ctrl_i[2795]`` into a park gate's enable
under tile 7. The tiles' registers came out 9.4 ps after the top's at SS
(0.2 ps at FF), while the top's balance, which reads the tile's latency
from its timing view, had them 1.1 ps ahead. The view's clock tree paths
give the earliest and the latest register, and the balance took their
midpoint. With the west registers ahead, the tile's mean lies after that
midpoint by 9.5 ps at SS, 6.4 ps at TT and 5.2 ps at FF, as the views
stage now measures and writes beside each view (``bfn_tile_CORNER.offset``),
and the balance adds it.

A layout with that correction, built after the sign-off run of run record
027 from the same tile, read the tiles at +8.1 ps at SS and -0.2 ps at FF.
That is within the balance's room, so it moved nothing, but the tree's
trunk now aims from the corrected figure:

=====================================  ================  ================
Figure                                 Release 2.0 run   With the offset
=====================================  ================  ================
Flat setup from ports at SS (ps)       +8.2              +18.6
Flat hold at FF from ports (ps)        +9.8              +6.4
Flat hold at FF to ports (ps)          +20.4             +12.2
Flat hold at FF inside the top (ps)    +10.0             +10.1
Flat hold at FF into tiles (ps)        +12.2             +11.7
Flat hold at FF out of tiles (ps)      +12.1             +12.9
Flat hold at FF inside tiles (ps)      +6.8              +6.8
Top hold cells                         10,531            9,763
Block hold cells                       18,467            17,699
Port-register skew at SS (ps)          31.4              31.3
=====================================  ================  ================

Hold from the ports then falls under release 1.3's +7.5 ps
(``ctrl_i[1750]`` into a park register of ``u_ctrl_bus``), and the top's
hold cells still miss 9,310. Like the hold cells, the ports' setup and
hold move by several ps between layouts that differ this little. The
correction is kept, because it measures what the balance needs, and the
next sign-off run is on it.
