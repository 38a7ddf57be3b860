028: sign-off run of the respin with the corrected balance
==========================================================

Commit 3bf7b1d gives the top's balance the tile registers' mean latency
(run record 026), which changes the top's layout and leaves the tile as it
was. One ``make signoff SIGNOFF_FLAGS="--record -j 5"`` ran on a fresh clone
of commit 69dc937 into an empty build folder from 23:40 to 01:43 UTC (7,427 s). Its layouts
are the tile of run record 027 (DEF ``a8fb8afae084``) and a new top (DEF
``c3cec174b4ac``), the same as the layout of run record 026's last section,
which was built with 4 threads.

Verdicts::

    SIGNOFF PASS bfn_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS hoya_bfn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's sign-off figures against run record 027's:

==========================================  ====================  ====================
Figure                                      Run record 027        This run
==========================================  ====================  ====================
Top placed cells, cell area (um2)           42,333, 5,713.8       41,879, 5,687.3
Top setup at SS (ps)                        +21.5                 +26.6 (``ctrl_upd_i[6]``)
Top hold at FF (ps)                         +9.298                +8.525
Top port-register skew SS / TT / FF (ps)    31.7 / 26.7 / 24.8    30.9 / 25.5 / 23.9
RTL simulation of the bench (s)             37.1                  36.2
==========================================  ====================  ====================

The top's hold at FF falls under release 1.3's +8.968 ps, which the target
keeps: ``u_stage_ctrl.g_tile[2].stage2_read_q[24]`` into the staging
SRAM's ``raddr_in[4]``, on the SRAM's typical-only view. It stands in
``signoff/pending``. The tile's figures are those of run record 027.

Own checks
----------

Every own check ran inside the run, and all passed but ``hold-cells``::

    hold cells: bfn_tile 992, at most 1100: pass
    hold cells: hoya_bfn 9763, at most 9310: FAIL
    hold cells: block 17699 (8 x 992 + 9763), at most 18110: pass
    signoff: own checks and sign-off runs done, status 1

The same targets had run before on the same layouts in the working build
folder, whose DEFs have the same digests, from ``make -k checks
check-floorplan-final check-power check-ir check-flat block-views
check-views check-pins hold-cells handoff check-handoff-sdc``, with the
same results:

==========================================  ====================  ====================
Figure                                      Run record 027 (top)  This run (top)
==========================================  ====================  ====================
Top hold cells                              10,531                9,763
Block hold cells (8 x 992 and the top)      18,467                17,699
Full-load standard-cell power (mW, TT)      231.19                231.12
Idle and quarter-load ratios                2.0%, 38.2%           2.0%, 38.2%
Block drop at 1.25x full load, VDD / VSS    2.098% / 2.172%       2.098% / 2.172%
Flat setup from ports at SS (ps)            +8.2                  +18.6
Flat hold at FF from ports (ps)             +9.8                  +6.4
Flat hold at FF inside tiles (ps)           +6.8                  +6.8
Flat hold at FF into tiles (ps)             +12.2                 +11.7
Flat hold at FF out of tiles (ps)           +12.1                 +12.9
Flat hold at FF to ports (ps)               +20.4                 +12.2
Flat hold at FF inside the top (ps)         +10.0                 +10.1
Views, worst optimistic, tile / block (ps)  2.96 / 0.84           2.96 / 1.31
==========================================  ====================  ====================

The checks of scan (tile chains 1,642 to 1,654, block 1,880 and 1,881,
chain 32 63), four-state reset (0 unknown samples in the RTL and the
netlists), gating (99.93%), SLVT (14.5% in the tile), utilization,
floorplan (16 and 55 items), pins (both abstracts equal to release 1.3's)
and the hand-off constraints (every port within 0.001 ps of the flow's)
passed as in run record 027.

Open
----

The top's 9,763 hold cells miss 9,310, hold from the ports at FF, +6.4
ps, is under release 1.3's +7.5 ps, and the top's sign-off hold, +8.525
ps, under its +8.968 ps. All three stand in ``signoff/pending``. No run with ``--release`` was made, and this run's
DRC covered only the sign-off run's own sample of the top's windows.
