=================
Hoya-BFN releases
=================

Release 2.0
===========

Release 2.0 is a respin of the whole block. Release 1.3's first-error
capture, which stood as patches and an ECO on release 1.2's routed top, is
now part of the RTL, the bench, the model and both top SDCs, and the normal
flow synthesizes, places and routes it. The respin also counts the tile's
port budgets from one named register, clocks the tile's west boundary
registers early to recover their hold cells, and places spare cells at both
levels. The function, the ports, the pins and both outlines are release
1.3's, so chip integration only swaps views. Release 1.3 is rebuilt and
signed off from its own commit, 0da54ea.

One clean ``make signoff SIGNOFF_FLAGS="--release -j 5"`` of commit
d4be46d into an empty build folder exited 0 with every own check passing
(run record 030)::

    SIGNOFF PASS bfn_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS hoya_bfn: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: own checks and sign-off runs done, status 0

Two runs with ``--record`` came before it: commit cb5b928 (run record
027) and commit 69dc937 (run record 028), whose top kept 9,763 hold cells.
Commit d4be46d takes back the top's surplus hold cells on the routed
database (run record 029) and leaves the tile as it was. Commit e927153
moves the place and route tool's own options and commands from the layout
scripts into ``tools/``. Its own clean release run built the same DEF and
GDS at both levels, passed in the same way, and gave the same figures
(run record 031).

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Why, and what it gives
   * - The capture is in ``rtl/``, ``tb/``, ``model/`` and both top SDCs,
       and its crossing in the top's sign-off configuration
     - One design, built and signed off at two levels by the normal flow.
       ``eco/``, the ECO's stages, configuration and targets are gone.
   * - The south band keeps release 1.3's height of 12.672 um
     - The capture's cells would have grown the band to 12.864 um and the
       block to 183.600 um. The block stays 490.752 x 183.330 um.
   * - Each tile's delay line is laid under its tile in the south band,
       walking west from the tile's error pin
     - Placed freely, all 56 line registers gathered beside the flags,
       since each feeds the line gate's enable; fences for them broke
       global placement (run record 026).
   * - The tile's constraints name ``u_east.g_word[114].data_q[2]`` as the
       reference of every port budget, shifted by its offset from the mean
       as each timer reads it
     - The flow, sign-off, the views and the hand-off SDC count from the
       same register at every corner; each timer had chosen its own. The
       hand-off SDC writes the offsets as numbers (run record 024).
   * - The tile's west gates get a branch of their own one buffer stage up
       the tree, and the chains keep the west registers together
     - The west registers run 18.0 ps ahead of the mean at FF. The west
       ports' 1,359 hold cells fall to 34 and the tile's to 992 from 2,197;
       hops from a west register into another group fall from 104 to 3
       (run record 025).
   * - Hold repair in the tile pads only missed ends, and the routed stage
       pads scan hops under 7 ps at FF
     - The tile's sign-off hold stays at +5.8 ps.
   * - Groups of spare cells, fixed after global placement
     - 21 groups in the tile and 24 in the top, each with two scan flops
       on a leaf gate in their local chain, tie cells, inverters, buffers,
       NAND2, NOR2, AOI22, OAI22 and an AO22 for the mux, about 1% of the
       cell area (``doc/spare_cells.rst``).
   * - The top's routed stage slows the input buffers of hold-short ports
       to RVT, takes out hold cells whose ends keep 5 ps over the margin
       without them, merges pairs in series into one HB4, and pads the
       memory inputs and the scan hops from the tiles under 20 ps at FF
     - Each repair round had padded the ends that missed with whole cells,
       and 1,799 pairs in series were left. The top's hold cells fall from
       9,763 to 9,210, and its sign-off hold rises from +8.525 to +8.857
       ps, because sign-off reads the memories' inputs up to 10 ps shorter
       than the flow's timer (run record 029).
   * - ``make check-pins`` and ``make hold-cells`` hold the abstracts to
       release 1.3's pins and the hold cells to their targets
     - Both run inside ``make signoff`` and were seen to fail on a moved
       pin and a lower bar.

Figures against release 1.3
---------------------------

============================================  ====================  ====================
Figure                                        Release 1.3           Release 2.0
============================================  ====================  ====================
Tile placed cells (spares apart)              26,503                25,534
Tile hold cells (area, um2)                   2,197 (177.5)         992 (77.0)
Top own cells, placed (spares apart)          41,345                40,966
Top hold cells (area, um2)                    9,310 (761.4)         9,210 (763.5)
Block hold cells                              26,886                17,146
Standard-cell power at full load (mW, TT)     235.10                230.95
Idle and quarter-load ratios                  1.5%, 37.7%           2.0%, 38.2%
Sign-off setup at SS, tile / top (ps)         +14.6 / +22.9         +18.2 / +29.8
Sign-off hold at FF, tile / top (ps)          +5.3 / +8.968         +5.8 / +8.857
Tile port-register skew at SS (ps)            11.4                  40.0
Flat setup from ports at SS (ps)              +15.4                 +18.8
Flat hold at FF from ports (ps)               +7.5                  +7.1
Flat hold at FF inside tiles (ps)             +5.4                  +6.8
Flat hold at FF into tiles (ps)               +19.5                 +11.2
Flat hold at FF out of tiles (ps)             +10.2                 +13.1
Flat hold at FF to ports (ps)                 +17.9                 +12.5
Flat hold at FF inside the top (ps)           +10.1                 +10.1
Block drop at 1.25x full load, VDD / VSS      2.003% / 2.074%       2.100% / 2.172%
============================================  ====================  ====================

Known limitations of release 2.0
--------------------------------

Release 1.2's and 1.3's limitations below still hold where they concern
the design, with these changes and additions. Those of the ECO itself
(its windows, its late clock leaf) are gone with it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Limitation
     - Figure and reason
   * - Hold at the top and from the ports
     - The top's sign-off hold at FF is +8.857 ps, under release 1.3's
       +8.968 ps, on the scan input of ``park_q[82]`` of ``u_ctrl_bus``, a
       hop of the top's own chain that the flow's timer reads at +10.2 ps.
       Flat hold from the block's ports is +7.1 ps, under release 1.3's
       +7.5 ps, because flat timing counts the budgets from a register
       whose early clock arrival at FF lies about 4 ps before that of the
       flow's reference. A higher margin at the ports' ends would take the
       top's hold cells over 9,310 (run record 029). Delay cells on the
       top's 90 scan hops under 11 ps gave +9.416 ps with 9,300 hold cells,
       but moved flat timing's reference 1.5 ps earlier, so flat hold from
       the ports fell to +5.5 ps and into the tiles to +9.6 ps, and they
       were not taken (run record 031).
   * - Tile outputs in the flow's timer
     - The flow's timer finds 33 outputs short by up to 12.5 ps at SS,
       while sign-off gives the worst +18.2 ps. That timer splits each
       clock pin's early and late arrival by 43 to 47 ps at SS and credits
       back only the common path, so its window for an output between
       setup at SS and hold at FF is negative. The register alone was
       refused by sign-off's budget check, the register with its offsets
       leaves the 33, and moving its gate to the east registers' nearest
       leaf gained at most 2 ps and was set aside (run records 024 and
       025).
   * - Tile port-register skew
     - The west registers lie up to 40.0 ps from the mean at SS, against
       the bar of 44.4 ps (11.4 ps in release 1.3).
   * - Spare cells listed in neither sign-off configuration
     - Sign-off's structure check finds no constant output and no unread
       input among them, and an ``[[allow]]`` entry for ``spare_g*`` fails
       because it matches nothing. A tile spare flop hangs on a park gate,
       and the top's avoid the columns' data gates, because on other gates
       sign-off's equivalence left one spare flop of a group undecided.
   * - DRC coverage
     - The seeded draws of run record 027 cover the tile. The release run's
       sample and 30 seeded draws checked 770 of the top's 950 windows and
       327 of the 352 outside the tiles; 25 windows of the north band, over
       the staging SRAMs and the tiles' staging ports, have not been drawn
       (run record 030).
   * - Sequence for both resets untested
     - When both resets are asserted, ``core_rst_n`` must stay low until at
       least 4 ``ring_clk`` cycles after ``ring_rst_n`` falls, or the core
       can leave reset with the configuration from before it. No bench run
       applies that sequence from another configuration. ``reset_both``
       lowers both resets together from the reset configuration with a
       4-cycle core reset, and the bring-up from a random start state sends
       no traffic until the configuration has crossed.
   * - Sign-off reads some hold ends shorter than the flow's timer
     - By 2 to 5 ps behind several clock gates and up to 10 ps at the
       staging SRAMs, whose ICGx4 the flow's timer reads 7 ps faster. The
       top's routed stage keeps guards of 5 and 10 ps for them (run record
       029).

Release 1.3
===========

Release 1.3 adds a capture of the first wave that had a schedule error,
read over the configuration ring, as a functional ECO on release 1.2's
routed top. Release 1.2's RTL, bench, model, constraints and flow are
unchanged, and ``make`` rebuilds its tile and top byte for byte. The change
stands in ``eco/`` as patches of the RTL, the model, the bench, the reset
bench and both mode SDCs, and a scripted ECO (``make eco-layout``) applies
it to the rebuilt top. The clean ``make signoff`` run of run record 023 gave::

    SIGNOFF PASS bfn_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS hoya_bfn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS hoya_bfn_eco: 31 passed; not applicable: antenna, rebuilt, faults

Six of its own-check targets could not start in the clean build, because
the ECO's extraction wrote its log into a folder that only the frozen
top's checks create. After the fix they ran in the same build folder on
the same layouts and passed (run record 023).

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Why, and what it gives
   * - ``sr[15:10]`` becomes ``err_mode``; 6'b000001 reads the first-error
       capture in ``sr[23:16]``, every other value the sticky flags
     - The flags say which tiles erred since the last clear, but not which
       wave erred first; a fault at one tile causes errors in later tiles
       and waves. A write of ones into the old reserved bits still reads
       back 0 and keeps the flags (interface document, section Error flags
       and first-error capture).
   * - Each tile's report is delayed by 2(7-k) cycles, and the first
       aligned wave after a 14-cycle hold-off is held
     - The capture holds one whole wave, every report of which came after
       the last clear, so a clear in the middle of a wave cannot make it
       name a consequence (design review, row 34).
   * - The ECO is planned from the two synthesized netlists by
       random-pattern values and applied to the routed database
     - 307 cells added, 1 removed, none moved or resized, 372 nets
       rerouted, with a ``[frozen]`` table and goals in
       ``signoff/hoya_bfn_eco.toml`` (run records 021 and 022). The place
       and route tool's own netlist update would have rebuilt the scan
       chains, the clock tree and the hold cells.
   * - The new registers have a clock leaf of their own, behind two delay
       buffers, and a scan enable buffer of their own
     - Each frozen clock and scan enable net gains one load. New registers
       at or ahead of the registers' mean pull the port budgets' reference
       earlier; clocked late, they leave sign-off hold at release 1.2's
       +8.968 ps (run record 022).
   * - Both mode SDCs name the new synchronizer's first stage
     - The ring's ``err_mode`` bit crosses into ``core_clk`` like the other
       settings (design review, row 33).

Figures against release 1.2
---------------------------

============================================  =================  ====================
Figure                                        Release 1.2        Release 1.3 (ECO)
============================================  =================  ====================
Top own cells, placed                         41,039             41,345
Top hold cells (area, um2)                    9,254 (757.5)      9,310 (761.4)
Block flops, behind a clock gate              59,762, 99.93%     59,841, 99.93%
Standard-cell power at full load (mW, TT)     235.06             235.10
Idle and quarter-load ratios                  1.5%, 37.7%        1.5%, 37.7%
Sign-off setup at SS, top (ps)                +21.9              +22.9
Sign-off hold at FF, top (ps)                 +8.968             +8.968
Flat setup from ports at SS (ps)              +14.9              +15.4
Flat setup inside the top at SS (ps)          +129.9             +60.0
Flat setup out of tiles at SS (ps)            +125.4             +38.7
Flat hold at FF from ports (ps)               +7.1               +7.5
Flat hold at FF inside tiles (ps)             +5.4               +5.4
Flat hold at FF into tiles (ps)               +19.5              +19.5
Flat hold at FF out of tiles (ps)             +10.2              +10.2
Flat hold at FF to ports (ps)                 +21.7              +17.9
Flat hold at FF inside the top (ps)           +10.1              +10.1
Longest core scan chain (flops)               1,866              1,882
Block drop at 1.25x full load, VDD / VSS      2.003% / 2.074%    2.003% / 2.074%
============================================  =================  ====================

Known limitations of release 1.3
--------------------------------

Release 1.2's limitations below still hold, with these changes and
additions.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Limitation
     - Figure and reason
   * - Sampled DRC windows of the ECO
     - Every one of the 23 windows that hold a new cell or a rerouted net
       was checked, by seven draws (six seeded and the release run's), with
       no marker; the draws together checked 415 of the ECO top's 950
       windows (run record 023). The windows away from the ECO keep release
       1.2's coverage, since their layout did not change.
   * - Delay lines beside the flags
     - The plan walked each delay line along the south band from its tile.
       The lines stand beside the sticky flags in the south-west corner,
       where every tile's ``err_o`` wire already ends, so the tiles' reports
       travel that wire before the delay, and the flops share four gated
       clock nets of 14 registers.
   * - Late clock of the new registers
     - The new registers are clocked about 55 ps after the registers' mean
       at FF on purpose, to keep the ports' hold. Their scan hops from the
       frozen top carry 56 delay cells.
   * - Lower setup on the capture's paths
     - Flat setup inside the top at SS falls from +129.9 to +60.0 ps (the
       core reset into the capture) and out of the tiles from +125.4 to
       +38.7 ps (a tile's ``err_o`` into the delay's clock gate enable),
       both above the +10 ps floor.
   * - Partial reads of the capture
     - The eight status bits cross into ``ring_clk`` independently, so a
       read within two ring cycles of a change can show part of it. Read
       until two successive reads agree. The bench shows the rule with a
       checker that allows each bit its own edge, which the RTL simulation
       never exercises.
   * - What the first_error run leaves out
     - A ring reset ends a clear in one phase only, not in 16. The latency
       of ``err_mode`` is checked from 1 to 0 at four ring edges and from
       0 to 1 at two and four, not at three. No read falls one ring edge
       after a change, and the branch in which the first two reads differ
       never runs. The cascade is planned by the bench, not caused by the
       first error, and ``ctrl_upd_i`` stays low for most of the run. The
       bench's model of the capture and the reference model's follow one
       reading of the interface document, so a misreading common to both
       would not be seen. The reference model has no metastability.
   * - Mutants in the new logic
     - The sign-off draw of the ECO's configuration put two of its 58
       mutants into the new logic (one caught, one proved equivalent); the
       survivors are release 1.2's 101, 102 and 108.

Release 1.2
===========

Release 1.2 recovers most of the top's hold cells through its clock plan. It
changes no RTL, no bench and not the tile, whose layout is that of release
1.1 byte for byte. The top's layout scripts and the documents change, and
the top's functional constraints gain four lines through which only the
layout flow may name its own reference register. Both levels passed the
release runs of the sign-off command in the clean ``make signoff`` run of
run record 020::

    SIGNOFF PASS bfn_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS hoya_bfn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Why, and what it gives
   * - Hold is repaired once, at routing, padding only the ends that miss
       the margin, with RVT delay cells of two to four stages
     - The tree stage's repair and the routing stage's each added their own
       cells to the same paths, and both padded ends that already met their
       margin. One RVT cell of 26 to 46 ps at FF now covers most bits (run
       records 018 and 019).
   * - The west registers and the control bus's cross registers run about
       11 and 18 ps ahead of the other registers at FF, on branch buffers
     - A port bit needs about 43 ps of hold delay against the mean; the
       offset takes part of it. Each group stays within the hold of its
       paths into the tiles (specification, section Clock plan).
   * - The east registers are fed from tile 7's branch of the trunk
     - Launch and capture of tile 7's outputs share the trunk, so the
       derates act only below it: 889 delay cells between the tiles'
       outputs and the top's registers, against 4,385.
   * - Each staging SRAM's clock gates are fed from its own tile's branch
       of the trunk, 57 ps ahead of the registers at FF
     - The tile's write data meet the SRAM's 50 ps hold without delay cells
       (3 left, against 1,985), and the read data keep 143.6 ps of hold into
       the tile.
   * - The routed repair trims the groups and the east registers' chain,
       repairs hold again against the reference that sign-off and flat
       timing take at FF, and pads the scan hops from the tiles into the top
     - Every class of flat timing and both sign-off slacks stay at or above
       the lower of their release 1.1 figures and +10 ps (run record 019).
   * - The final stage reports the top's clocks at SS, TT and FF and stops
       on a port register beyond the 44.4 ps skew bar
     - The bar is held at every corner in the project's own clock report
       (33.5 ps at SS, 24.5 ps at TT, 19.7 ps at FF).
   * - New measuring commands: ``make hold-room``, ``make hold-cell-table``,
       and the classes of ``make hold-cells``
     - They gave the diagnosis of run record 018 and judged each attempt.

Figures against release 1.1
---------------------------

============================================  =================  ====================
Figure                                        Release 1.1        Release 1.2
============================================  =================  ====================
Top hold cells                                19,710             9,254
Their area (um2)                              1,431.5            757.5
Hold cells' power at full load, block (mW)    11.86              9.56
Top own cells, placed                         50,525             41,039
Block cells, placed                           262,549            253,063
Standard-cell power at full load (mW, TT)     237.16             235.06
Idle and quarter-load ratios                  1.3%, 37.3%        1.5%, 37.7%
Sign-off setup at SS, top (ps)                +22.9              +21.9
Sign-off hold at FF, top (ps)                 +7.9               +9.0
Flat setup from ports at SS (ps)              +6.6               +14.9
Flat hold at FF from ports (ps)               +6.3               +7.1
Flat hold at FF inside tiles (ps)             +5.4               +5.4
Flat hold at FF into tiles (ps)               +24.5              +19.5
Flat hold at FF out of tiles (ps)             +14.1              +10.2
Flat hold at FF to ports (ps)                 +12.9              +21.7
Flat hold at FF inside the top (ps)           +8.3               +10.1
Port-register skew, SS / TT / FF (ps)         8.2 / 7.3 / 8.0    33.5 / 24.5 / 19.7
Top's sign-off drop, VDD / VSS                1.598% / 1.574%    1.591% / 1.567%
Block drop at 1.25x full load, VDD / VSS      2.014% / 2.081%    2.003% / 2.074%
============================================  =================  ====================

The figures of release 1.1 are those of run record 017, those of release
1.2 of run record 020. The block's hold-cell power includes that of the
eight tiles' own hold cells, about 7.2 mW in both releases, so the top's
fell from about 4.7 mW to 2.3 mW.

Known limitations
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Limitation
     - Figure and reason
   * - Sampled DRC windows at the top
     - The sign-off deck runs on a sample of windows. Every one of the
       tile's 84 windows was checked over ten draws (run record 010), and the
       tile's GDS is that of release 1.0. Nine draws of the new top, eight
       with ``--seed`` and the release run's own, checked 478 of its 950
       windows with no marker: 325 of the 482 outside the tiles and 153 of
       the 468 over them. 157 windows outside the tiles were never drawn,
       73 of them in the north band over the SRAMs (run record 020).
   * - Typical-only SRAM view
     - The staging SRAM has a typical timing and power view only. Paths into
       and out of it are derated by 10% at every corner, and its power
       (Liberty energy plus the specification's 2.0 mW each) is an estimate.
       The SRAM's clock now leads the registers by 57 ps at FF, and its read
       data keep 143.6 ps of hold into the tiles on that view.
   * - No SRAM layout
     - The SRAM model has no drawn layout, so the GDS holds an empty
       abstract cell for it, and DRC and LVS see only its LEF pins.
   * - LVS without devices
     - The PDK has no LVS deck. Sign-off traces the GDS's metal and vias to
       the cells' pins and extracts no device.
   * - No ATPG patterns
     - The flow generates no test patterns. The own scan check shifts a
       pattern through every chain (integration notes, section Test).
   * - Hold cells
     - 9,254 of the top's 41,039 own cells (757.5 um2) are hold cells,
       7,079 of them behind the data and control ports. The park registers
       of the control bus stay on the tree, because their gates' enables
       keep too little setup at SS, and most port bits still need one delay
       cell. The tile keeps its 2,197 hold cells, nearly one on each west
       input; run record 018 says what cutting them would take.
   * - Narrow timing margins
     - Flat timing keeps +10.2 ps of hold out of the tiles and +5.4 ps
       inside them at FF, and sign-off +9.0 ps of hold at FF on the top.
       Sign-off's own extraction reads some of the top's clock nets up to
       4.5 ps later than the flow's, which the flow covers with its 10 ps
       hold margin and with a delay cell on each scan hop from a tile that
       comes within 5 ps of it.
   * - Reference register of the flow's second hold repair
     - The routed repair repairs hold once more against the register that a
       run at FF alone takes as the port budgets' reference, and names it to
       the constraints through a variable that only the flow sets. Sign-off,
       flat timing and the hand-off constraints read the constraints as
       before, and the hand-off files keep those four lines, which act only
       when a session sets ``::core_reference_pin``.
   * - Scan chains cross between groups
     - The chains are stitched by place, so the south band's chains pass
       between cross and park registers many times, and each crossing sees
       the cross registers' offset. Only the chains' ends are kept off the
       early registers. Placing each group's registers together in its
       chains raised the count by about 1,400 (run record 019).
   * - Repeatability of the hold-cell count
     - The flow repeats at a fixed thread count, but a change before the tree
       moves the repairs' results by several hundred cells (run record 019).
   * - Reference registers of the hand-off constraints
     - The files name the register that the procedure picks in the flow's
       timer on the project's extraction. Sign-off's own sessions pick
       others. In the flow's timer 73 of the tile's outputs miss the tile's
       own partition budget at SS by up to 14.2 ps, where sign-off gives the
       tile's worst output +14.6 ps (run record 015). The block's ports pass
       in both.
   * - Survivors of the mutant check
     - The RTL and the bench are those of release 1.1, and so are the
       mutant draws' results and their reasons (run record 013).
   * - Bench time
     - The bench took 22.1 s (tile) and 25.5 s (top) of the 40 s allowed in
       the release runs, on a loaded machine.
   * - SRAM pin check around resets
     - The bench does not check the SRAM pins on the five edges after an
       edge that may or may not see a core reset, and before the first
       reset.
   * - Error flags of idle tiles
     - Each tile's masked bubble as its last event falls while ``err_clear``
       is set, so it shares a capture with the other tiles. A tile whose
       ``err_o`` does not fall still fails once ``err_clear`` falls.

Release 1.1
===========

Release 1.1 corrects three things that chip integration would find in
release 1.0. It changes no RTL and no layout script, and both layouts are
those of release 1.0: the clean ``make signoff`` run of run record 017
rebuilt them with the same DEF digests. The testbench, the power check's
runs, the hand-off constraints and the documents change. Both levels passed
the release runs of the sign-off command in that run::

    SIGNOFF PASS bfn_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS hoya_bfn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Why, and what it gives
   * - The bench holds every staging SRAM's enables and clock pins to the
       scoreboard's plan on every edge, in the RTL and in both netlists
     - The specification enables the SRAMs only on steps that park or
       release, and no check held the pins. The SRAM model publishes its
       pins, and the bench finds each tile's SRAM by its instance path.
       Top mutants 18, 90 and 107, which enable an SRAM on other steps, are
       now caught (run record 013).
   * - The errors run checks each lane, kind of error and group parity of
       every tile alone between two captures, and that ``err_clear`` alone
       clears the flags
     - Lost checks of single lanes were caught only by chance. Top mutant
       104 of the second draw and 13 of the third are now caught, and top
       95 and 100 no longer depend on the random lanes (run record 013).
   * - The idle and quarter-load runs start with full load and open their
       windows after the words stop
     - No signal of the block is unknown in any power window (50.6% and
       23.6% before), so the idle and quarter-load power are measured from
       real register states. The ratios are 1.3% and 37.3%
       (run records 014 and 017).
   * - The hand-off constraints are written from the routed layouts with the
       reference register of each corner named
     - They no longer source a file of the sign-off installation.
       ``make check-handoff-sdc`` holds every port's slack under them to the
       flow's constraints within 0.001 ps (run record 015).
   * - The interface document states which pins carry no defined value
     - The lanes of ``stg_wdata_o`` outside the write mask, the group
       inputs while their mask is 0, and the SRAM's row, mask and data pins
       while its port is disabled. Most of the surviving mutants change
       only these (run record 013).
   * - Eleven further DRC draws of the top
     - 557 of the top's 950 windows are now checked, against 294, with no
       marker (run record 016).

Known limitations of release 1.1
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Limitation
     - Figure and reason
   * - Sampled DRC windows at the top
     - The sign-off deck runs on a sample of windows. Every one of the
       tile's 84 windows was checked over ten draws (run record 010). Fourteen
       draws of the top checked 557 of its 950 windows, with no marker, and
       117 windows outside the tiles were never drawn, most of them in the
       north band over the SRAMs (run record 016).
   * - Typical-only SRAM view
     - The staging SRAM has a typical timing and power view only. Paths into
       and out of it are derated by 10% at every corner, and its power
       (Liberty energy plus the specification's 2.0 mW each) is an estimate.
   * - No SRAM layout
     - The SRAM model has no drawn layout, so the GDS holds an empty
       abstract cell for it, and DRC and LVS see only its LEF pins.
   * - LVS without devices
     - The PDK has no LVS deck. Sign-off traces the GDS's metal and vias to
       the cells' pins and extracts no device.
   * - No ATPG patterns
     - The flow generates no test patterns. The own scan check shifts a
       pattern through every chain (integration notes, section Test).
   * - Hold cells at the top
     - 19,710 of the top's 50,525 own cells (1,431.5 um2) are hold cells,
       mainly behind the input ports, whose minimum input delay is 0 ps, and
       behind tile outputs (run record 008).
   * - Flat timing margins
     - Flat timing of the whole block keeps +6.6 ps of setup at SS and
       +6.3 ps of hold at FF from the input ports, because the tiles'
       registers run about 11 ps behind the top's at SS and 1 ps ahead at
       FF.
   * - Reference registers of the hand-off constraints
     - The files name the register that the procedure picks in the flow's
       timer on the project's extraction. Sign-off's own sessions pick
       others, which move an output's slack by up to 23.6 ps. Timers also
       count a reference pin differently: in the flow's timer 73 of the
       tile's outputs miss the tile's own partition budget at SS by up to
       14.2 ps (``east_data_o[761]``), where sign-off gives the tile's worst
       output +14.6 ps. The block's ports pass in both (run record 015).
   * - Survivors of the mutant check
     - The default draws leave the top 30 of 30 and 17 of 20 (survivors
       101, 102 and 108) and the tile 30 of 30 and 20 of 20. The second and
       third draws leave the top 26 of 30 and 18 of 20, and 30 of 30 and
       19 of 20, and the tile 29 of 30 and 18 of 20, and 29 of 30 and 17 of
       20. Each survivor changes only a pin that the interface document
       leaves undefined at that edge, or a gated clock net, or shows only
       from a power-up state that the mutant check does not use (top 93 of
       the second draw, which the bench catches from a random start). Run
       record 013 gives the reason for each.
   * - Bench time
     - The errors run now checks every lane alone and takes 13,255 of the
       bench's cycles. The bench took 29.1 s (tile) and 30.8 s
       (top) of the 40 s allowed in the release runs, on a loaded machine.
   * - SRAM pin check around resets
     - The bench does not check the SRAM pins on the five edges after an
       edge that may or may not see a core reset, and before the first
       reset.
   * - Error flags of idle tiles
     - Each tile's masked bubble as its last event now falls while
       ``err_clear`` is set, so it shares a capture with the other tiles.
       A tile whose ``err_o`` does not fall still fails once ``err_clear``
       falls.

Release 1.0
===========

Release 1.0 is the first hand-off of Hoya-BFN to chip integration: the
scheduled butterfly exchange of one processor quadrant, eight hardened
``bfn_tile`` copies and eight staging SRAMs under the block top ``hoya_bfn``,
in ASAP7 at 1.125 GHz. Both levels are signed off from one clean
``make signoff`` run (run record 011), whose figures stand in the README,
and the release runs of the sign-off command passed on both levels on the
same layouts (run record 012)::

    SIGNOFF PASS bfn_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS hoya_bfn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, one module per file, and the SRAM's simulation model
     - ``rtl/``, ``macro/``
   * - Testbench ``hoya_bfn_tb`` with its runs, and the reference model
     - ``tb/``, ``model/``, ``tests/cases/``
   * - Constraints of the functional and scan shift modes, by level
     - ``constraints/``
   * - Synthesis, floorplan, grid, scan, placement, clock tree, routing and
       repair scripts, by level
     - ``flow/``, ``tools/``
   * - Sign-off configuration and the locked limits
     - ``signoff/``
   * - Specification, interface, design review, integration and test notes,
       power guide
     - ``doc/``
   * - Hand-off views, built by ``make handoff``: GDS, routed DEF and
       database, netlists, SPEF, LEF and SS, TT and FF Liberty of both
       levels, and the constraints
     - ``build/handoff/``
   * - Run table and run records
     - ``runs/``

Known limitations of release 1.0
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Limitation
     - Figure and reason
   * - Sampled DRC windows at the top
     - The sign-off deck runs on a sample of windows. Every one of the tile's
       84 windows was checked over ten draws, with no marker. The top's
       draws checked 294 of its 950 windows, with no marker. Of the
       rest, most lie inside a tile, where only the top's metal above M6 is
       unchecked (run record 010).
   * - Typical-only SRAM view
     - The staging SRAM has a typical timing and power view only. Paths into
       and out of it are derated by 10% at every corner, and its power
       (Liberty energy plus the specification's 2.0 mW each) is an estimate.
   * - No SRAM layout
     - The SRAM model has no drawn layout, so the GDS holds an empty
       abstract cell for it, and DRC and LVS see only its LEF pins.
   * - LVS without devices
     - The PDK has no LVS deck. Sign-off traces the GDS's metal and vias to
       the cells' pins and extracts no device.
   * - No ATPG patterns
     - The flow generates no test patterns. The own scan check shifts a
       pattern through every chain (integration notes, section Test).
   * - Hold cells at the top
     - 19,710 of the top's 50,525 own cells (1,431.5 um2) are hold cells, mainly
       behind the input ports, whose minimum input delay is 0 ps, and behind
       tile outputs (run record 008).
   * - Flat timing margins
     - Flat timing of the whole block keeps +6.6 ps of setup at SS
       and +6.3 ps of hold at FF from the input ports, because the
       tiles' registers run about 11 ps behind the top's at SS and 1 ps
       ahead at FF.
   * - Port budgets need the sign-off procedure
     - The block's constraints take the mean clock arrival from the
       procedure ``at_mean_arrival`` of the sign-off installation, which
       your timing session must be able to source.
   * - SRAM enables checked by prediction
     - The bench checks that the scoreboard enables an SRAM only on staging
       steps, and the power check measures the enable rate at the SRAM
       pins (100% at full load, 0% idle and at quarter load), but no bench
       assertion compares the SRAM pins with the prediction.
   * - Idle activity from reset
     - The ``idle`` run sets the switches once after reset and then sends no
       valid word, so the data registers that no word has loaded stay
       unknown in its window. They do not switch, so only their leakage
       differs from an idle that follows traffic. The return from full load
       to idle is checked in the ``workload`` run.
   * - Survivors of the mutant check
     - The top's draw leaves 1 of 30 and 5 of 20 mutants alive. Each changes
       only SRAM pins or clock gate enables, never a port (run record 009).
       A second draw leaves mutant 104, which drops one lane's insertion
       check in tile 1, and the bench has no test that catches it yet.
