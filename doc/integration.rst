===========================
Hoya-BFN integration notes
===========================

Hoya-BFN is delivered as one hard block, ``hoya_bfn``, with eight copies of the
hardened tile ``bfn_tile`` and eight staging SRAMs inside it. You place it once
for each processor quadrant. This note gives what you need to place, connect,
power, time and test the block. The ports, registers and the rules that the
sequencer must keep are in the interface document (*Hoya-BFN interface*), the
design itself is in the specification (*Hoya-BFN specification*), and the
block's power and static drop are in the power guide (*Hoya-BFN power and
static drop*).

Sizes, pin positions, chain lengths and timing figures below come from
signed-off layouts, and each table of such figures names its run in its
title. Run record 011 is the layout of release 1.0, whose outlines and pins
later releases keep. Run records 015 to 020 come from releases 1.1 and 1.2,
and run record 023 from release 1.3. Release 2.0 is laid out afresh, so
these figures stand only until its own sign-off run replaces them.

Hand-off views
==============

``make handoff`` collects the views of both levels into ``build/handoff/``.
``make signoff`` rebuilds both levels from the RTL first.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``hoya_bfn/hoya_bfn.gds``
     - Block layout with the tiles merged in. The staging SRAM is an empty
       abstract cell (``fakeregfile_64x64``), because the PDK's SRAM model has
       no drawn layout.
   * - ``hoya_bfn/hoya_bfn.def``
     - Routed block
   * - ``hoya_bfn/hoya_bfn.odb``
     - Routed block database
   * - ``hoya_bfn/hoya_bfn.v``
     - Block netlist, with ``bfn_tile`` and ``fakeregfile_64x64`` as cells
   * - ``hoya_bfn/hoya_bfn.spef``
     - Extracted parasitics of the block's own nets
   * - ``hoya_bfn/hoya_bfn.lef``
     - Block abstract: signal pins on M4 to M6, one VDD or VSS port on M9
       at each bump, and an obstruction over the whole block on every layer
       from M1 to M9
   * - ``hoya_bfn/hoya_bfn_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Block timing views, one corner each, written without a driving cell
       on the clock ports
   * - ``hoya_bfn/hoya_bfn_func_SS.sdc``, ``_TT.sdc``, ``_FF.sdc``
     - Block constraints in the functional mode, one corner each
   * - ``hoya_bfn/hoya_bfn_shift_SS.sdc``, ``_TT.sdc``, ``_FF.sdc``
     - Block constraints in the scan shift mode, one corner each
   * - ``bfn_tile/bfn_tile.gds``, ``.def``, ``.odb``, ``.v``, ``.spef``
     - Tile layout, routed tile, routed database, netlist and parasitics
   * - ``bfn_tile/bfn_tile.lef``
     - Tile abstract
   * - ``bfn_tile/bfn_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Tile timing views, one corner each, written without a driving cell on
       the clock port
   * - ``bfn_tile/bfn_tile_func_SS.sdc`` to ``bfn_tile_shift_FF.sdc``
     - Tile constraints with the tile's own partition budgets, one file for
       each mode and corner. Each names the same reference register, with
       that corner's offset of the register from the mean as a number.

``make block-views`` writes the block's abstract and timing views from the
routed block alone, ``make handoff-sdc`` writes the constraints (see
`Constraints`_), and ``make handoff`` runs both first. The block's views are
enough to time the chip at the block's ports. To see the paths inside the
block, time it flat as described in `Flat timing`_.

Timing model
------------

Each timing view is written from its routed level in a session of its own
corner, on wires extracted with the platform's layer values, from the
functional constraints. The block's view is timed with the tile's view of the
same corner and the staging SRAM's view. Every input has setup and hold arcs
against its clock, and every output has a late and an early clock-to-output
arc. The setup and hold arcs hold the 5% early and late derates of the
constraints inside them. The clock-to-output arcs do not, so your constraints
derate them as cell delays. Use the same derates as the block (0.95 and 1.05),
because a different derate shifts the setup and hold arcs by the difference
times the path inside the block.

``make check-views`` holds each view to the layout it was written from, at
SS, TT and FF in the functional mode. The tile's views are timed against the
routed tile with its SPEF, and the block's views against flat timing of the
routed block with all eight tile copies. In both sessions every data and
clock port is driven with a 30 ps transition, the outputs carry the loads of
the constraints, clocks are propagated, and the clock uncertainty is taken
out, so that each figure is the arc itself. The check compares each port's
setup and hold against the clock edge at its clock port, and each output's
late and early clock-to-output. The SPEF files that it reads must be
extracted with the same layer values as the views. Otherwise the differences
are those of the two extractions, up to 17 ps at the tile's ports.

A view may be at most 5 ps optimistic and at most 15 ps pessimistic at any
port. The optimistic limit follows from the errors that remain when both
sessions read the same parasitics and constraints:

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Source
     - Allowance
     - Reason
   * - Table interpolation
     - 3 ps
     - The tables step from 20 to 40 ps around the 30 ps transition. An arc
       is the worst of several paths, so it bends where the steps do not
       sample it, and the straight line between two steps misses it by up to
       a quarter of the step times the change of slope. The tables give about
       2 ps for the tile's arcs and 1 ps for the block's, and the block's
       arcs pass through both.
   * - Port wires and loads
     - 1 ps
     - A view lumps each port's wire into the pin capacitance and its delay
       into the arcs. The layout's RC network at the same transition and
       load gives the same clock-to-output within 1 ps.
   * - Derates and rounding
     - 1 ps
     - Both sessions apply the same derates, and a port path shares no clock
       path with a register, so no reconvergence credit differs. The tables
       are written to 0.01 ps.

A pessimistic view never hides a failure, but it costs you margin at the
chip. The timer slows a cell down for setup and speeds it up for hold where
its inputs can switch together, which it judges from their switching
windows. With the tile's views in place of the tiles, some signals of the top
get other windows than in flat timing, so a few of the top's cells are
judged to switch together when the block's view is written, and not in flat
timing. This makes the block's view pessimistic by up to 10 ps at SS on a few
paths into the top's clock gates. The limit of 15 ps keeps such pessimism
within about half of the 27 ps setup uncertainty that the constraints hold
back at every port.

``core_rst_n`` and ``ring_rst_n`` have no input delay in the block's
constraints, so the check leaves them out. The block's view still carries
setup and hold arcs for them, from paths that the constraints bound with
``set_max_delay`` and cut for hold. Keep both resets asynchronous in your
constraints, so that these arcs are never used.

Constraints
-----------

The hand-off constraints are the flow's own constraints of each level and
mode, with the reference of every port budget written out, so that they read
no file from outside the hand-off. The flow's constraints, which the layout
stages read, find that reference while they are read. They source the
procedure ``at_mean_arrival`` of the sign-off installation, which returns
the clock pin of the register whose clock arrival is nearest the mean
arrival of all the clock's registers. The flow keeps these constraints as
they are. At the tile the constraints name the reference register
themselves, so that every session of the tile counts from the same register
(specification, section Reference of the tile's budgets).

``make handoff-sdc`` reads each level's routed DEF and extracted SPEF in one
session for each corner, reads the flow's constraints of each mode and notes
the pin that the procedure returns for each clock. The block is read with
the tiles as cells, through their timing views of the same corner. It then
writes a copy of the constraints in which the line that sources the
procedure becomes ``set_propagated_clock [all_clocks]``, because the
procedure propagates the clocks before it measures, and each call becomes
``-clock CLOCK -reference_pin [get_pins {PIN}]``. Every other line is that
of the flow's constraints. The files are written into
``build/checks/handoff_sdc/``, and ``make handoff`` copies them into the
hand-off folder.

At the block the register nearest the mean is a different one at each
corner, for both clocks, so each of the block's modes has one file for each
corner (``hoya_bfn_func_SS.sdc`` and so on). Read the file of the corner
that you time, one corner in each session. Both modes name the same
registers. Before release 2.0 the tile's references also differed between
corners.

.. list-table:: Reference registers of the hand-off constraints before release 2.0 (tile: run record 015, block: run record 023)
   :header-rows: 1
   :widths: 14 12 25 25 24

   * - Level
     - Clock
     - SS
     - TT
     - FF
   * - ``bfn_tile``
     - ``core_clk``
     - ``u_west.g_group[8].valid_q[11]$_SDFF_PP0_/CLK``
     - ``u_east.g_word[132].data_q[3]$_DFF_P_/CLK``
     - ``u_east.g_word[132].data_q[0]$_DFF_P_/CLK``
   * - ``hoya_bfn``
     - ``core_clk``
     - ``u_ctrl_bus.g_tile[6].stage1_read_q[8]$_DFF_P_/CLK``
     - ``u_edge_in.g_group[15].valid_q[12]$_DFF_P_/CLK``
     - ``u_ctrl_bus.g_tile[2].park_q[82]$_DFF_P_/CLK``
   * - ``hoya_bfn``
     - ``ring_clk``
     - ``u_config_ring.chain_q[25]$_DFF_P_/CLK``
     - ``u_config_ring.u_err_flag_sync.sync_q[0]$_DFF_P_/CLK``
     - ``u_config_ring.settings_q[7]$_DFFE_PP_/CLK``

The block's files also keep four lines of the flow's constraints that let
the layout flow name its own reference register. They act only when the
session sets ``::core_reference_pin``, which your sessions must not set.

The first lines of each file say that it is generated and by which script,
and give the SHA-256 digests of the flow's constraints, the DEF and the SPEF
that it was written from. Do not edit the files. They hold for that layout
only, and must be written again whenever the layout changes.

The pick is sensitive, because many registers lie within a small fraction
of a picosecond of the mean. Another extraction of the same layout, or
another timer's version of the procedure, picks other registers. A
different register moves an input's slack by the difference of the two
registers' clock arrivals, up to 2.5 ps here, and an output's slack also by
the clock path that the register shares with the launching register, which
the timer credits back, up to 23.6 ps (run record 015). With the register
written out, your
timing of the ports does not depend on either.

Timers also differ in how they count a budget from a reference pin. The
flow's timer takes the reference register as a capturing register at an
output, with its early arrival for setup and its late arrival for hold, and
credits the clock path that it shares with the launching register. OpenSTA
takes the late arrival for setup and the early one for hold, without that
credit. On the same layout, parasitics and constraints at SS, OpenSTA gives
the outputs 7 to 26 ps more slack than the flow's timer at the tile and 7 to
37 ps more at the block, and the inputs from 0.3 ps less to 22 ps more (run
record 015, sessions run by hand). Find out which way your timer counts
before you compare its port slacks with the block's own figures.

``make check-handoff-sdc`` times both levels at SS and FF in both modes, on
the routed DEF and its SPEF, once under the hand-off constraints and once
under the flow's, one corner in each session, and compares the worst setup
and hold slack of every port. It fails in any of these cases:

* a port's slack differs by more than 0.001 ps, or is timed in one session
  only
* no port is timed for setup or for hold
* a file's first lines name another DEF than the one timed
* a line other than the references differs from the flow's constraints
* a file or a result is missing or cannot be read

The slacks are written to 0.001 ps. Both sessions read the same layout,
parasitics and numbers, and the hand-off file names the register that the
procedure picks in such a session, so every arrival and required time is
computed alike and the slacks agree in every written digit. The tolerance is
therefore one step of the written figures, 0.001 ps. Another register moves
the slacks by more. Of the registers that other sessions of the same layout
picked, the nearest moves some port by 0.09 ps and the farthest by 23.6 ps.
A register at the late edge of the tile's tree, 12 ps behind the mean at SS,
moves a port by 31.0 ps, and the check refuses it
(``make check-handoff-sdc-bad``).

.. list-table:: Hand-off constraints against the flow's (run records 015 and 020)
   :header-rows: 1
   :widths: 16 12 12 15 15 15 15

   * - Level
     - Mode
     - Corner
     - Ports
     - Setup slacks
     - Hold slacks
     - Worst difference
   * - ``bfn_tile``
     - func
     - SS
     - 3,123
     - 3,122
     - 3,122
     - 0.000 ps
   * - ``bfn_tile``
     - func
     - FF
     - 3,123
     - 3,122
     - 3,122
     - 0.000 ps
   * - ``bfn_tile``
     - shift
     - SS
     - 3,123
     - 3,122
     - 3,122
     - 0.000 ps
   * - ``bfn_tile``
     - shift
     - FF
     - 3,123
     - 3,122
     - 3,122
     - 0.000 ps
   * - ``hoya_bfn``
     - func
     - SS
     - 6,145
     - 6,144
     - 6,142
     - 0.000 ps
   * - ``hoya_bfn``
     - func
     - FF
     - 6,145
     - 6,144
     - 6,142
     - 0.000 ps
   * - ``hoya_bfn``
     - shift
     - SS
     - 6,145
     - 6,144
     - 6,142
     - 0.000 ps
   * - ``hoya_bfn``
     - shift
     - FF
     - 6,145
     - 6,144
     - 6,142
     - 0.000 ps

``scan_en`` is held constant and has no slack, and the hold checks of
``core_rst_n`` and ``ring_rst_n`` are cut.

Flat timing
-----------

Flat timing reads both netlists and their parasitics in one session, with
the block's own constraints or yours. Read the eight tile copies from one
tile netlist and one tile SPEF, once for each copy with ``-path``, because
the block's SPEF holds only the top's own nets.

.. code-block:: tcl

   # cell libraries of one corner, and the staging SRAM's view
   read_liberty ...
   read_liberty fakeregfile_64x64.lib

   # both levels
   read_verilog bfn_tile.v
   read_verilog hoya_bfn.v
   link_design hoya_bfn

   # parasitics, the tile's once for each copy
   read_spef hoya_bfn.spef
   foreach tile {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7} {
       read_spef -path $tile bfn_tile.spef
   }

   # constraints of one mode at the same corner
   read_sdc hoya_bfn_func_SS.sdc

Time one corner in each session, with the constraints of that corner. They
propagate the clocks and count the port budgets from the register that they
name (see `Constraints`_ and `Clocks and resets`_). The SRAM has a typical
view only, which the constraints derate by 10% at every corner.

``make check-flat`` times the routed block flat at SS and FF in both modes,
and reports the worst slack of each class of path. It reads the flow's own
constraints, which measure the reference over all the registers of the flat
block, so its budgets count from a reference about 4 ps later at SS than
that of the hand-off constraints, and about 2 ps earlier at FF. The figures
of the functional mode are these, in ps.

.. list-table:: Flat timing of the routed block of release 1.3, functional mode (run record 023)
   :header-rows: 1
   :widths: 16 36 12 12 12 12

   * - Class
     - Paths
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - From ports
     - From an input port
     - 15.4
     - 30.6
     - 171.8
     - 7.5
   * - To ports
     - To an output port
     - 159.9
     - 62.7
     - 300.3
     - 17.9
   * - Top
     - Between the top's own registers
     - 60.0
     - 22.6
     - 433.6
     - 10.1
   * - Into tiles
     - Through an input pin of a tile
     - 25.8
     - 61.8
     - 323.3
     - 19.5
   * - Out of tiles
     - Through an output pin of a tile
     - 38.7
     - 26.1
     - 438.0
     - 10.2
   * - Tiles
     - Between the registers of one tile
     - 94.0
     - 21.0
     - 422.1
     - 5.4

In the shift mode every setup slack is above 5.5 ns, and the hold slacks are
those of the functional mode. On the layout of release 1.3 the worst setup
inside the top and out of the tiles lay on the first-error capture's paths:
the core reset into the capture, and a tile's ``err_o`` into the enable of
the delay's clock gate.

Pins and placement
==================

The block is 490.752 x 183.330 um. Its signal pins sit on the west, east and
south edges, and the north edge has none. Signal wires inside the block use
M1 to M7, and M8 and M9 carry only the supply straps. The abstract obstructs
every layer from M1 to M9 over the whole block, so route nothing of the chip
across it and reach each pin from outside its edge.

.. list-table:: Signal pins by edge and layer (run record 011)
   :header-rows: 1
   :widths: 16 40 11 11 11 11

   * - Edge
     - Ports
     - M4
     - M5
     - M6
     - Pins
   * - West
     - ``west_data_i``, ``west_valid_i``
     - 768
     -
     - 512
     - 1,280
   * - East
     - ``east_data_o``, ``east_valid_o``
     - 768
     -
     - 512
     - 1,280
   * - South
     - All other ports
     -
     - 3,587
     -
     - 3,587
   * - North
     - None
     -
     -
     -
     - 0
   * - All
     -
     - 1,536
     - 3,587
     - 1,024
     - 6,147

The data pins stand in word order. Word w has a slot of 0.48 um (10 M4
tracks) that starts 18.876 + 0.48 w um above the block's south edge, so word
0 is the southmost and word 255 ends at 141.756 um. Data bits 0 and 2 and the
valid bit of the word lie on M4 in its slot, and data bits 1 and 3 on M6. A
west input and the east output of the same index stand at the same height,
which is also the height of the tile's own pin behind them.

Every south pin is on M5, on every second track (0.096 um) or further apart.
From west to east the south edge holds the following groups.

.. list-table:: South pins from west to east (run record 011)
   :header-rows: 1
   :widths: 26 74

   * - Position
     - Pins, in this order
   * - x = 8.172 to 8.844 um
     - ``ring_clk``, ``ring_rst_n``, ``ring_data_i``, ``ring_shift_i``,
       ``ring_update_i``, ``ring_data_o``, ``scan_in[32]``, ``scan_out[32]``
   * - Under tile k (k = 0 to 7), which starts at x = 16.416 + 57.456 k um
     - ``ctrl_i`` bits 384k to 384k+191, ``scan_in`` 4k to 4k+3,
       ``stg_ctrl_i`` bits 54k to 54k+53, ``ctrl_upd_i[k]``, ``scan_out``
       4k to 4k+3, then ``ctrl_i`` bits 384k+192 to 384k+383
   * - x = 245.388 to 245.580 um, between tiles 3 and 4
     - ``core_clk``, ``core_rst_n``, ``scan_en``

Each control bit stands within 5 um of the tile pin that it feeds, and the
staging and scan pins of a tile stand under the tile's centre.

Spare cells
-----------

The tile and the top carry groups of spare cells for metal-only fixes, as
the specification describes (section Spare cells). Their inputs are tied and
their outputs open by design. The table of groups, with each group's cells
and place, is in ``doc/spare_cells.rst``.

Power
=====

The block is fed only from above, through bumps that land on its M9 supply
straps. The straps are 2 um wide, VDD and VSS alternate, and the straps of
one net repeat every 6.25 um (an eighth of the bump pitch). M9 runs
north-south and M8 east-west.

.. list-table:: Bump array over the block (run record 011)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Array
     - 10 columns by 4 rows, 50 um pitch, 16 um bumps
   * - First bump centre
     - x = 20.376 um, y = 16.665 um from the block's origin
   * - Last bump centre
     - x = 470.376 um, y = 166.665 um
   * - Nets
     - VDD where column + row is even, counted from 0 at the south-west
       bump, and VSS elsewhere, so the nets alternate along rows and columns
   * - Bumps
     - 20 VDD and 20 VSS

Give the block its own bumps in exactly this pattern. The abstract has one
VDD or VSS port for each bump, made of the three M9 strap pieces of the
bump's net under it, each 2 um wide and 16 um long. Connect each port to its
bump. The abstract has no other supply pin, and the routed DEF gives the same
straps at their full length. Sign-off reads the same bumps as feed points
(``signoff/hoya_bfn.toml``, under ``[power]``).

The power guide (*Hoya-BFN power and static drop*) gives the targets, the
block's power at full load, idle and quarter load, the static drop budget of
each rail with its split between the top and the tiles, and the drops of the
current layout (sections Power and Static drop).

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - Functional
     - Scan shift
     - Notes
   * - ``core_clk``
     - 888.8 ps
     - 10 ns
     - Data, control, staging and scan chains 0 to 31
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - Configuration ring and scan chain 32, asynchronous to ``core_clk``

The port budgets count from the mean clock arrival at the block's registers,
and each is the time that the constraints leave to your logic outside the
block. An input may arrive up to its budget after that edge, and an output
must reach its receiver within its budget before the next one. Inputs may
change from the reference edge on, and outputs change no earlier than it.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - Functional
     - Scan shift
   * - ``west_data_i``, ``west_valid_i``
     - ``core_clk``
     - 400 ps
     - 4 ns
   * - ``east_data_o``, ``east_valid_o``
     - ``core_clk``
     - 400 ps
     - 4 ns
   * - ``ctrl_i``, ``ctrl_upd_i``, ``stg_ctrl_i``
     - ``core_clk``
     - 490 ps
     - 4 ns
   * - ``ring_data_i``, ``ring_shift_i``, ``ring_update_i``, ``ring_data_o``
     - ``ring_clk``
     - 2 ns
     - 4 ns
   * - ``scan_in`` and ``scan_out`` 0 to 31
     - ``core_clk``
     - 400 ps
     - 4 ns
   * - ``scan_in[32]``, ``scan_out[32]``
     - ``ring_clk``
     - 400 ps
     - 4 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - asynchronous
     - asynchronous
   * - ``scan_en``
     - none
     - held at 0
     - held at 1

The hand-off constraints name the register nearest the mean arrival at the
top's own registers, measured with the tiles as cells. The flow's own
constraints, read in flat timing, measure the mean over all the block's
registers, those of the tiles included. The top's trunk delivers the tiles'
clock so that their registers arrive with the mean of the top's registers,
within a few ps at every corner, so the flat reference lies close to the
block's own.

Not every register of the top sits on that mean. The west registers and
the control bus's cross registers run ahead, by a goal of 15 ps at FF, so
that a port bit needs less hold delay. The east registers are clocked from
tile 7's branch of the trunk and the staging SRAMs from their own tile's
branch, at least 70 ps ahead at SS. Inside each tile the west registers run
ahead of the tile's other registers as well. The specification's sections
Clock plan and Reference of the tile's budgets give each group and its
bounds. Every port register stays within 44.4 ps of the mean at every
corner, and the port budgets still count from that mean, so you time the
block as before.

.. list-table:: Mean clock arrival of core_clk at the registers, flat timing, release 1.2 (run record 019)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - Top, 7,370 registers
     - Tiles, 52,392 registers
     - All, 59,762 registers
     - Tiles less top
   * - SS
     - 339.1 ps
     - 343.8 ps
     - 343.2 ps
     - 4.7 ps
   * - FF
     - 220.5 ps
     - 218.4 ps
     - 218.6 ps
     - -2.1 ps

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and
synchronized inside by two flops each. Hold each low for at least 4 cycles of
its own clock, which is 3.56 ns for ``core_rst_n`` and 20 ns for
``ring_rst_n``. When you assert both, hold ``core_rst_n`` low until at least 4
``ring_clk`` cycles (20 ns) after ``ring_rst_n`` falls as well, so that the
core leaves reset with the ring's reset configuration. The same holds at
power-up, where the 4 ``ring_clk`` cycles count from the first ``ring_clk``
edge. Let r be the first edge of the domain's clock after the reset input
rises. A transfer sampled at r+3 or later is always accepted, one sampled at
r+2 may or may not be, and one sampled at r+1 or earlier is ignored. After a
core reset the sequencer must send a control update to every tile, each
sampled at r+3 or later, before it holds settings with ``ctrl_upd_i[k]`` low.
Until then a tile passes words straight and parks nothing.

Sequencer contract
==================

The sequencer drives ``ctrl_i``, ``ctrl_upd_i`` and ``stg_ctrl_i`` with the
skews of the interface document: tile k's control for a wave is sampled
2k+1 cycles after the wave's west edge, and its staging request 3 cycles
before its control. Park bits act for one step only. A staging request must
name only valid words in its write mask, release a word no sooner than four
steps after it was staged, and never insert onto an output that still holds a
valid word. The block reports a broken rule on the sticky error flag of the
tile, and captures the first wave that broke one. You read either through
the configuration ring, as ``err_mode`` selects. Read the capture until
two successive reads agree, because its eight bits cross into
``ring_clk`` independently, and clear it with ``err_clear`` before the
run that you want to watch.

Test
====

Every flop of the block is a scan flop (``SDFHx1`` to ``SDFHx4`` of the
kit), and every one of them is on a scan chain. The block has 33 chains.
Chain c (0 to 31) enters chain c mod 4 of tile c div 4 straight from
``scan_in[c]``, leaves the tile at the tile's scan output, and passes a
segment of the top's own flops on ``core_clk`` to ``scan_out[c]``. Chain 32
holds the flops of the ring domain on ``ring_clk``. The scan ports of
chains 4k to 4k+3 stand under tile k, and those of chain 32 in the ring's
corner (see `Pins and placement`_).

``make scan-table`` generates the table below from the stitch reports of the
block and the tile (``scan_chains.txt`` in each level's build folder), which
also list every chain's flops in order from its scan input.

.. include:: scan_chains.rst
   :start-after: .. chains start
   :end-before: .. chains end

Each scan flop has only an inverted output, and each flop's output feeds the
next flop's scan input. A bit therefore arrives at the scan output
complemented once for every flop of its chain, and the parity of the chain's
length decides whether you see it inverted. The cells that repair inserted
between flops add no inversion, which the scan check confirms.

Shift
-----

To shift, hold ``scan_en`` at 1 and run ``core_clk`` and ``ring_clk`` at
10 ns each. Chains 0 to 31 shift on ``core_clk`` and chain 32 on
``ring_clk``. The longest chain, of about 1,880 flops, is filled in as many
cycles, about 18.8 us.
In the shift mode every data and scan port has a budget of 4 ns against the
mean clock arrival. The shift does not depend on the resets, because every
register resets synchronously through its data input.

``scan_en`` drives the scan enable of every flop and the test enable of every
clock gate. A gate passes the clock whenever its test enable is 1, whatever
its functional enable, so in the shift every gated clock runs. Every gate
of the top and of the tile takes its test enable from ``scan_en``, through
buffers only, and no gate has its test enable tied. In the netlists of
release 1.3 these were 1,021 gates in the top and 820 in each tile.

The block has no pull-down or tie on ``scan_en``. You must drive it to 0
throughout the functional mode, for example from the chip's test-mode
control. A 1 in the functional mode opens every clock gate and makes every
flop load its scan input, so the block then neither works nor saves power.
The constraints hold ``scan_en`` constant in each mode, so its own buffer
tree is timed in neither, and the timing views give it no arc. In flat
timing of the routed layout at SS it reaches the scan and test enables
between 6 ps and 1.83 ns after the port. Change it only with no rising edge
of either clock within 2 ns, for example at the falling edge of the 10 ns
shift clocks.

Capture
-------

With ``scan_en`` at 0 the block is in its functional mode. Each gate follows
its functional enable, computed from the loaded state and the ports. The
functional timing covers a capture edge that comes at least 888.8 ps after
the last shift edge, and the rule for ``scan_en`` above asks for more. Pulse
``core_clk`` and ``ring_clk`` in separate captures. The paths between the two
domains end at two-flop synchronizers whose hold checks the constraints cut,
so a capture that pulses both clocks together can load either value into a
synchronizer's first flop.

The staging SRAMs are not scanned, and their read data is uncontrolled in
capture. In the shift both clock gates of each SRAM are open, so the SRAM is
clocked every shift cycle. It reads or writes whenever the flop that drives
its read or write enable holds a 1 as the pattern passes. These are the
second read stage and the fifth write stage of ``u_stage_ctrl``. After the
load, the contents and the read output of every SRAM are therefore unknown
to the pattern, and words staged before the test are lost.

The read data of SRAM k (``rdata_out``) goes straight to ``stg_rdata_i`` of
tile k, and there only to the data inputs of the 64 flops of the tile's read
register, ``u_lane_select.read_data_q``. That register loads through its own
clock gate, which opens when the tile's ``core_rst_n`` is 1 and any bit of
``stg_rmask_i`` is 1. Both come from scan flops of the top, the second flop
of the core reset synchronizer (``u_core_reset_sync``) and the read mask of
the third staging stage (``u_stage_ctrl.g_tile[k].read3_q``). Your patterns
must therefore do one of the following in every capture, for every tile.

* Load the read mask of the third staging stage with all zeros, or load the
  core reset synchronizer with the reset asserted. The read register's gate
  then stays shut, and its 64 flops keep the bits that were shifted in.
* Mask the 64 flops of the read register when the chains are unloaded.

Holding the SRAM's read enable off in the capture is not enough, because the
SRAM's output then keeps the unknown row of the last read in the shift. The
read register sits at fixed positions on the chains.

.. include:: scan_chains.rst
   :start-after: .. capture start
   :end-before: .. capture end

Off the chains
--------------

The following hold state and are on no chain.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Item
     - Count
     - Note
   * - Staging SRAM arrays (``fakeregfile_64x64``)
     - 8
     - 64 rows of 64 bits each, with the registered read output. Neither is
       controlled or observed by scan.
   * - Clock gate latches (``ICG*``)
     - 7,581 in release 1.3
     - 1,021 in the top and 820 in each tile in release 1.3. Each latch is
       open while its clock is low and follows its enable or ``scan_en``, so
       it needs no load.

The netlists hold no other latch and no plain flop, and their only tie cells
are those of the spare cells (see `Spare cells`_). The nets that
end at an SRAM's pins (write data from the tile's write register, rows, mask
and enables from the top's staging stages, and the SRAM clocks) are observed
by no flop. Scan therefore tests the logic in front of the SRAM only up to
the flops that drive those pins.

Patterns and checks
-------------------

No test patterns are generated in this flow. It holds no ATPG tool that
handles a block of this size, so the fault coverage is not known, and the
patterns are generated in your chip's test flow with the rules above as its
constraints and masks.

The block's own scan check, ``make check-scan``, only shifts. It traces every
chain in the tile's and the block's netlists, checks that every scan flop is
on exactly one chain and that the chains of one clock are balanced, and
simulates a random pattern through all chains at once with ``scan_en`` at 1.
Each scan output must repeat its scan input after as many cycles as the chain
has flops, complemented for an odd length. The check tests no capture and no
fault. Its results on the layout of release 1.3 (run record 023) are these.

.. list-table:: Scan check (run record 023)
   :header-rows: 1
   :widths: 16 18 18 12 24 12

   * - Level
     - Scan flops
     - On a chain
     - Chains
     - Flops a chain
     - Result
   * - ``bfn_tile``
     - 6,549
     - 6,549
     - 4
     - 1,626 to 1,649
     - pass
   * - ``hoya_bfn``
     - 7,449 own
     - 7,449 own, 59,841 with the tiles
     - 33
     - 1,865 to 1,882, and 61 on chain 32
     - pass
