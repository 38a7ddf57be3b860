Runs
====

Each row is one run of the flow that decided something. Slack is at the
slow corner (SS, 0.63 V, 100 C) in the functional mode unless the row says
otherwise. Placement figures use estimated parasitics and ideal clocks. A
record of each run, with the paths and the decision it led to, is in the
file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Cells
     - Cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
   * - `001 <001-first-synthesis.rst>`_ (D = 2)
     - bd7ad6c
     - tile
     - placement
     - 19,518
     - 3,251.9
     - +44.1
     - 0
     - +12.0
     - not routed
     - not routed
   * - `001 <001-first-synthesis.rst>`_ (D = 3)
     - 94f9568
     - tile
     - placement
     - 22,486
     - 3,848.1
     - +45.7
     - 0
     - +11.9
     - not routed
     - not routed
   * - `002 <002-tile-first-signoff.rst>`_
     - after 7b369d1
     - tile
     - sign-off
     - 26,181
     - 4,208.6
     - +17.1
     - 0
     - +5.3
     - 0
     - 0
   * - `003 <003-park-group-gates.rst>`_ (trial)
     - a4a3862
     - tile
     - routed repair
     - not counted
     - 4,295.6
     - -7.9
     - -34.9
     - -1.6 (FF)
     - 0
     - not checked
   * - `004 <004-top-first-signoff.rst>`_
     - after 9068a31
     - top
     - sign-off
     - 57,335
     - 6,585.4
     - +8.1
     - 0
     - +9.2
     - 0
     - 0
   * - `005 <005-tile-second-closure.rst>`_
     - 3ae9966
     - tile
     - whole sign-off, PASS
     - 26,503
     - 4,304.0
     - +14.6
     - 0
     - +5.3
     - 0
     - 0
   * - `006 <006-top-second-closure.rst>`_
     - after 3ae9966
     - top
     - whole sign-off, ir failed
     - 52,494
     - 6,357.8
     - +9.7
     - 0
     - +7.8
     - 0
     - 0
   * - `007 <007-top-sram-grid.rst>`_
     - after 17000c3
     - top
     - sign-off (part)
     - 52,537
     - 6,390.4
     - +22.1
     - 0
     - +7.8
     - not counted
     - 0
   * - `008 <008-clock-balance-and-flat-timing.rst>`_
     - 4d1bd90
     - top
     - own checks (flat), five trial builds
     - 50,525
     - 6,279.6
     - +20.4 (flow)
     - 0
     - +8.3 (flow)
     - 2 gcell edges
     - 0
   * - `009 <009-mutants-and-bench-time.rst>`_
     - after a4590c6
     - both
     - bench and mutants only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `010 <010-drc-coverage.rst>`_
     - after a4590c6
     - both
     - drc only, further draws
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
   * - `011 <011-clean-signoff.rst>`_ (tile)
     - a4590c6
     - tile
     - clean ``make signoff``, PASS
     - 26,503
     - 4,304.0
     - +14.6
     - 0
     - +5.3
     - 0
     - 0
   * - `011 <011-clean-signoff.rst>`_ (top)
     - a4590c6
     - top
     - clean ``make signoff``, PASS
     - 50,525
     - 6,279.6
     - +22.9
     - 0
     - +7.9
     - 2 gcell edges
     - 0
   * - `012 <012-release.rst>`_
     - 3b5120b
     - both
     - ``--release``, PASS on both levels
     - 26,503 / 50,525
     - 4,304.0 / 6,279.6
     - +14.6 / +22.9
     - 0
     - +5.3 / +7.9
     - as 011
     - 0
   * - `013 <013-sram-pins-and-error-sweep.rst>`_
     - 4fdcaa5
     - both
     - bench and mutants only, three draws
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `014 <014-power-from-known-state.rst>`_
     - after 7a4d831
     - both
     - own power check on the release 1.0 layouts
     - 26,503 / 50,525
     - 4,304.0 / 6,279.6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `015 <015-handoff-constraints.rst>`_
     - after 7a4d831
     - both
     - hand-off constraints and their check on the release 1.0 layouts
     - 26,503 / 50,525
     - 4,304.0 / 6,279.6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `016 <016-top-drc-draws.rst>`_
     - a4590c6 (layout)
     - top
     - drc only, eleven further draws
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in 557 of 950 windows
   * - `017 <017-release-1-1.rst>`_
     - 4fdcaa5
     - both
     - clean ``make signoff`` with ``--release``, PASS on both levels
     - 26,503 / 50,525
     - 4,304.0 / 6,279.6
     - +14.6 / +22.9
     - 0
     - +5.3 / +7.9
     - as 011
     - 0
   * - `018 <018-hold-diagnosis.rst>`_
     - 57bd461 (layout of 017)
     - top
     - hold room and hold cells of the routed top, no new layout
     - 50,525
     - 6,279.6
     - +20.4 (flow)
     - 0
     - +8.3 (flow, FF)
     - as 011
     - 0
   * - `019 <019-hold-recovery.rst>`_ (attempt 1)
     - after 6195d9e
     - top
     - routed repair
     - 42,341
     - not counted
     - +18.6 (flow)
     - 0
     - +10.1 (flow, FF)
     - 0
     - 0
   * - `019 <019-hold-recovery.rst>`_ (attempt 2)
     - after 6195d9e
     - top
     - routed repair
     - 40,942
     - not counted
     - +16.5 (flow)
     - 0
     - +10.0 (flow, FF)
     - 0
     - 0
   * - `019 <019-hold-recovery.rst>`_ (attempt 3)
     - e1bba56
     - top
     - routed repair, flat timing
     - 39,950
     - not counted
     - +15.9 (flow)
     - 0
     - +10.1 (flow, FF)
     - 0
     - 0
   * - `019 <019-hold-recovery.rst>`_ (released)
     - 3369ba4
     - top
     - routed repair, flat timing, sign-off timing
     - 41,039
     - 5,594.1
     - +21.9
     - 0
     - +9.0
     - 0
     - 0
   * - `020 <020-release-1-2.rst>`_
     - f7ce3f0
     - both
     - clean ``make signoff`` with ``--release``, PASS on both levels
     - 26,503 / 41,039
     - 4,304.0 / 5,594.1
     - +14.6 / +21.9
     - 0
     - +5.3 / +9.0
     - 0
     - 0 in 478 of 950 top windows (nine draws)
   * - `021 <021-eco-netlist-update.rst>`_
     - 2be7e8a
     - ECO
     - the place and route tool's netlist update on the frozen top, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `022 <022-first-error-eco.rst>`_ (layout 4)
     - f2fcda6
     - ECO
     - routed ECO, partial sign-off
     - 41,327
     - not counted
     - +23.2
     - 0
     - +7.98
     - 0
     - 0 markers in the router's check
   * - `022 <022-first-error-eco.rst>`_ (layout 7, released)
     - 29ce32a
     - ECO
     - routed ECO, partial sign-off, own checks
     - 41,345
     - 5,643.3
     - +22.9
     - 0
     - +8.968
     - 0
     - 0 markers in the router's check
   * - `023 <023-release-1-3.rst>`_
     - 0556864
     - all three
     - clean ``make signoff`` with ``--release``, PASS on ``bfn_tile``, ``hoya_bfn`` and ``hoya_bfn_eco``; six own-check targets run again after 76c3b94
     - 26,503 / 41,039 / 41,345
     - 4,304.0 / 5,594.1 / 5,643.3
     - +14.6 / +21.9 / +22.9
     - 0
     - +5.3 / +9.0 / +8.968
     - 0
     - 0 in 415 of 950 ECO top windows (seven draws), all 23 ECO windows
   * - `024 <024-tile-reference-register.rst>`_
     - d35c08e
     - tile
     - routed, sign-off ``slack``, ``clocks``, ``sdc``
     - 25,534
     - 4,221.5
     - +18.2 (sign-off); -12.5 (flow's timer, outputs)
     - 0 (sign-off)
     - +5.8
     - 0
     - 0 markers in the router's check
   * - `025 <025-tile-west-early-clock.rst>`_
     - d35c08e
     - tile
     - routed; west registers early, 992 hold cells
     - 25,534
     - 4,221.5
     - +18.2
     - 0
     - +5.8
     - 0
     - 0 markers in the router's check
   * - `026 <026-respin-top.rst>`_
     - ea3f839
     - top
     - routed, five layouts; band held, delay lines under their tiles, spares
     - 41,973
     - 5,670.0
     - +21.1 (flow)
     - 0
     - +10.0 (flow)
     - 0
     - 0 markers in the router's check
   * - `027 <027-respin-signoff.rst>`_
     - cb5b928
     - both
     - clean ``make signoff`` with ``--record``; PASS on ``bfn_tile`` and ``hoya_bfn``; five own checks rerun after 09af9fd and e2cc153
     - 25,534 / 41,973
     - 4,221.5 / 5,670.0
     - +18.2 / +21.5
     - 0
     - +5.8 / +9.3
     - 0
     - 0 in all 84 tile windows (seven draws); top by the sign-off sample
   * - `028 <028-respin-signoff-balance.rst>`_
     - 69dc937
     - both
     - clean ``make signoff`` with ``--record``; PASS on ``bfn_tile`` and ``hoya_bfn``; every own check inside, all pass but the top's hold cells
     - 25,534 / 41,519
     - 4,221.5 / 5,687.3
     - +18.2 / +26.6
     - 0
     - +5.8 / +8.525
     - 0
     - 0 in the sign-off samples
   * - `029 <029-top-hold-recovery.rst>`_
     - d4be46d
     - top
     - routed stage with hold-cell recovery, trial builds of the top alone; ``--only slack,clocks``
     - 40,966 (top's own)
     - not measured
     - +29.8
     - 0
     - +8.857
     - 0
     - not run
   * - `030 <030-release-2-0.rst>`_
     - d4be46d
     - both
     - clean ``make signoff`` with ``--release``; PASS on ``bfn_tile`` and ``hoya_bfn``; every own check inside passes
     - 25,534 / 40,966
     - 4,259.8 / 5,651.8 (spares in)
     - +18.2 / +29.8
     - 0
     - +5.8 / +8.857
     - 0
     - 0 in the sign-off sample and 30 seeded draws (770 of 950 windows)
   * - `031 <031-tool-forms-and-scan-hops.rst>`_
     - cc56a5d
     - both; top trial
     - rebuild to GDS after the tool forms moved, the same DEF and GDS as 030; trial of the top's routed stage with delay cells on 90 scan hops, ``--only slack`` and ``make check-flat``, not taken; clean ``make signoff`` with ``--release`` of e927153, PASS on both levels, every own check passes, figures equal to 030
     - 25,534 / 40,966 (trial 41,056)
     - not measured
     - +18.2 / +29.8 (trial +29.2)
     - 0
     - +5.8 / +8.857 (trial +9.416)
     - 0
     - not run
