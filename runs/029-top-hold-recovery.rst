029: recovery of the top's surplus hold cells
==============================================

The top of run record 028 kept 9,763 hold cells against the target of
9,310, and sign-off read its hold at FF as +8.525 ps, under release 1.3's
+8.968 ps. Both were taken up on that layout (top DEF ``c3cec174b4ac``,
tile unchanged) in trial builds of the top alone, each judged by
``make hold-cells``, ``signoff run signoff/hoya_bfn.toml --only
slack,clocks`` and ``make check-flat``. The last trial is commit d4be46d.

Where the cells went
--------------------

The routing stage's hold repair inserted 8,596 cells for 7,075 ends that
missed, and the routed stage's rounds 633 more. A trace of the final
netlist found 1,799 pairs and 35 triples of hold cells in series. At FF
the ends behind the 1,869 pairs had a median slack of 22 ps against the
margin of 10 ps, and the middle control-port end, ``park_q[252]`` of
``u_ctrl_bus``, had an HB3 and a BUFx2 (43.5 ps) where one HB4 would have
kept the margin::

    ctrl_i[1915] (in)                           218.6
    input1018/Y (BUFx2_ASAP7_75t_SL)      9.5   228.0
    _42343_/Y (AND2x2_ASAP7_75t_R)       14.0   242.0
    hold18365/Y (HB3xp67_ASAP7_75t_R)    30.1   272.1
    hold22979/Y (BUFx2_ASAP7_75t_R)      13.4   285.5
                                                 18.6   slack (MET)

Each round pads the ends that miss with whole cells. A later round pads
an end again when its wires come out slower than the global routes
estimated, and no round takes a cell out.

Recovery on the routed top
--------------------------

The routed stage now, after its repair against the reference of a run at
FF alone:

* puts the input buffer of each port whose ends are near the margin into
  RVT, where the port's paths keep 25 ps of setup at SS (1,544 buffers);
* takes out each hold cell whose ends keep the margin and a guard without
  it, and merges each pair in series into one HB4 where that keeps them,
  timing each change at once and undoing a merge that falls short;
* routes the changed nets again and repairs what then misses;
* gives a delay cell to each memory input under 20 ps at FF, and to each
  scan hop from a tile under 20 ps at FF, timed through the tile's pin.

Sign-off reads hold shorter than the flow's timer
-------------------------------------------------

The first trial took cells out down to 2 ps over the margin, and sign-off
then read hold down to +6.0 ps. The same ends in both timers:

=================================================  ===========  ============
End at FF                                          Flow (ps)    Sign-off (ps)
=================================================  ===========  ============
``u_stage_ram2`` ``raddr_in[4]`` (layout of 028)   +17.2        +8.5
``u_stage_ram4`` ``wmask_in[33]``                  +12.8        +6.0
``u_edge_out.g_word[26].data_q[0]``, from tile 7   +11.7        +7.2
Scan hop ``u_err_flags`` into ``park_q[11]``        +12.8        +8.0
=================================================  ===========  ============

At the memories the difference sits in the ICGx4 ahead of each memory,
55.3 ps in the flow's timer and 62.4 ps in sign-off at the same slew and
load. Reading the sequential Liberty without its clock gates' arc
conditions, as sign-off does, changed nothing in the flow, so that trial
was dropped. Elsewhere the difference is spread over the clock and data
paths, 2 to 5 ps in all. The guards follow from these figures: 5 ps for
the recovery, 10 ps at the memory inputs and on the scan hops from the
tiles. The old scan hop check timed the pin after the tile's output,
which a repair buffer can separate from the register, and so missed the
hop from tile 1 into ``park_q[47]`` (flow +10.9 ps, sign-off +7.9 ps).

Trials
------

===================================  ==========  ===========  ===========  ============
Trial (top only)                     Top hold    Sign-off     Flat hold    Flat hold
                                     cells       hold (ps)    from ports   into tiles
===================================  ==========  ===========  ===========  ============
Run record 028 layout                9,763       +8.525       +6.4         +11.7
Guard 2 ps                           8,822       +6.0         not run      not run
Guard 2 ps, memory guard             8,931       +7.2         +6.9         +7.8
Guard 3 ps, memory guard             9,096       +7.5         not run      not run
Guard 5 ps, memory guard             9,241       +8.8         +6.2         +10.7
Guard 3 ps, hold margins 12 ps       9,386 \*    not run      not run      not run
Guard 5 ps, RVT port buffers         9,200       +7.9         +7.1         +11.2
Same, scan hops through the pin      9,210       +8.857       +7.1         +11.2
===================================  ==========  ===========  ===========  ============

\* hold cells by name after the recovery, before its repair; stopped,
because the count would pass 9,310. A routed margin of 10.3 ps with the
last trial gave 8,817 by name at the same point (about 9,300 in all) and
was stopped too.

The last trial, commit d4be46d, keeps 9,210 hold cells (763.5 um2) and
the block 17,146 (8 x 992 and the top). Its classes::

    by class: ports 6888 (592.1 um2), tile outputs to registers 1029 (75.2 um2),
              tile outputs to SRAMs 80 (6.0 um2), elsewhere 1213 (90.3 um2)
    hold cells: hoya_bfn 9210, at most 9310: pass
    hold cells: block 17146 (8 x 992 + 9210), at most 18110: pass

Sign-off's setup at SS rose from +26.6 to +29.8 ps and its flat setup from
ports from +18.6 to +18.8 ps. Hold at FF is +8.857 ps at ``park_q[82]`` of
``u_ctrl_bus``, a control-port end that the flow's timer reads at the
margin (run record 031 corrects this: the end is the register's scan
input, a hop from ``park_q[84]``), so it still misses +8.968 ps, and flat hold from the ports is
+7.1 ps against +7.5 ps. Both stay in ``signoff/pending``. Raising the
margin for these ends costs about one cell each (in the trial with the
5 ps guard, 160 data ends of the control bus lay within 1 ps of the margin
at FF), which the count of 9,310 cannot take. The release run of run record 030 rebuilt this layout
to the byte.
