019: recovering the top's hold cells through its clock plan
============================================================

Run record 018 found three causes behind the top's 19,710 hold cells: the
0 ps minimum delay of the ports against clock paths of about 220 ps that
share nothing with the ports' reference, tile outputs captured on a tree
that shares nothing with the tile's trunk, and repairs that padded ends
which already met their margin. Three attempts followed, each a whole
rebuild of the top from its placement, judged by ``make hold-cells`` on
the routed top and then by flat timing and sign-off's timing. The tile and
the RTL did not change.

Attempts
--------

All figures are of the routed top in the flow's own timing, with hold cells
counted by ``make hold-cells``. "Ports" are the cells behind the west data
and control ports, "tile to reg." those from tile outputs to the top's
registers, "tile to SRAM" those to the SRAMs' inputs.

==================================  ======  ==========  ======  ============  ============  =========  ========  =========
Layout                              Cells   Area (um2)  Ports   Tile to reg.  Tile to SRAM  Elsewhere  SS setup  FF hold
==================================  ======  ==========  ======  ============  ============  =========  ========  =========
Release 1.1 (run record 017)        19,710  1,431.5     11,558  4,385         1,985         1,782      +20.4     +8.3
1: repair pads only misses          9,677   795.2       6,117   1,491         1,174         895        +18.6     +10.1
2: attempt 1 and the clock plan     8,739   711.2       6,846   460           1             1,432      +16.5     +10.0
3: attempt 2, one hold repair       7,765   658.2       6,058   398           0             1,309      +15.9     +10.1
Released (attempt 3, corrected)     9,254   757.5       7,079   889           3             1,283      +25.2     +10.1
==================================  ======  ==========  ======  ============  ============  =========  ========  =========

Attempt 1 changed only the repair. The hold repair now pads only the ends
that miss its margin (the tools folder gives the option), and the routed
repair's margin rose from 5 to 10 ps to cover the gap to sign-off. The
count halved, most of all between the tile outputs and the top's
registers, whose middle end had kept 58 ps of slack with 64 ps of cells.

Attempt 2 changed the clock plan, as the specification's section Clock plan
now describes. The west registers, the control bus's cross registers and
its staging-request registers moved onto branch buffers fed one tree level
up, 11 to 16 ps ahead of the others at FF. The east registers were fed from
tile 7's trunk net through a chain as long as the tile's latency, so that
launch and capture share the trunk: their tile outputs then needed 460
cells. Each SRAM's clock gates were fed from its own tile's trunk net, and
the SRAMs led the registers by 60 ps at FF and 88 ps at SS, which took the
class from 1,174 cells to one. The cross and staging registers gained less
than their offsets, because the port budgets count from the mean of all
the top's registers, and moving 2,500 registers ahead moves that mean
about 6 ps ahead too: the park registers, which stay, lost that much.

Attempt 3 made hold one repair, at routing, instead of one in the tree
stage and another at routing that each added cells to the same paths, and
gave it the three larger RVT delay cells of run record 018's table, within
the setup margin.

Tried and set aside
-------------------

* SRAM gates tapping the register tree nearest their targets, with a
  buffer at the tap: the taps early enough lie far from the north band, and
  the best lead was 15 ps at FF. Taps high in the tree without such a
  buffer slowed the registers under them, so that the registers spread over
  108 ps and a cross register stood 48.6 ps from the mean at SS, over the
  44.4 ps bar.
* Port budgets counted in the flow from the block's mean with the tiles'
  registers weighted: sign-off times the top with the tiles' views and
  takes the top's own registers, so the flow keeps to that.
* The early groups placed last in every scan chain: it moved the hold cells
  around and the count rose by about 1,400.
* LVT or SLVT delay cells, whose delay grows less from FF to SS: with only
  these freed, the repair took RVT buffers instead, 15,447 of them. SLVT
  cells would also break the 25% bar of the top.

Corrections for flat timing and sign-off
----------------------------------------

Attempt 3 met the count, but ``make check-flat`` found classes under their
floors, which are the lower of release 1.1's figure and +10 ps. Each
correction below was a whole rebuild of the top with the flat check after
it.

===================================================  ======  ==============  ==============  ============  ============
Change                                               Cells   SS setup from   FF hold from    FF hold to    Other FF
                                                             ports           ports           ports         classes
===================================================  ======  ==============  ==============  ============  ============
Attempt 3                                            7,765   +0.7            +10.8           +9.6          met
Tiles balanced to the mean of all top registers      8,015   +6.8            +5.9            +11.9         met
Staging-request registers back on the tree           8,256   +11.1           +3.0            +7.7          met
Routed repair's hold margin 14 ps                    10,727  +8.6            +8.2            +9.2          met
Margin 12 ps, chains end on registers on the tree    9,104   +7.9            +4.6            +21.9         met
Margin 10 ps, hold repaired again at FF's reference  9,571   +2.6            +6.5            +15.0         met
Hold repair keeps 10 ps more setup in hand           9,252   +14.5           +7.3            +18.0         met
===================================================  ======  ==============  ==============  ============  ============

The trunk had been balanced to the registers outside the groups, about
6 ps behind the mean of all the top's registers. Flat timing counts the port
budgets from the mean of all the block's registers, which the tiles'
registers dominate, so the tiles late against the top moved that reference
late at SS, and the ports' setup fell with it. The balance went back to the
mean of all the top's registers.

The staging-request registers take their inputs through request logic from
the ports, and running 14 ps ahead they were left with +6.8 ps of setup at
SS and +5.9 ps of hold at FF in flat timing, so they went back on the tree.

A chain that ended on a cross register drove its scan output 18 ps early,
which took the output's hold. The stitching now moves the last register on
the tree to the end of each chain that would end on an early one.

Sign-off and flat timing time one corner at a time, and each takes as the
port budgets' reference the register nearest that corner's mean. The flow
times SS and FF in one session, where one register serves both, and at FF
its clock came up to 7 ps behind theirs. The routed repair now repairs hold
once more against the register nearest the earlier of the two means at FF,
named to the constraints by the flow alone. That took the ports' hold cells
up and, since a control port's cells sit behind the update logic and delay
the update's path as well, the ports' setup at SS down to +2.6 ps. Hold
repair now keeps 10 ps more setup in hand than the setup repairs.

Sign-off's own timing of that layout gave +21.9 ps of setup at SS and +7.4
ps of hold at FF, one end under the 7.9 ps floor: the scan hop from tile 0's
scan output into the first register of its chain in the top, where sign-off
read the capturing clock 4.5 ps later than the flow. The routed repair now
gives each scan hop from a tile into the top with less than 5 ps over the
hold margin at FF a delay cell.

The released layout
-------------------

The released layout is the last row of the corrections, commit 3369ba4.
Commit f7ce3f0 then connected the fillers' supply pins, which that commit
had left open, with the same GDS, and run record 020 rebuilt it. It places 9,254 hold cells
(757.5 um2) against 19,710 (1,431.5 um2), within the target of 9,855, and
41,039 own cells against 50,525. ``make check-power`` on it measured
235.06 mW of standard-cell power at full load at TT, against 237.16 mW,
with idle at 1.5% and quarter load at 37.7% of it (37.3% before), as the
review expected. The groups' offsets and the port registers' distance from
the mean at SS, TT and FF are in the specification's section Clock plan.

========================================  ==================  ==================
Figure                                    Release 1.1         Release 1.2
========================================  ==================  ==================
Top hold cells                            19,710              9,254
Their area (um2)                          1,431.5             757.5
Top own cells, placed                     50,525              41,039
Sign-off setup at SS, top (ps)            +22.9               +21.9
Sign-off hold at FF, top (ps)             +7.9                +9.0
Flat setup from ports at SS (ps)          +6.6                +14.9
Flat hold from ports at FF (ps)           +6.3                +7.1
Flat hold inside tiles at FF (ps)         +5.4                +5.4
Flat hold into tiles at FF (ps)           +24.5               +19.5
Flat hold out of tiles at FF (ps)         +14.1               +10.2
Flat hold to ports at FF (ps)             +12.9               +21.7
Flat hold inside the top at FF (ps)       +8.3                +10.1
Port-register skew, SS / TT / FF (ps)     8.2 / 7.3 / 8.0     33.5 / 24.5 / 19.7
========================================  ==================  ==================

The sign-off figures are those of the partial sign-off runs that recorded
them (run record 020 repeats them in the whole run), the flat ones are
``make check-flat``'s, and the skew is the final stage's clock report. The
final stage's bar was seen to stop the flow on a bad input: with the bar
set to 20 ps in a copy of the stage, it stopped with "a port register lies
28.8 ps from the mean at SS, over the 20.0 ps bar".

What was not done
-----------------

The tile and the RTL are as they were. The park registers, 2,048 of the
control bus's, stay on the tree, and their ports keep about one delay cell
a bit. Each figure above comes from one rebuild; the flow repeats at a fixed
thread count, but a change anywhere before the tree moves the repair's
results by several hundred cells, which this record does not average out.
