022: the first-error capture as an ECO on the routed top
=========================================================

``make eco-layout`` rebuilt release 1.2's tile and top, held them to
release 1.2's digests, and built the first-error capture on the routed top
in four stages: the plan of run record 021, the new cells placed, stitched
and routed, the repair of the ECO's own nets, and the final layout with its
GDS. Each stage saves its database in ``build/hoya_bfn_eco/``. Seven
layouts were built, and the last is released; each was judged by partial
sign-off runs (``frozen``, ``slack``, ``electrical``, ``clocks``) and the
scan check, and each failure below changed the stages.
The released layout was built twice, once into an empty folder, with the
same DEF (SHA-256 effac729a78f) and GDS (ff15ddb2de8d).

What the stages do
------------------

The plan copies 159 gates of the patched netlist and takes 30 existing nets
of the routed top: the core reset and error clear as they arrive in the
south-west corner, each tile's ``err_o`` wire beside the sticky flags, the
ring's shift and update, the scan enable, and an ungated leaf of the
register tree (``clknet_leaf_40_core_clk``). The inverter that fed the
flags to the error synchronizers loses its loads and is removed. The route
stage takes out the 84,085 fill cells, locks every frozen cell, and places
the 241 new cells in free sites beside the sticky flags, and the ring's new
bit and synchronizer inside the ring's fence, at most 11.2 um from their
unit; no frozen cell moves. It then gives the new cells their own clock
leaf, scan enable buffer and gate copies, stitches the 78 core flops into
five chains and the ring flop into chain 32, and routes the 291 new and
changed nets with no marker.

Failures and fixes
------------------

==  ==========================================  ============================================  ==================================
#   Layout                                      Failure                                       Fix
==  ==========================================  ============================================  ==================================
1   one line gate over 56 flops, all core       frozen: ``_44584_`` moved by one site by the  frozen cells put back in their
    flops on chain 4                            repair; clocks: clock slew 72.5 ps at TT      places before new cells are
                                                (bar 60) at the 56 line flops; scan check:    placed; gates of more than 16
                                                chain 4 of 1,943 flops, over 1% of an even    registers split into copies; core
                                                split (1,887)                                 flops spread over five chains
2   as 1, fixed                                 flow hold -28.3 ps at FF on the scan hop      the repair frees ECO nets that
                                                from tile 0's scan output into a line flop:   the frozen top marked dont_touch
                                                the frozen top had marked that net
                                                dont_touch, so hold repair skipped it
3   as 2, fixed                                 electrical: 95 scan enables at 322.8 ps of    a buffer of their own drives the
                                                slew (bar 320) on a frozen scan enable net    new scan enables
4   new gates on the frozen leaf                sign-off hold at FF +7.98 ps (release 1.2:    a copy of the leaf's buffer
                                                +8.968 ps): the leaf's buffer took eight      drives the new clock pins
                                                more pins and came 3 ps later
5   copy on the leaf's parent net               sign-off hold +8.77 ps, from a port           see below
6   copy three levels up                        sign-off hold +6.64 ps, from a port           see below
7   copy on the parent, two delay buffers       none: hold +8.968 ps, setup +22.9 ps          released
==  ==========================================  ============================================  ==================================

Layouts 5 to 7 show that the port budgets move with the new registers. The
constraints count every port budget from the register nearest the mean
clock arrival of all the clock's registers. New registers clocked near or
ahead of that mean (layouts 5 and 6) pull the reference earlier, and the
0 ps minimum delay of the ports then arrives earlier against the same
captures: the worst hold moved to ``west_valid_i[172]`` into a west gate
and ``ctrl_i[16]`` into a park register. Clocked behind two delay buffers,
the new registers leave the frozen top's worst hold path, a scan hop from
tile 1 into ``u_config_ring.u_stg_en_sync.meta_q[2]``, at release 1.2's
figure.

Repair
------

Before the repair of the released layout, the ECO's own paths missed both
bars:

.. code-block:: text

   SS eco_ends 292 setup_ps -119.2 (u_err_flags.capture_q[5]$_DFFE_PP_/D) hold_ps -83.8 (u_err_flags.line_q[18]$_DFF_P_/SI)
   FF eco_ends 292 setup_ps 334.2 (u_err_flags.capture_q[5]$_DFFE_PP_/D) hold_ps -67.5 (u_err_flags.line_q[18]$_DFF_P_/SI)

The setup miss is the reset into the capture: the core reset reaches the
south-west corner about 440 ps after its synchronizer at SS, at the far end
of its buffer tree, and the copied inverter of the capture's clear, which
the patched netlist had sized INVx13 for its own fanout and the plan caps
at x3, drove 59 loads with over 300 ps of slew. The hold misses are scan
hops from frozen registers into the new flops, whose clock comes later.
The repair ran on the ECO's nets alone, every frozen cell and net marked
dont_touch, with 30 ps of setup and 14 ps of hold in hand. It added three
buffers and 56 delay cells (HB1 34, HB2 5, HB3 13, HB4 4), changed the
threshold of three copied gates, and shifted one frozen gate, which was put
back.

.. code-block:: text

   SS eco_ends 292 setup_ps 33.3 (u_err_flags.u_status_gate.u_icg/ENA) hold_ps 42.3 (u_config_ring.u_err_first_sync.sync_q$_DFF_P_/SI)
   FF eco_ends 292 setup_ps 429.4 (u_err_flags.u_status_gate.u_icg/ENA) hold_ps 16.4 (u_config_ring.u_err_first_sync.sync_q$_DFF_P_/SI)

Hold cells of the ECO
---------------------

``make eco-hold-cells`` against ``make hold-cells`` on the frozen top, by
source and load of each delay cell:

===============================================  ===========  =====  ===============================
Source to load                                   Release 1.2  ECO    Added
===============================================  ===========  =====  ===============================
top registers to top registers                   786          815    29 (HB1 19, HB3 7, HB4 3)
top registers via logic to top registers         3            20     17 (HB1 9, HB2 4, HB3 4)
tile outputs to top registers                    889          893    4 (HB1 2, HB3 1, HB4 1)
tile outputs via logic to top registers          0            5      5 (HB1 3, HB2 1, HB3 1)
top registers via logic to top logic             0            1      1 (HB1 1)
every other class                                8,376        8,376  0
all (area)                                       9,254        9,310  56 (757.5 to 761.4 um2)
===============================================  ===========  =====  ===============================

Most of them pad the scan hops from frozen registers and from tile 0's scan
output into the new flops, which their clock reaches about 55 ps after the
registers' mean at FF.

Cells and nets
--------------

=======================================  ===========  =======================================
Item                                     Count        Content
=======================================  ===========  =======================================
registers and clock gates of the patch   82           79 scan flops, 3 clock gates
copied logic                             159          from the patched netlist
clock and scan enable cells              7            3 gate copies, leaf buffer copy, 2 clock
                                                      delay buffers, scan enable buffer
repair cells                             59           56 delay cells, 3 buffers
cells added                              307          sign-off ``frozen``: ``cells_added``
cells removed                            1            ``_44524_``, the inverter left without load
cells moved, frozen cells resized        0, 0
fill                                     142 added    257 fill cells gave way to new cells
nets rerouted                            372          new and changed nets, sign-off
                                                      ``frozen``: ``nets_rerouted``
die windows touched                      23           ``scripts/eco_windows.py``
=======================================  ===========  =======================================

Not done
--------

The delay lines stand beside the flags and do not walk along the south band
from each tile, as the plan first placed them (specification, section
Floorplan). The ECO's own cells were not placed with timing-driven
placement, only legalized beside their units.
