======================
Hoya-BFN design review
======================

Before design work the plan was checked by working concrete cases through it:
area and pins against the floorplan, budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Every finding below
held for the plan as it stood, and the plan was changed as the table states.
The specification and the interface document carry the result.

Testbench runs are those of ``hoya_bfn_tb``, selected with ``+test=NAME``.
Power ratios, drop and flat timing are measured on the routed layouts by the
project's own checks (``make check-power``, ``check-ir``, ``check-flat``) and
by the sign-off runs. Measured figures are recorded in runs/ and the README.

.. list-table::
   :header-rows: 1
   :widths: 4 34 12 28 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - 1
     - A west valid register loaded only by the arriving valid bit never
       clears. A word valid at edge e and absent afterwards is sampled again
       every cycle and leaves ``east_valid_o`` every cycle from e+18. After a
       full-load run every root gate then stays open in idle, which puts idle
       at an estimated 30 to 38% of full load against 15%.
     - blocks sign-off
     - Data registers load on an arriving valid word. Every valid register
       loads on an arriving or held valid bit, so it clears once and stops.
     - ``idle`` (full load, then idle, checking that no word repeats).
       Idle power ratio on the routed netlists: 1.2% (``make check-power``).
   * - 2
     - A held park bit repeats its exchange. A word parked at tile 2 in step
       t for release at t+4 leaves at t+2 when settings are held at t+1, into
       another word's slot. Held park bits also keep root gates open in idle.
     - blocks sign-off
     - Park bits act for one step. The control-bus register clears them on
       every step whose ``ctrl_upd_i[k]`` is low, and holding covers the
       cross bits only.
     - ``park`` (settings held between exchanges, every release step
       checked), and ``idle`` after parking at the maximum rate.
   * - 3
     - The fields of a staging request arrived on one edge but act on three.
       The write row reached the SRAM a cycle before its data and the read
       row two cycles after its insertion mask, so a word staged at t and
       released at t+6 returned stale data.
     - blocks sign-off
     - The request is sampled 3 cycles ahead of the tile's control and the
       top delays each field to its edge (read at e+2k, write at e+2k+3).
       The specification states the earliest read-back (wave e1+4) and the
       outcome of a read and write of one row on one edge.
     - ``staging`` (release at the earliest read-back, and a read and write
       of one row on one edge).
   * - 4
     - A synchronous reset cannot reach registers behind closed gates, and
       the park valid bits were not reset. After reset the cross and park
       bits stayed unknown, and from a random start about 770 stale parked
       words were released.
     - blocks sign-off
     - Each domain's synchronized reset is ORed into every gate enable. The
       control-bus registers, staging control, error flags and every valid
       bit reset. Each reset lasts at least 4 cycles of its clock, and when
       both are asserted ``core_rst_n`` stays low until at least 4
       ``ring_clk`` cycles after ``ring_rst_n`` falls. A full control update
       follows a core reset.
     - ``reset_core``, ``reset_ring`` and ``reset_both`` at 4 cycles of
       each clock in mid-traffic, ``random`` from random start states, and
       the four-state reset simulation of every control output.
       ``reset_both`` starts from the reset configuration and does not test
       the longer core reset that both resets need.
   * - 5
     - Quarter-load gating with a held-or-leaving term keeps about 60% of the
       switch gates open (an estimate over 300 steps of 64 active ports),
       which puts the quarter-load ratio near its 40% limit.
     - misses a target (estimate)
     - Data registers load on arrival only, valid registers on an arriving or
       held bit, and park registers on an exchange only.
     - ``quarter``. Quarter-load power ratio on the routed netlists: 41.4%
       on the first layout, which missed, and 36.5% after a gate was added
       over each group of 16 park chains (run record 003).
   * - 6
     - Sign-off charges each SRAM its Liberty clock energy (1.345 pJ an edge
       on each clock pin, about 6 mW at a read and a write each cycle) plus
       2.0 mW, about 8 mW in all, where the IR split had assumed 2.0 mW.
     - costs a redesign later
     - The SRAM clocks are gated to the edges that read or write, the north
       band's grid is sized for about 8 mW a SRAM, and the specification
       states both figures.
     - ``workload`` for the activity. The top's sign-off drop run charges
       each SRAM about 8 mW over the steady window, and ``make check-ir``
       gives 2.78% (VDD) and 2.86% (VSS) at 1.25 times full load, tile and
       top added. The top's own share is still over its limit (run records
       006 and 007).
   * - 7
     - The IR split left out the tile's M6 straps. The drop along them between
       the top's M7 straps (about 0.27% at a 26 um spacing, 1.1% at 52 um)
       was counted at neither level.
     - misses a target
     - The top's M7 straps over the tiles are at most 10 um apart for each
       rail, and the tile's IR run feeds its M6 pins only at those crossings,
       which brings that drop to an estimated 0.04%.
     - The tile's sign-off drop run feeds its M6 pins only at the 575 points
       where the top's M7 straps cross them (0.24% at full load, run record
       005), and ``make check-ir`` adds tile and top drops.
   * - 8
     - The cell ceilings (46,000 for the tile and 32,000 for the top), with
       sign-off's allowance of 1.5 times the ceiling, admit three times the
       estimates.
     - misses a target
     - No change to the limits, because a ceiling must leave room for
       synthesis settings, which move the count by half. The size is steered
       by the park depth at the first synthesis against 23,000 placed tile
       cells, and bounded by the outline added at RTL freeze.
     - First-synthesis cell count and the choice of D = 3 (run record 001),
       and placed cell counts against the estimates in the README.
   * - 9
     - The root gate missed one of the two edges that a release into an empty
       tile needs. The read register loads at e+2k+1 and the east register at
       e+2k+2. A read mask that acts in the step opened the gate only for
       e+2k+2, so the old row left as a valid word. A mask registered a cycle
       earlier opened only e+2k+1, and the east register missed the word. Any
       other traffic in the tile hid the fault.
     - blocks sign-off
     - The read mask and group arrive during the SRAM's output cycle and are
       registered with the data. Both the arriving and the registered read
       mask are terms of the root gate's enable.
     - ``staging`` (release into an empty tile), and a case replay from
       tests/cases.
   * - 10
     - The first control update after a core reset could be lost. With the
       reset rising just before edge r, the registers see reset at r and r+1.
       A sequencer that starts at wave e = r has tile 0's update sampled at
       r+1 and ignored, while tile 1's at r+3 is taken. With settings then
       held, tile 0 routes with its reset settings, and words reach wrong
       ports as valid words with no error.
     - blocks sign-off
     - The interface states the first accepted edge after each reset (r+3
       always, r+2 possibly) for every kind of transfer, and the sequencer's
       full update must be sampled at r+3 or later.
     - ``reset_core`` and ``reset_both`` with the first transfer at r+2 and
       at r+3.
   * - 11
     - A staged bubble came back as a valid word with old data. The SRAM
       holds no valid bits, so a released lane takes its valid bit from the
       read mask. A bubble under the write mask wrote the data last held on
       its output, and its release emitted that data as a valid word with no
       error.
     - blocks sign-off
     - Every lane of a write mask must carry a valid word, a masked bubble is
       a schedule error on ``err_o``, and a released lane is always valid.
     - ``errors`` (masked bubble flagged, later release valid).
   * - 12
     - A park and a staging removal on one output in one step had no defined
       result, because the tile's cycle omitted staging removal. The live word
       could go both into the chain and to the SRAM and the oldest parked word
       be lost. Whether staging and insertion on one output raise an error was
       open as well.
     - blocks sign-off
     - The cycle is switch, park exchange, staging removal, insertion,
       shuffle. Staging takes the word after the exchange, and the
       displacement check looks at the output after removal, so staging and
       inserting one output in one step is legal.
     - ``park`` and ``staging`` with both requests on one output, ``errors``,
       and a case replay from tests/cases.
   * - 13
     - A later review of the park group gates: the group gate puts a third
       gate in series on every park flop's clock, and at least one buffer
       after it to drive 16 chain gates, about 31 ps at SS by the library's
       tables. If the tree balances to that branch, tile insertion grows by
       as much and the root gate's same-cycle enable loses it.
     - misses a target (estimate)
     - No change. The tile re-closed with the group gates shows a mean
       insertion of 215.5 ps at SS, below the 224 ps before them and the
       250 ps cap, and the root-gate enable keeps +45.8 ps in the flow.
     - Tile sign-off (clocks, slack) and the flow's root-enable report, run
       record 005.
   * - 14
     - A later review of the block scan order: with the tile's chain first,
       by-location stitching could end a top segment on the first stage of a
       synchronizer, which would then drive the long wire to the block pin.
     - minor
     - Stitching keeps each synchronizer's second stage right after its
       first, in both orders, and the crossing check of sign-off fails a
       chain that ends on a first stage.
     - Top sign-off crossings, and ``make check-scan``, which traces all 33
       chains.
   * - 15
     - A later review of the upright SRAMs: their supply pins are horizontal
       M4 bars 8.17 um long, which only vertical straps landing over the
       macro can reach. With M7 straps alone some SRAMs would get no strap of
       one rail, and one strap per rail drops about 2.3% along the bars at
       8 mW, over the top's 1.9% share.
     - blocks sign-off
     - Each SRAM has a grid of its own: M5 straps across its M4 bars, M6
       straps to the M7 straps above. The top's sign-off drop run still read
       2.01% (VDD) and 2.24% (VSS) at the SRAMs, so that grid was made denser
       (run record 007).
     - Top sign-off grid and drop, run records 006 and 007.
   * - 16
     - A later review of flat timing: the block's port budgets count from the
       mean clock arrival over all its registers, 88% of them in the tiles,
       and the routed tiles were clocked 12.9 ps ahead of the top's registers
       at FF. Flat timing then read -2.8 ps of hold on ``ctrl_i`` into
       ``u_ctrl_bus`` while the top alone passed.
     - blocks sign-off
     - The tree aims the tiles' trunk at FF, corrected for what the
       global-route estimate misses, and the routed repair measures the
       offset again on extracted wires and adds a buffer ahead of the trunk
       or the register tree where it takes more than 0.6 of the ports' hold
       room at FF or setup room at SS. The setup margins cover the tiles'
       lag of about 10 ps at SS, which no trunk delay can remove because the
       tile's latency scales more over the corners than the top's tree.
     - ``make check-flat``, which reports and fails each class of path, run
       records 008 and 011.
   * - 17
     - A later review of the top's hold cells: 20,234 of its 52,494 own cells
       were hold cells, more than a third of them behind tile outputs and the
       staging SRAM inputs.
     - costs area and power
     - The balance above took the top to 19,710 hold cells (1,431.5 um2). The
       rest come from the inputs' 0 ps minimum delay, the derates on the
       unshared clock paths of tile and top, and the SRAM's 50 ps hold. A
       larger cut needs useful skew at the input registers and an early
       branch of the tree to the SRAMs.
     - ``make hold-cells``, run record 008.
   * - 18
     - A later review of the own checks' extraction: it did not load the
       platform's layer resistances, which the technology LEF leaves out, so
       the own flat, power and drop checks and the hand-off SPEF timed wires
       with guessed resistances. The block's views then differed by up to
       17 ps from timing of their own layouts.
     - misses a target
     - The extraction loads the platform's layer values.
     - ``make check-views``, which holds every view to its layout, run
       record 011.
   * - 19
     - A later review of the mutant survivors: a lost error check in one lane
       of one tile shows only if that lane errs alone, and top mutant 104 of
       a second draw, which drops one lane's insertion check in tile 1,
       survived.
     - minor
     - A lane sweep in the ``errors`` run caught 104 but let two control
       mutants of tile 0 survive, so it was taken back. Row 23 closes 104.
       The other survivors change only SRAM pins or clock gate enables, never
       a port, and run record 009 gives the reason for each.
     - Mutants with two draws on each level, run records 009 and 011.
   * - 20
     - A later review of the bench time: the bench took 36 s of the 40 s that
       sign-off allows for all its runs, and the gate-level and mutant checks
       repeat it, so a slower host could time out.
     - minor
     - Ring accesses are shared, and the scoreboard skips idle tiles and
       checks each output in one pass. The bench takes 20.7 s with the same
       runs and checks.
     - Sign-off bench check, run records 009 and 011.
   * - 21
     - A later review of the DRC check: the deck runs on a sample of windows,
       36 of the tile's 84 and 190 of the top's 950, and favours windows with
       the top's own wire, so a marker in a window never drawn would pass.
     - minor
     - Further draws: all 84 tile windows were checked over ten draws, and
       three draws of the final top checked the windows listed in run record
       010, with no marker. The rest of the top stays unchecked, most of it
       inside the tiles.
     - drc with ``--seed``, run record 010.
   * - 22
     - A later review of the staging SRAM enables: the specification enables
       the SRAMs only on steps that park or release, but no bench check held
       their pins, and three mutants that enable an SRAM on other steps
       (top 18, 90 and 107) survived.
     - misses a target
     - The SRAM model publishes its enables and counts its clock edges, and
       the bench finds each tile's SRAM by the ``u_stage_ramN`` in the
       model's instance path, which the netlists keep. On every edge it
       compares both ports with the scoreboard's plan.
     - Every bench run, on the RTL and on both levels' netlists,
       ``make sim-sram-bad``, mutants, run record 013.
   * - 23
     - A later review of the errors run: a lost error check in one lane
       showed only if that lane erred alone or after an earlier lane under a
       full mask, which the run left to chance. Top mutant 104 of a second
       draw survived, and a lane sweep lost top mutants 95 and 100.
     - minor
     - Each tile takes 64 slots, one for each lane, kind of error and group
       parity, each alone between two captures of the flags. A third draw's
       mutant 13 also added a check that ``err_clear`` alone clears the
       flags. Survivors of three draws on both levels are explained.
     - ``errors``, mutants with three draws on each level, run record 013.
   * - 24
     - A later review of the power runs: the idle run opened its window
       after reset with no word ever sent, so 50.6% of the block's signals
       were unknown through it (23.6% at quarter load), and their leakage
       and the closing of the gates after traffic were not measured.
     - minor
     - Both runs start with full load until every data, park and staging
       register holds a word, then stop the words with the last settings
       held and drain before the window. No signal stays unknown.
     - ``make check-power``, ``make power-tables``, run records 014 and
       017.
   * - 25
     - A later review of the hand-off: the block's constraints sourced a
       procedure of the sign-off installation to find the reference of the
       port budgets, and chip integration has no such file.
     - costs a redesign later
     - ``make handoff-sdc`` writes each level's constraints for each mode
       and corner with the register that the procedure picked written out.
       The flow keeps its own constraints.
     - ``make check-handoff-sdc``, which holds every port's slack under
       both sets to 0.001 ps, run records 015 and 017.
   * - 26
     - The DRC windows of row 21 that were never drawn at the top.
     - minor
     - Eleven further draws of the final top: 557 of 950 windows checked,
       no marker. 117 windows outside the tiles stay unchecked, most of them
       over the SRAMs.
     - drc with ``--seed``, run record 016.
   * - 27
     - A later review of the release: the bench's recorded figures, the
       release runs and the layouts had to follow the changed bench.
     - minor
     - The bench's figures were recorded again, and one clean
       ``make signoff`` run with the release bars rebuilt both levels and
       ran every check.
     - Run record 017, which compares the layouts' digests with release
       1.0's.
   * - 28
     - Review of the hold recovery at the top: clocking the east registers
       20 to 25 ps after the mean makes their late-derated capture of tile
       7's outputs that much later at FF, so its 1,280 data paths and the
       gate enables behind tile 7's valid bits lose that hold, about 2,000 to
       2,600 more delay cells, and a late branch with no bound at SS can pass
       the 44.4 ps skew bar.
     - misses a target
     - The east registers stay on the mean. They are fed from tile 7's trunk
       net through a chain as long as the tile's latency, so that launch and
       capture share the trunk, and the routed repair trims the chain to the
       mean at FF.
     - Tile outputs to the top's registers: 889 delay cells against 4,385;
       east registers -4.8 ps at FF against the reference registers; flat
       hold into the east registers +10.2 ps; every port register within
       the bar (33.5 ps at SS). Run records 019 and 020.
   * - 29
     - Clocking the control bus 20 to 25 ps early lowers its early-derated
       launch into every tile by 0.95 S: the into-tile hold of +24.5 ps at
       FF falls to +5.5 ps at S = 20 and +0.7 ps at S = 25, under the
       +10 ps floor, and the frozen tile then needs delay cells on the 3,072
       ``ctrl_i`` nets and on the 1,280 nets from the west registers into
       tile 0.
     - misses a target
     - A group that launches into a tile moves at most (its worst launched
       hold - 10 ps) / 0.95: the west registers and the cross registers aim
       at 15 ps. The park registers stay for their enables' setup, and the
       staging-request registers for their request logic's setup and hold in
       flat timing.
     - West registers -10.6 ps and cross registers -18.1 ps at FF; flat hold
       into the tiles +19.5 ps. Run records 018 to 020.
   * - 30
     - Removing about 10,000 delay cells takes about 6 mW from full load and
       little from quarter load, so the quarter-load ratio (37.3%) rises
       towards the 40% limit.
     - risk
     - The expected rise is stated in the plan, and the power check runs on
       the new layout.
     - ``make check-power`` on the release layout: full load 235.06 mW
       (237.16 mW before), quarter load 37.7% of it (37.3%), idle 1.5%
       (run record 020).
   * - 31
     - An SRAM clock branch early enough to clear the SRAM's 50 ps write
       hold takes the same amount from the SRAM's read data into the tile's
       staging register, on a typical-only view.
     - risk
     - The read data's hold was measured first: 171.4 ps at FF in release
       1.1. The SRAM gates are fed from their own tile's trunk net and lead
       the registers by 57 ps at FF.
     - SRAM read data into the tiles +143.6 ps of hold at FF on the flow's
       timing (``make hold-room``); tile outputs to the SRAMs need 3 delay
       cells against 1,985. Run records 018 to 020.
   * - 32
     - Review of the first-error capture (release 1.3): release 1.2 ignores
       ``sr[15:10]`` on update, and its own ring run writes ones there and
       expects 0 back. A single new bit at ``sr[10]`` would turn the capture
       on, read back 0x054B for 0x014B, and put the capture in place of the
       sticky flags until the next write.
     - blocks sign-off
     - ``sr[15:10]`` becomes ``err_mode``: only 6'b000001 selects the
       capture, and every other value selects the sticky flags and reads
       back 0.
     - Release 1.2's ``ring`` run, unchanged, passes on the patched RTL and
       on the ECO's netlists; ``first_error`` writes ones into
       ``sr[15:10]`` during an error run and reads the flags and 0 back.
       Run record 023.
   * - 33
     - Both mode SDCs name each synchronizer's first stage for its one-period
       maximum delay and cut hold, and set no clock groups. With the
       constraints frozen, the path from the new ring flop (5 ns) into the
       new first stage (888.8 ps) is timed as synchronous and fails setup at
       SS, and a hand-off SDC copied from release 1.2 passes the error on.
     - blocks sign-off
     - The patch of both SDCs in ``eco/`` adds ``u_err_first_sync``'s first
       stage. The ECO's sign-off configuration and release 1.3's hand-off
       constraints use the patched copies, the status register stands in
       ``u_err_flags`` under the existing crossing entry, and the new
       crossing is listed.
     - ECO sign-off ``slack``, ``sdc``, ``exceptions`` and ``crossings``;
       ``make eco-check-handoff-sdc``. Run record 023.
   * - 34
     - Clearing the delay by when each report was made lets a clear fall in
       the middle of a wave: with errors at tiles 0 and 3 in every wave, the
       wave in flight keeps tile 3's report and loses tile 0's, so the
       capture names tile 3, the consequence. A ring reset alone, which ends
       ``err_clear``, does the same.
     - misses a target
     - The capture stays clear for 14 core cycles after ``err_clear`` falls
       or a core reset ends, so it takes only a wave whose every report was
       sampled after the clear.
     - ``first_error``: ``err_clear`` falling in each of 16 consecutive core
       phases, and once ended by a ring reset, reads tiles 0 and 3 every
       time; with a hold-off of 13 the run fails (58 mismatches). The
       model's tests check the same edges.
   * - 35
     - The eight status bits cross to ``ring_clk`` independently. When a
       capture sets two bits at one core edge, an update between their
       arrivals gives a partial vector (0x04 for 0x24).
     - misses a target
     - The interface document and the integration notes state that two
       successive reads that agree give the capture; a read is at least 33
       ring cycles long, so a partial value never repeats.
     - ``first_error`` reads a capture of tiles 2 and 5 at the third ring
       edge, where its checker opens exactly bits 2 and 5, accepts the four
       mixes and refuses the other 252, then reads until two reads agree on
       0x24.
   * - 36
     - A new clock gate fed from below a gate of ``u_ctrl_bus`` stops the
       delay whenever the sequencer holds settings, and a report is lost.
       Load that the new cells add to existing nets moves release 1.2's thin
       margins.
     - risk
     - The new gates take their clock from an ungated leaf of the register
       tree, through a copy of that leaf's buffer of their own, and their
       scan enables from a buffer of their own, so each frozen net gains one
       load. The repair acts on the ECO's nets alone, and every class of
       flat timing is compared with release 1.2's.
     - ``first_error``: an insertion error with ``ctrl_upd_i`` low for
       every tile through the whole delay is captured. Sign-off hold and
       flat timing by class against release 1.2 in run records 022 and 023.
   * - 37
     - One sign-off DRC run checks about a fifth of the top's 10 um windows,
       so most windows that the ECO touches go unchecked.
     - risk
     - Seeded draws run until every window with a new cell or a rerouted
       net has been checked.
     - Release 1.3's ``scripts/eco_windows.py`` listed the ECO's
       windows; run record 023 gives the draws that checked them.
   * - 38
     - Review of the respin (release 2.0): a larger tile-to-tile minimum
       delay X gains X - 20 ps on each west bit, which needs 8 ps, but a
       tile's east outputs change about 36 ps after the reference at FF,
       so above X = 26 ps the repair's margin pads all 1,280 east outputs
       of every tile, and the top's early groups would need cells back.
     - misses a target
     - The contract stays at 20 ps. The west registers' earlier clock is
       the remedy, and the hold cells are counted over eight tiles and the
       top.
     - ``make hold-cells`` by class for the tile and the top, before and
       after. Run records 025, 026, 028 to 030: the top's 9,763 of run
       record 028 fell to 9,210 once the routed stage took back its surplus
       cells; the tile's 992, the top's 9,210 and the block's 17,146 meet
       their targets inside the release run.
   * - 39
     - A clock port with a stated latency as the tile's reference is wrong
       by about 70 ps at one corner (a tree about 135 ps deep at FF and 205
       ps at SS). Naming the flow's register unchanged gives sign-off's
       worst output -14.2 ps, and the change moves every figure of the hold
       remedy and the top's offsets.
     - blocks sign-off
     - The tile's constraints name ``u_east.g_word[114].data_q[2]``, whose
       latency each timer reads at each corner, with each budget shifted by
       that register's offset from the mean so that sign-off's budget check
       still holds. The outputs are closed against it, and the top's group
       offsets are measured again.
     - The ten worst outputs in the flow's timer and in sign-off, side by
       side, in run record 024; the tile's sign-off setup at SS; flat
       timing out of the tiles in run records 027 and 028. The flow's timer still
       finds 33 outputs short, listed in ``signoff/pending``.
   * - 40
     - An earlier branch for the west registers takes 0.95 S from every
       path they launch and 5% of the common clock path that it removes. In
       shift mode every chain hop from a west register into another group
       loses the same, and a chain stitched by place has 256 to 1,280 such
       hops. The list of remaining classes left out 165 cells.
     - misses a target
     - S is bounded by the functional and shift hold of every launched
       path with the lost common path counted, the west registers stand
       together in their chains, the offset at SS is held to the 44.4 ps
       bar, and every class is listed.
     - ``flow/checks/west_room.tcl`` before S was chosen; hops from a west
       register into another group fell from 104 to 3; scan check, hold
       cells by class and port-register skew at SS, TT and FF. Run record
       025.
   * - 41
     - The tile's whole clock passes its root gate, so it has no ungated
       leaf: spare flops on one would need a new ungated net in all eight
       tiles, and flops left out of the chains break full scan and the
       chain check.
     - risk
     - Spare flops take their clock from a leaf below a clock gate of their
       own level (a park gate's in the tile) and are stitched into their
       local chains.
     - ``make check-scan`` and ``check-gating`` with the spares, and the
       idle power ratio. Run records 026 to 028.
