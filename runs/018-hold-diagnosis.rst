018: where the top's hold cells come from
=========================================

Release 1.1 (run record 017) places 19,710 hold cells in the top, 1,431.5
um2 of its 50,525 own cells. Before the clock plan was changed, the routed
top of release 1.1 was measured with three new commands at commit 57bd461's
layout:

* ``make hold-cells`` counts the hold cells by source and load, and now
  also by the four classes of run record 008.
* ``make hold-room`` (``flow/checks/hold_room.tcl``) times the top's routed
  repair stage on extracted wires at SS, TT and FF. For each register group
  it gives the worst hold and setup of the paths that the group captures
  and launches, the setup of the group's clock-gate enables, and the
  group's clock against the mean of all registers. For each class it gives
  the worst and the middle hold path, with the delay of the hold cells on
  it, and writes both paths out with their clock paths.
* ``make hold-cell-table`` lists delay, area and leakage of the library's
  delay cells.

Hold cells by class
-------------------

=================================  ======  ==========
Class                              Cells   Area (um2)
=================================  ======  ==========
Behind the data and control ports  11,558  880.7
Tile outputs to top registers      4,385   296.5
Tile outputs to SRAM inputs        1,985   147.3
Elsewhere                          1,782   106.9
All                                19,710  1,431.5
=================================  ======  ==========

Paths at FF
-----------

"Needs" is the delay of the path's hold cells less its slack: what the bit
needs for zero slack, before the repair's 10 ps margin.

==========================  =====  ===========  ========  ============  ========
Class                       Ends   Worst slack  Needs     Middle slack  Needs
==========================  =====  ===========  ========  ============  ========
West data ports             1,280  +21.4        42.6 (3)  +33.0         42.0 (4)
Control ports               3,504  +10.7        20.8 (1)  +33.2         20.5 (2)
Tile outputs to registers   1,288  +15.0        none      +58.1         6.2 (4)
Tile outputs to SRAMs       512    +14.3        27.8 (3)  +52.9         20.9 (5)
SRAM read data into tiles   512    +171.4       none      +182.7        none
Top registers into tiles    4,672  +28.6        none      +73.1         none
Top registers to registers  5,142  +12.1        none      +153.0        none
==========================  =====  ===========  ========  ============  ========

The numbers in brackets count the hold cells on the path. Lines of the worst
west data path::

    205.2 ^ u_stage_ctrl.g_tile[5].stage2_read_q[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0  205.2 v input external delay
     16.8  222.7 v input3754/Y (HB1xp67_ASAP7_75t_R)
     32.7  255.4 v hold27006/Y (HB3xp67_ASAP7_75t_R)
     14.5  269.9 v hold27007/Y (HB1xp67_ASAP7_75t_R)
    234.5 ^ u_edge_in.g_word[65].data_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.0  242.5   clock uncertainty
      0.0  242.5   clock reconvergence pessimism
      6.0  248.5   library hold time
     21.4   slack (MET)

The port's minimum delay of 0 ps counts from the reference register that the
constraints name, whose clock arrives at 205.2 ps under the early derate.
The capturing register's clock arrives at 234.5 ps under the late derate.
The two clock paths share only the clock port, so no reconvergence credit
comes back. Of the 29.3 ps between them, about 22 ps are the 5% derates on
two clock paths of about 220 ps, and 7 ps are the capturing register's place
in the tree. With the 8 ps uncertainty and 6 ps library hold, each west bit
needs about 43 ps, and 53 ps with the tree stage's 10 ps margin. A control
bit needs about 21 ps, since its path passes the update logic. The tile's
outputs reach the east registers through the tile's own clock-to-output of
166.5 ps after the trunk's 78.6 ps, and need 6 ps at the middle end. The
SRAM's write data need up to 28 ps, because the SRAM asks 50 ps of hold
under a 10% derate while its clock led the registers by only 12 ps at FF.

Most ends kept far more slack than they needed: the middle end of the tile
outputs kept 58.1 ps with 64.3 ps of cells, where it needed 6.2 ps. The
layout logs show why. The tree stage's setup repair added 1,489 hold cells
and its hold repair 14,695 at 6,460 ends, padding every end near the margin
as well as those that missed. The routing stage then found 8 ends under its
margin and added 1,699 cells, and each repair added cells in front of those
that the one before had left.

Room of each group
------------------

Hold is at FF, setup at SS, in ps. "Gate setup" is the worst setup of the
group's clock-gate enables. The clock columns give the group's mean arrival
against the mean of all registers, and the port registers' widest distance
from that mean at SS, TT and FF.

==========  =====  ==========  ===========  ===========  ============  ==========  ===========  ==================
Group       Flops  Capt. hold  Launch hold  Capt. setup  Launch setup  Gate setup  Offset (FF)  Port skew SS/TT/FF
==========  =====  ==========  ===========  ===========  ============  ==========  ===========  ==================
edge_in     1,280  +21.4       +28.6        +138.1       +121.3        +36.3       -1.4         7.8 / 5.8 / 7.3
ctrl_bus    3,504  +10.7       +32.6        +20.4        +96.1         +22.1       -1.5         8.2 / 7.1 / 6.9
stage_ctrl  1,216  +12.1       +12.1        +155.1       +90.5         +172.7      +7.1         none
edge_out    1,280  +15.0       +23.2        +203.1       +124.6        +74.5       -1.3         6.7 / 7.3 / 8.0
memories    8      +14.3       +171.4       +338.8       +460.9        none        -12.2        none
==========  =====  ==========  ===========  ===========  ============  ==========  ===========  ==================

The west registers launch into tile 0 with 28.6 ps of hold, so they can move
(28.6 - 10) / 0.95 = 19.6 ps ahead at FF. Their gates' enables keep 36.3
ps of setup at SS, which bounds the move to about 25 ps at SS. The control
bus launches into every tile's ``ctrl_i`` with 32.6 ps, which allows 23.8
ps, but the park gates' enables, an OR of 256 park bits from the ports,
keep only 22.1 ps of setup at SS, so the park registers stay. The cross
and staging-request registers have no such enable. The worst capture setup
of the control bus, 20.4 ps, is a park register whose path holds three hold
cells worth 170 ps at SS. The SRAM's read data keep 171.4 ps of hold into
the tiles' staging registers, so the SRAM clock can lead by far more than
the 12 ps it has. No group comes near the 44.4 ps skew bar.

Hold cells of the library
-------------------------

From ``make hold-cell-table``, at 15 ps input slew into the next such cell
and 0.5 fF of wire:

=======================  ==========  ==========  ======  ======  ======
Cell                     Area (um2)  Leak (nW)   FF ps   TT ps   SS ps
=======================  ==========  ==========  ======  ======  ======
HB1xp67_ASAP7_75t_R      0.0583      0.051       16.9    22.6    31.8
HB2xp67_ASAP7_75t_R      0.0729      0.042       26.0    35.0    50.7
HB3xp67_ASAP7_75t_R      0.0875      0.040       35.7    48.5    71.7
HB4xp67_ASAP7_75t_R      0.1021      0.040       46.4    63.5    94.8
HB4xp67_ASAP7_75t_L      0.1021      0.362       38.5    50.0    71.1
BUFx2_ASAP7_75t_R        0.0729      0.136       15.6    20.4    28.1
=======================  ==========  ==========  ======  ======  ======

The RVT delay cells give the most delay for their area (290 to 455 ps/um2
at FF against 241 to 378 for LVT) and nearly nothing in leakage. HB4 gives
a west bit's whole 43 ps in one cell, where release 1.1 took three. The
repair's list becomes HB2, HB3 and HB4 in RVT: HB1 gives less delay per
area and per leakage than HB2, and its finer step is not needed where one
cell covers a bit.

The tile's hold cells
---------------------

The same script on the routed tile counts 2,197 hold cells (177.5 um2), all
plain buffers of the tile's repair:

===================================  =====
Source and load                      Cells
===================================  =====
West data ports to registers         1,229
West data ports via logic            130
Registers to registers               253
Registers to logic                   220
Registers via logic to output ports  178
Staging and other ports              152
Reset, control and scan ports        35
===================================  =====

Nearly one buffer stands on each of the 1,280 west inputs. The tile's
constraints give every input a minimum delay of 20 ps against the mean of
the tile's own registers, while its west registers sit about 135 ps deep in
its tree at FF, so the derates, the uncertainty and the flop's hold take
about 28 ps, and each bit needs some 8 ps more. Cutting them would take
either a larger minimum delay, which every sender (the neighbour tile's
east registers and the top's west registers) would have to guarantee and
flat timing confirm, or the tile's west registers clocked ahead of its
others as the top's are now, bounded by the hold of the west registers'
paths into the park and east registers. Both change the tile, which stays
as it is in this release.

What was not done
-----------------

The paths were read on the flow's own timing of the routed repair stage,
which times the tiles through their views. The flat check was not run for
this record. The middle path of each class stands for the class; the
distribution of needs over all ends was not tabulated.
