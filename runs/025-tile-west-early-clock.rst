025: the tile's west registers clocked early, and its hold cells
================================================================

The routed tile of release 1.3 holds 2,197 hold cells, 177.5 um2 of its
4,304 um2. Most sit behind the west data ports: every input has a minimum
delay of 20 ps against the reference register, while the west registers
lie as deep in the tree as the rest, about 135 ps at FF. Derates, the 8 ps
uncertainty and the flop's hold take some 28 ps, and each bit needed about
8 ps more. The west registers are now clocked one buffer stage earlier
than the rest, their scan chains keep them together, and hold is padded
only where an end misses its margin.

Measurements before the change
------------------------------

``flow/checks/west_room.tcl`` times the routed tile at SS, TT and FF on
extracted wires and writes ``reports/west_room_eco.txt``. For each path
that a west register launches it takes the hold slack at FF and the
reconvergence credit that the earlier branch would take away, and gives
the largest S that keeps the path at the 5 ps hold margin. A path into
another group loses 0.95 S and that credit; one between west registers
loses the credit alone. The figures below are of release 1.3; shift mode
gives the same, since the timer times the scan inputs in both modes.

===================================  =========  ==========  ===========  =========
West registers launch into           Endpoints  Worst hold  Lost credit  S at most
===================================  =========  ==========  ===========  =========
Other registers' data inputs         2,625      +18.6       7.6          14.3
Other registers' scan inputs (hops)  104        +8.4        3.8          3.6
West registers' scan inputs          1,174      +8.3        6.5          no bound
Scan outputs and gate enables        291        +11.8       0.0          7.1
===================================  =========  ==========  ===========  =========

All figures are in ps.

Ends of the first row that S would bring below the margin:

=========  ==  ==  ==  ==  ==  ===
S (ps)     5   10  15  20  25  30
=========  ==  ==  ==  ==  ==  ===
Ends       0   0   1   11  60  183
=========  ==  ==  ==  ==  ==  ===

The script takes the common clock path as ending at the leaf buffer's
parent. The branch that was built leaves the tree one level higher, so
its lost credit is somewhat larger than these figures.

The captured west inputs have 153.0 ps of setup at SS (the reset, the
tightest), and paths from registers into the west registers 663.5 ps, so
setup bounds S nowhere. The scan hops bound it hardest, so the chains had
to change first.

Port registers from the mean of all registers, in ps, in the flow's timer
before and after (sign-off's bar is 44.4 ps at every corner):

======  ===========  ============  ==============  ==========  ==============  ==============
Corner  Mean before  West before   Others before   Mean after  West after      Others after
======  ===========  ============  ==============  ==========  ==============  ==============
SS      216.4        -8.0 to +7.8  -11.1 to +11.6  224.9       -40.7 to -13.5  -34.7 to +21.7
TT      164.4        -5.4 to +7.5  -8.9 to +11.1   173.1       -30.2 to -8.6   -25.3 to +17.5
FF      136.4        -6.3 to +8.0  -8.8 to +11.6   145.5       -25.8 to -6.1   -20.1 to +15.3
======  ===========  ============  ==============  ==========  ==============  ==============

The others' low end after is a group of ``u_lane_select`` registers at
-34.7 ps at SS, which was not looked into.

Changes
-------

* ``flow/bfn_tile/cts.tcl``: after the tree is built, the west gates below
  each grandparent of their leaf buffers get a branch of their own, fed
  from the grandparent's input net: one BUFx16f and BUFx12 leaf buffers of
  up to 16 gates each. They skip one stage, 13.0 ps at FF and 22.0 ps at
  SS on the gates' clock pins with placement wires. Other gates stay on
  their leaves, and leaf and parent buffers left without loads are
  removed (21 buffers added and 13 removed in this layout).
* ``flow/bfn_tile/stitch.tcl``: a strip that holds west groups runs north
  through them alone and back south through its other groups, so each of
  the three chains that hold west registers leaves them once. Hops from a
  west register into another group fell from 104 to 3.
* ``flow/bfn_tile/setup.tcl``, ``cts.tcl``, ``route.tcl``, ``eco.tcl``: hold
  repair pads only the ends that miss the margin (the tools folder's
  option, as at the top), keeps the setup margin of its stage, and the
  routed repair aims 2 ps past the margin.
* ``constraints/bfn_tile_*.sdc``: the named reference register and its
  offsets of run record 024.

On the routed layout the west registers lie 21.6 ps ahead of the east
registers on average at FF and 31.4 ps at SS (west -18.0 ps and east +3.6
ps from the mean at FF), more than the 14.3 ps bound. The bound counts
ends at their hold margin, and the ends that S took below it got buffers:
the class from registers to registers still fell from 253 to 116.

Hold cells by class
-------------------

Counted by ``scripts/hold_cells.py`` on the routed netlist.

============================================  ============  =========
Class                                         Release 1.3   This run
============================================  ============  =========
West data ports to registers                  1,229         34
West data ports via logic                     130           0
Registers to registers                        253           118
Registers to logic                            220           66
Registers via logic to output ports           178           333
Staging and other ports                       152           172
Reset, control and scan ports                 35            269
All                                           2,197         992
Area (um2)                                    177.5         77.0
============================================  ============  =========

The west ports keep 34 cells. The outputs and the control ports took
more: the outputs' hold in the flow's timer sits in a window of about 20
ps (run record 024), and the control ports feed park registers that lie 4
to 8 ps after the mean once the west registers pull it ahead.

Results
-------

============================  ===========  ===============
Figure                        Release 1.3  This run
============================  ===========  ===============
Flow, setup at SS (ps)        -0.4         -12.5 (outputs)
Flow, hold at FF (ps)         +0.5         +0.4
Sign-off, setup (ps)          +14.6        +18.2
Sign-off, hold (ps)           +5.3         +5.8
Sign-off, worst output (ps)   +14.6        +18.2
Cell area (um2)               4,347.2      4,302.8
============================  ===========  ===============

Sign-off ran ``--only slack,clocks,sdc`` on this layout, and all three
passed. Every port register lies within its bar: 40.0 ps from the mean at
SS, 30.4 ps at TT and 25.9 ps at FF, each a west register. The clock slew
at TT is 27.5 ps, against 60.

One hold end at FF lay under the +5.3 ps floor of release 1.3 on the first
layouts: the scan hop from ``u_east.g_word[75].data_q[3]`` to
``u_east.g_word[70].data_q[3]``, at +2.9 ps in sign-off and +3.2 ps in the
flow's timer. Its capture leaf drives 21 gates, and the routed repair,
which pads only ends that miss the margin, left it. Aiming 4 ps past the
margin gave 1,166 hold cells and -19.4 ps on the outputs in the flow's
timer, and aiming 2 ps past it at global routing as well left the hop at
+2.7 ps, so both were set aside. The routed stage now puts a delay cell on
each scan input whose hop lies under the margin and 2 ps at FF in the
shift mode, where the hop has the whole shift period for setup. In the
layout of run record 027 that took two cells::

    eco: 2 scan hops under 7.0 ps at FF
    eco: delay cell on the scan hop into u_east.g_word[33].data_q[0]$_DFF_P_, 6.2 ps at FF
    eco: delay cell on the scan hop into u_east.g_word[70].data_q[3]$_DFF_P_, 3.2 ps at FF

and sign-off's worst hold became +5.8 ps, a west register into its park
chain, with 992 hold cells in the tile.

Tried and set aside
-------------------

* West leaf buffers hung straight on their grandparent's net: the nets
  that took them slowed by up to 17 ps, and with them the other registers
  below, so the west gates gained 5 to 11 ps at FF and the east registers
  spread over 38 ps at SS.
* A 20 ps skew bound for the tree: the tree grew 30 ps deeper, and the
  west registers stood 47 ps from the mean at SS.
* The library's delay cells for hold: one cell a bit, but their delay at
  SS is 2.4 times that at FF, and on the outputs they cost up to 64 ps of
  setup at SS for 23 ps of hold at FF.
* Moving the reference register's gate to the leaf nearest the east
  registers' mean: within its own branch no leaf came nearer than 1 to 2
  ps, and leaves of other branches gave up common clock path.

Open
----

* 33 outputs miss setup in the flow's timer (run record 024).
* The west registers lie 40.0 ps from the mean at SS, near the 44.4 ps
  bar.
* Registers via logic to output ports took 333 cells, up from 178.
