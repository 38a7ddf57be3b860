031: tool forms moved, and the top's own scan hops
==================================================

Two pieces of work on the layouts of release 2.0 (run record 030). The
place and route tool's own options and commands, which stood in the layout
scripts of both levels, moved into the tools folder, and both levels were
rebuilt to check that nothing else moved. Then the top's sign-off hold miss
was traced to its end again, and a fourth remedy was tried in a trial build
of the top. The trial closed the sign-off hold but lowered two classes of
flat timing, so it was not taken.

Tool forms in the tools folder
------------------------------

The layout steps now call seven names that ``tools/layout.tcl`` gives, for
the repair that pads only missed hold ends, the repair of case-analysis
ports, the tree's skew bound, the cloned clock gates of the top, the
extraction into the timer, the repair on extracted wires and the route
check. ``tools/README.rst`` lists them. Every stage of both levels now
depends on that file, where before only the top's did.

Both levels were rebuilt from an empty build folder at 3 threads (commit
cc56a5d; tile 150 s and top 405 s of stage time) and compared with the
release run of commit d4be46d, which ran at 8 threads:

========================  ==============  ==============
File                      Release run     Rebuild
========================  ==============  ==============
Tile DEF                  a8fb8afae084    a8fb8afae084
Tile GDS                  57822042fdd9    57822042fdd9
Tile LEF view             a706895e1792    a706895e1792
Tile SS / TT / FF views   64d7de0ca69b,   the same
                          5c21c45aba11,
                          f345f572c121
Top DEF                   967602da31b4    967602da31b4
Top GDS                   872100b774d2    872100b774d2
========================  ==============  ==============

The ``hold-room`` and ``west-room`` scripts, which time the routed layouts
through the same hook and run outside ``make signoff``, ran on the rebuild
and exited 0. ``make ci`` on a clean clone of cc56a5d, with an empty home
folder and 3 threads beside other runs, passed in 1,314 s.

Release run of commit e927153
-----------------------------

One clean ``make signoff SIGNOFF_FLAGS="--release -j 5"`` of commit
e927153, in a fresh clone with an empty build folder, exited 0 after
8,313 s::

    SIGNOFF PASS bfn_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS hoya_bfn: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    hold cells: bfn_tile 992, at most 1100: pass
    hold cells: hoya_bfn 9210, at most 9310: pass
    hold cells: block 17146 (8 x 992 + 9210), at most 18110: pass
    POWER PASS
    IR PASS
    FLAT PASS
    VIEWS PASS
    HANDOFF SDC PASS
    signoff: own checks and sign-off runs done, status 0

It built the same DEF and GDS at both levels as the release run of d4be46d,
and its log differs from that run's only in the commit, the order in which
parallel checks finished, and run times. Every figure of run record 030
therefore stands for e927153.

The top's hold miss is a scan hop
---------------------------------

Run records 029 and 030 named the top's worst hold end, ``park_q[82]`` of
``u_ctrl_bus``, as a control-port end. Sign-off's report gives its scan
input, in both modes::

    hold  0.008857  u_ctrl_bus.g_tile[0].park_q[82]$_DFF_P_/SI  from u_ctrl_bus.g_tile[0].park_q[84]$_DFF_P_/QN
    hold  0.008882  u_ctrl_bus.g_tile[3].park_q[178]$_DFF_P_/SI from u_ctrl_bus.g_tile[3].park_q[177]$_DFF_P_/QN
    hold  0.009195  u_edge_in.g_word[105].data_q[1]$_DFF_P_/SI  from u_edge_in.g_word[108].data_q[0]$_DFF_P_/QN

The flow's timer reads these hops at FF on the routed top as +10.2, +10.6
and +10.2 ps, so sign-off reads them 1.0 to 1.7 ps shorter. The routed stage
pads the hops from the tiles with a 10 ps guard, but the hops between the
top's own registers only to the 10 ps margin. In the flow's timer 24 of
these hops lie under 10.5 ps, 90 under 11 ps and 274 under 12 ps.

Trial: a delay cell on each of the top's hops under 11 ps
---------------------------------------------------------

The trial added a step to the top's routed stage that gives every scan
input under the margin and a 1 ps guard at FF an HB2 cell, as the tile's
routed stage does, and routes the changed nets again. It padded 90 hops (27
in ``u_ctrl_bus``, 26 in ``u_edge_out``, 22 in ``u_edge_in``, 21 in
``u_stage_ctrl``, three in ``u_err_flags`` and two spare flops). A second
trial also held every cell on a clock net in place (8,773) while the new
cells were placed, and gave the same figures.

========================================  ==============  ==============
Figure                                    Release run     Trial
========================================  ==============  ==============
Top hold cells (``make hold-cells``)      9,210           9,300
Sign-off hold at FF (ps)                  +8.857          +9.416
Sign-off setup at SS (ps)                 +29.8           +29.2
Flat hold at FF from ports (ps)           +7.1            +5.5
Flat hold at FF into tiles (ps)           +11.2           +9.6
Flat hold at FF to ports (ps)             +12.5           +14.9
Flat hold at FF inside the top (ps)       +10.1           +10.8
Flat hold at FF out of / inside tiles     +13.1 / +6.8    +13.1 / +6.8
========================================  ==============  ==============

The ports' paths did not change. Flat timing counts the port budgets from
the register nearest the mean clock arrival, and at FF the clock arrival
that the input budgets start from came 1.5 ps earlier in the trial (212.4
against 213.9 ps), which took 1.6 ps from the hold of every input port's
path and added 2.4 ps to the output ports'. Since holding the clock tree's
cells in place changed nothing, the likely cause is the new wires beside
the clock nets, whose coupling moves the registers' arrivals by fractions
of a picosecond, enough to pick another register of almost the same mean
arrival. This was not traced register by register. The trial met the top's sign-off target but lowered flat
hold from the ports further under +7.5 ps and took flat hold into the tiles
under +10 ps, so it was not taken, and the top keeps the layout of run
record 030. The finding stands for the next respin: the top's own scan hops
need a guard as the hops from the tiles do, and flat hold at the ports
moves by about 1.5 ps with any change near the clock nets, so the ports
need room for that shift before the flat classes can be counted on.

The trial's figures come from ``make hold-cells``, ``signoff run
signoff/hoya_bfn.toml --only slack`` and ``make check-flat`` on the trial
build. Its clock check was stopped unfinished when the trial was dropped.
