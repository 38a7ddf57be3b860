024: one reference register for the tile's port budgets
=======================================================

The tile's port budgets count from a register's clock pin. Until release
1.3 each timer chose that register itself, with ``at_mean_arrival``: the
flow's two-corner session took ``u_east.g_word[188].data_q[0]``, and
sign-off, one corner at a time, took ``u_east.g_word[114].data_q[2]`` at
SS and others at TT and FF. On the release 1.3 layout the flow's timer, in
a session of one corner, found 73 outputs short of their budget by up to
14.2 ps at SS, while sign-off gave the worst output +14.6 ps.

Both tile constraint files now name ``u_east.g_word[114].data_q[2]`` once
the tree is built. Sign-off chose it at SS for release 1.3, and it shares
the east branch of the tree with the registers behind the outputs. The
SDC keeps ``at_mean_arrival`` for the clock alone, so that synthesis and
placement still run against the ideal clock, and replaces its pin by the
named one.

The specification and sign-off's ``sdc`` check state the budgets against
the mean clock arrival of all registers. The named register lies 6.3 ps
after that mean at SS, TT and FF on this layout, because the west
registers, now clocked early (run record 025), pull the mean ahead of the
east and park registers. A first sign-off run with the budgets stated
against the register alone failed that check (``ctrl_i[0]``: a minimum
input delay of 25.68 ps against the mean, over the 20 ps allowed). Each
budget is therefore shifted by the register's offset from the mean, which
``constraints/reference_offsets.tcl`` reads from the timer. In the flow's
two-corner sessions the maximum delays take the SS offset and the minimum
delays the FF offset. Sign-off's ``sdc`` check then passed.

``flow/checks/handoff_sdc.tcl`` now notes the reference that the port
delays receive, writes the offsets out as numbers, and refuses constraints
whose delays count from two registers of one clock (seen to fail on such a
copy). At SS, TT and FF, in both modes, it names
``u_east.g_word[114].data_q[2]``, with offsets of 6.30, 6.28 and 6.42 ps.
The copies differ in those numbers, so each corner keeps its own file.

Cause of the remaining gap
--------------------------

The register was not the whole gap. On release 1.3, with
``u_east.g_word[114].data_q[2]`` named in both, the flow's timer still
gives ``east_data_o[761]`` -14.2 ps and sign-off +14.6 ps, the same 28.8
ps. Sign-off's setup path at SS shows the launch and reference clock paths
with equal cell delays and no reconvergence credit. The flow's timer gives
each register's clock pin an early and a late arrival 43 to 47 ps apart at
SS and 24 to 28 ps apart at FF, and credits back only the common part of
the two clock paths (17 ps at SS, 9.5 ps at FF). Its window for an output
between setup at SS and hold at FF is about 20 ps wide, and its hold
repair pads outputs that sign-off finds 18 ps clear.

Ten worst outputs
-----------------

Slack in ps. "Flow" is the flow's timer in a session of one corner
(``flow/checks/port_slack.tcl``) on the final layout's extracted wires;
sign-off's figures are from its ``timing`` check. Before is release 1.3,
each timer with its own register; after is the layout of run record 025,
with the named register and its offsets in both.

Setup at SS:

=================  ======  =================  ======  =================  ======  =================  ======
Before, flow               Before, sign-off           After, flow                After, sign-off
=================  ======  =================  ======  =================  ======  =================  ======
east_data_o[761]   -14.2   east_data_o[761]   +14.6   east_data_o[73]    -12.5   east_data_o[73]    +18.2
east_data_o[791]   -14.0   east_data_o[791]   +15.3   east_data_o[245]   -11.4   east_data_o[245]   +18.8
east_data_o[765]   -11.8   east_data_o[765]   +16.9   east_data_o[255]   -10.9   east_data_o[255]   +19.3
east_data_o[770]   -7.8    east_data_o[770]   +20.2   east_data_o[46]    -10.1   east_valid_o[228]  +19.5
east_valid_o[177]  -7.8    east_valid_o[177]  +20.5   east_data_o[191]   -9.3    east_valid_o[230]  +20.3
east_data_o[751]   -7.3    east_data_o[751]   +20.8   east_data_o[180]   -8.7    east_valid_o[226]  +20.5
east_valid_o[85]   -7.2    east_valid_o[85]   +21.6   east_data_o[188]   -8.6    east_valid_o[232]  +20.6
east_data_o[656]   -6.8    east_data_o[707]   +21.8   east_data_o[218]   -8.4    east_data_o[46]    +21.6
east_data_o[508]   -6.7    east_data_o[538]   +21.8   east_data_o[48]    -8.3    east_data_o[188]   +22.3
east_valid_o[91]   -6.5    east_valid_o[185]  +21.9   east_data_o[52]    -5.0    east_data_o[180]   +22.3
=================  ======  =================  ======  =================  ======  =================  ======

Hold at FF:

=================  ======  =================  ======  =================  ======  =================  ======
Before, flow               Before, sign-off           After, flow                After, sign-off
=================  ======  =================  ======  =================  ======  =================  ======
east_data_o[439]   +0.2    east_data_o[476]   +15.5   east_data_o[14]    +0.4    east_data_o[570]   +17.8
east_data_o[486]   +0.4    east_data_o[486]   +15.7   east_data_o[76]    +0.6    east_data_o[555]   +17.9
east_data_o[170]   +0.5    east_data_o[439]   +15.7   east_data_o[227]   +0.7    east_data_o[577]   +18.0
east_data_o[476]   +0.5    east_data_o[425]   +15.8   east_data_o[249]   +0.7    east_data_o[554]   +18.2
east_data_o[336]   +0.5    east_data_o[336]   +15.9   east_data_o[192]   +0.8    east_data_o[575]   +18.3
=================  ======  =================  ======  =================  ======  =================  ======

In the flow's timer 73 outputs missed setup at SS before and 33 miss
after; none misses hold at FF. In sign-off every output meets, the worst
at +18.2 ps setup and +17.8 ps hold.

Open
----

* 33 outputs miss setup in the flow's timer, by up to 12.5 ps, because of
  its clock path pessimism above; sign-off passes them with 18.2 ps. The
  row stands in ``signoff/pending``.
* The spare cells' 231 open outputs tripped the parasitics check of the
  hand-off script on the first layouts, and ``make handoff-sdc`` then ran
  in run record 027 after the fix.
