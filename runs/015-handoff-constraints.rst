015: hand-off constraints that stand alone
==========================================

The constraints of release 1.0's hand-off were the flow's own. They source
the sign-off installation's file for the procedure ``at_mean_arrival``,
which picks the register whose clock arrival lies nearest the mean, as the
reference of every port budget. Chip integration has no such file. This run
wrote the hand-off constraints from the routed layouts with that register
written out, and compared the timing of every port under both sets.

Everything here ran on the release 1.0 layouts (the build of run record
011, DEF digests ``5d691287fd81`` for the tile and ``1bb1a75477f6`` for the
top), from the working tree after commit 7a4d831, with four threads.

Generator
---------

``make handoff-sdc`` opens one session for each level, mode and corner. It
reads the routed DEF, the SPEF of ``make check-parasitics`` and, at the top,
the tiles' views of that corner, sources the flow's constraints and notes
the pin that the procedure returned for each clock. It then writes a copy of
the constraints in which each call is replaced by that pin and the
``source`` line by ``set_propagated_clock [all_clocks]``, because the
procedure propagates the clocks before it measures. The file's first lines
name the generator and the digests of the constraints, DEF and SPEF.

The register differs between corners at both levels and for both clocks, so
each mode gets one file a corner. Both modes pick the same registers.

=====  ========  =======================================================  ===============================================  =======================================================
Level  Clock     SS                                                       TT                                               FF
=====  ========  =======================================================  ===============================================  =======================================================
tile   core_clk  ``u_west.g_group[8].valid_q[11]$_SDFF_PP0_/CLK``         ``u_east.g_word[132].data_q[3]$_DFF_P_/CLK``     ``u_east.g_word[132].data_q[0]$_DFF_P_/CLK``
block  core_clk  ``u_ctrl_bus.g_tile[1].cross_q[42]$_DFF_P_/CLK``         ``u_edge_in.g_group[2].valid_q[6]$_DFF_P_/CLK``  ``u_stage_ctrl.g_tile[5].stage2_read_q[9]$_DFF_P_/CLK``
block  ring_clk  ``u_config_ring.u_err_flag_sync.sync_q[7]$_DFF_P_/CLK``  ``u_config_ring.chain_q[8]$_DFFE_PP_/CLK``       ``u_ring_reset_sync.sync_q$_DFF_P_/CLK``
=====  ========  =======================================================  ===============================================  =======================================================

The twelve sessions took 23 s, and repeated sessions on one, four and eight
threads wrote the same bytes.

Check
-----

``make check-handoff-sdc`` times both levels at SS and FF in both modes,
once under the hand-off file and once under the flow's constraints, one
corner a session, and compares the worst setup and hold slack of every
port. The tolerance is one step of the written slacks, 0.001 ps, as derived
in the integration notes (section Constraints).

=====  =====  ======  =====  ===========  ==========  ================
Level  Mode   Corner  Ports  Setup slack  Hold slack  Worst difference
=====  =====  ======  =====  ===========  ==========  ================
tile   func   SS      3,123  3,122        3,122       0.000 ps
tile   func   FF      3,123  3,122        3,122       0.000 ps
tile   shift  SS      3,123  3,122        3,122       0.000 ps
tile   shift  FF      3,123  3,122        3,122       0.000 ps
block  func   SS      6,145  6,144        6,142       0.000 ps
block  func   FF      6,145  6,144        6,142       0.000 ps
block  shift  SS      6,145  6,144        6,142       0.000 ps
block  shift  FF      6,145  6,144        6,142       0.000 ps
=====  =====  ======  =====  ===========  ==========  ================

``scan_en`` is held by case analysis and has no slack, and the hold checks
of both resets are cut. The check took 29 to 32 s::

    HANDOFF SDC PASS

The bad input ``tests/cases/handoff_sdc_far_reference.sed`` names a park
register of the tile, 12 ps behind the mean at SS, as the reference, and
``make check-handoff-sdc-bad`` saw the check refuse it::

    err_o hold ... differs by 30.983 ps

A missing file, the flow's own constraints given as the hand-off file, a
changed budget, an added ``source`` line, a wrong DEF digest in the first
lines, an unreadable result line and a pin that does not exist were each
refused as well, in sessions run by hand.

Findings
--------

The pick is sensitive. Many registers lie within a fraction of a
picosecond of the mean, and the flow's timer on the project's extraction,
OpenSTA on the same SPEF, and sign-off's own sessions on its own extraction
each picked a different ``core_clk`` register at every corner. At the
tile's SS corner sign-off picked ``u_east.g_word[114].data_q[2]``. In
sessions run by hand, the registers that the other sessions picked moved an
input's slack by up to 2.5 ps and an output's by 0.09 to 23.6 ps, because at
an output the timer also credits the clock path that the reference shares
with the launching register. The hand-off files therefore name the register
of the flow's timer, which need not be the one that sign-off timed against.

Timers also count a reference pin differently. The flow's timer treats it at
an output as a capturing register, with its early arrival for setup and the
common-path credit. OpenSTA takes its late arrival for setup without the
credit. At SS, on the same SPEF and file, OpenSTA gave the tile's outputs 7
to 26 ps more setup slack and the block's 7 to 37 ps more. In the flow's
timer, 73 of the tile's outputs miss their own budget of 708.8 ps at SS, the
worst ``east_data_o[761]`` by 14.2 ps, under the flow's constraints and the
hand-off file alike. OpenSTA gives that port +11.2 ps, and the tile's
sign-off, which times the budget of its configuration, +14.6 ps at its worst
port. The block's ports pass in the flow's timer too (worst +19.8 ps setup
at SS, +10.4 ps hold at FF). The tile's budgets are the partition's own, and
the paths across the tile ports are timed flat, with the tiles inside the
block, by ``make check-flat`` (run record 011).

Failed or unchecked
-------------------

- 73 tile outputs miss their partition budget at SS in the flow's timer,
  by up to 14.2 ps, under both sets of constraints. Sign-off passes them.
  The release notes list it.
- The check proves the hand-off files equal to the flow's constraints in the
  flow's timer. It does not show that another timer agrees.
- The registers of the other timers and their effect on the slacks were
  found in sessions run by hand, not by a committed script.
- A mode whose registers agree at every corner would get one file. That path
  ran only in a trial limited to SS.
