======================
Hoya-BFN specification
======================

Hoya-BFN is the scheduled exchange network of one processor quadrant of the
emulator compute chip. Every cycle it takes 256 words of 4 bits on its west
edge and delivers them, permuted, on its east edge. That is 1,024 bits a
cycle, or 1.152 Tb/s at 1.125 GHz. The words pass eight shuffle-exchange
stages of 2x2 switches, one stage in each of eight identical tiles, which
together form a butterfly.

The network does not arbitrate. The compiler fixes every switch setting and
every parked hop in advance, and the sequencer south of the block delivers
them decoded and skewed to the cycle in which each tile needs them. A word
that must wait a few steps for its path is parked in a short chain on a switch
output. A word that must wait longer is staged. The tile copies it into a
slot of its own SRAM, and a later step releases it into the stream again. A
schedule error, such as an insertion onto an output that still holds a valid
word, is reported on an error flag, and the block does not repair it.

This document describes the design of release 2.0, its floorplan, clocks and
budgets. The ports, register fields and the outcome of every collision are
specified in the interface document (``doc/interface.rst``), and what each
release changed is in the release notes (``doc/release.rst``).


Levels and names
================

The block has two levels. The tile is hardened once and placed eight times.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 24 20

   * - Level
     - Module
     - Instances
     - Signal metal
     - Cell estimate
   * - tile
     - ``bfn_tile``
     - ``u_tile0`` to ``u_tile7``
     - M1 to M6
     - 23,000 at D = 2
   * - top
     - ``hoya_bfn``
     - one
     - M1 to M7, power also on M8 and M9
     - 16,000 of its own, and 8 SRAMs

Tile k is ``u_tile<k>``, and the wave passes tile k-1 before tile k. The tile
contains the following units.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Unit
     - Content
   * - ``bfn_tile_west``
     - West boundary registers, 256 words of 4 data bits and a valid bit
   * - ``bfn_switch`` (128)
     - 2x2 switch s, which takes west words 2s and 2s+1 and drives switch
       outputs 2s and 2s+1
   * - ``bfn_park`` (256)
     - Park chain of depth D on each switch output, D words of 5 bits
   * - ``bfn_lane_select``
     - Staging removal and insertion, with the staging write and read
       registers
   * - ``bfn_tile_decode``
     - Control decode and every clock enable of the tile, the root gate's
       included
   * - ``bfn_tile_east``
     - East boundary registers, loaded in perfect-shuffle order

The top contains the tiles and the following units.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Unit
     - Place
     - Content
   * - ``bfn_edge_in``
     - west column
     - West boundary registers of the block, 1,280 flops
   * - ``bfn_edge_out``
     - east column
     - East boundary registers of the block, 1,280 flops
   * - ``bfn_ctrl_bus``
     - south band
     - Control-bus registers, 384 bits a tile, and the first stage of the
       staging control
   * - ``bfn_stage_ctrl``
     - north band
     - Later stages of the staging control, beside each SRAM
   * - ``bfn_stage_ram`` (8)
     - north band
     - Wrapper of ``fakeregfile_64x64`` (64 rows of 64 bits, one read and one
       write port) with a clock gate on each of its clock pins
   * - ``bfn_config_ring``
     - south-west corner
     - Configuration ring on ``ring_clk``, with its crossings to ``core_clk``
   * - ``bfn_err_flags``
     - south band
     - Sticky error flags, alignment delay lines, first-error capture and
       the status register that the ring reads
   * - ``bfn_clock_gate``, ``bfn_sync``
     - everywhere
     - Wrappers of ``ICGx1_ASAP7_75t_L`` and of the two-flop synchronizer

The park depth D is ``PARK_DEPTH`` in the package ``bfn_pkg``. No instance
overrides it, so you change D by editing the package.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Clock
     - Port
     - Functional mode ``func``
     - Scan shift mode ``shift``
   * - ``core_clk``
     - ``core_clk``
     - 888.8 ps (1.125 GHz)
     - 10 ns
   * - ``ring_clk``
     - ``ring_clk``, top only
     - 5 ns, asynchronous to ``core_clk``
     - 10 ns

``scan_en`` = 0 selects ``func`` and ``scan_en`` = 1 selects ``shift``. No
other mode is timed. Setup is timed at SS, 0.63 V, 100 C, and hold at SS and
at FF. The uncertainty is 27 ps for setup and 8 ps for hold on every clock in
both modes. Cells and nets get 5% OCV and the SRAM 10%, because its timing
view is typical only. Every figure that rests on that view is an estimate.
``core_clk`` is the first clock created in every SDC.

The two clocks meet only in the ring. Each configuration bit crosses into
``core_clk`` through its own two-flop synchronizer in ``bfn_config_ring``,
and each bit of the error status crosses back into ``ring_clk`` the same
way. The ring holds ``err_mode`` as one bit (``err_first_q``), which crosses
through ``u_err_first_sync`` like the other settings, and the status that
crosses into the ring comes from the status register in ``bfn_err_flags``.
Both mode SDCs bound the wire into each synchronizer's first stage to one
core period and cut its hold.


Pipeline
========

A wave is the set of words that the top's west register samples from
``west_data_i`` at one ``core_clk`` edge, called e below. Every word carries a
valid bit beside its 4 data bits, and an invalid word is a bubble.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Edge
     - Register that samples wave e
   * - e
     - top west register (``bfn_edge_in``)
   * - e+2k+1
     - west register of tile k, and the top's control-bus register for
       tile k, which samples tile k's control for the same wave
   * - e+2k+2
     - east register of tile k, after one cycle of switch, park exchange,
       staging, insertion and shuffle
   * - e+17
     - top east register (``bfn_edge_out``), which drives ``east_data_o``
   * - e+18
     - the receiver east of the block

Tile k reports a schedule error of wave e on ``err_o`` from e+2k+2, and the
top samples it at e+2k+3 into the sticky flags and into the first stage of
an alignment delay of 2(7-k) cycles. Every report of wave e therefore stands
in one aligned vector from e+16. The first-error capture takes it at e+17,
and the status register that the ring reads takes it at e+18.

A word that is not parked or staged therefore crosses the block in 18 cycles,
against the limit of 19. The tile does not register its control. The
control-bus register in the top drives the tile's ``ctrl_i`` directly, and
the tile decodes it in the same cycle into mux selects and clock enables.
Because tile k samples its control at e+2k+1, the sequencer skews tile k's
control by 2k cycles against tile 0's.

The spare cycle is not spent. The only path that a stage would relieve is the
switch path inside the tile, and the processors' step schedule requires a
switch's selection and the shuffle wire behind it to take one cycle. A stage
anywhere else would only add latency, and the boundary and tile-to-tile paths
already close with margin (see `Tile budgets`_). The cycle is kept as margin
for the step schedule.


The tile's cycle
================

Between its west and east registers each tile performs the following steps,
in this order, on every switch output o (0 to 255).

1. Switch. Switch s passes its west words 2s (a) and 2s+1 (b) straight
   (output 2s gets a, output 2s+1 gets b) when its cross bit is 0, and
   crossed when it is 1. Valid bit and data move together.
2. Park exchange. When the park bit of output o is set, the output takes the
   oldest word of its chain, the chain shifts by one, and the live word from
   the switch enters the chain. A bubble is parked and emitted like any other
   word.
3. Staging removal. A lane of the write group copies the word after the
   exchange into the staging write register and leaves a bubble on the
   output.
4. Insertion. A lane of the read group puts its word from the staging read
   register onto the output as a valid word.
5. Shuffle. Output o lands at east position (2o mod 255) for o below 255,
   and output 255 at position 255.
6. East register. The east register samples the shuffled words.

Because staging takes the word after the exchange, a park and a staging
removal on one output in one step send the oldest parked word to the SRAM and
the live word into the chain. Because insertion follows removal, an output can
be staged and refilled in the same step. An insertion onto an output that
still holds a valid word after removal is a schedule error. The interface
document gives each of these outcomes exactly.

The shuffle puts the switch outputs in the order that the next tile's switches
take, so the tiles abut through straight channels and every tile is the same.


Park chains
===========

Each switch output has a chain of D words. A parked word leaves at the D-th
later exchange on its output, so the shortest park wait is D steps, and the
compiler spaces the exchanges on one output as each word's wait requires.

The depth moves the tile's size more than anything else. It is planned as 2
and accepted from 1 to 3, which gives a tile of about 18,000 to 28,000
cells. The first synthesis counts the tile's cells, D is then set to the
value within 1 to 3 whose placed tile comes nearest 23,000 cells, and runs/
records the choice with the cell count. The first synthesis gave 18,279
cells at D = 2 and 20,838 at D = 3, placed as 19,518 and 22,384, so D = 3
(run record 001).

A park bit acts for exactly one step. On a step whose ``ctrl_upd_i[k]`` is
low, tile k's control-bus register holds the cross bits and clears the park
bits, so a held setting never repeats an exchange. The schedule sets at most
64 park bits a tile a step, a quarter of the outputs. The hardware carries out
any number, but the power grid and the full-load run are sized at that rate.


Staging
=======

Each tile has its own SRAM of 64 rows. A row holds 16 words of 4 bits in 16
lanes, and a slot is one lane of one row. The SRAM stores no valid bits, so a
released lane is always a valid word, and every lane that a write mask selects
must carry a valid word. A masked bubble is a schedule error.

In one step a tile can remove up to 16 words from one group of 16 outputs
(outputs 16g to 16g+15, lane i on output 16g+i) and insert up to 16 words into
one group. The fields of one staging request act on different edges, so the
request for wave e at tile k is sampled 3 cycles before tile k's control for
the same wave, at edge e+2k-2, and the top delays each field to its edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Action for wave e at tile k
   * - e+2k
     - The SRAM reads the release row.
   * - e+2k+1
     - The tile's read register samples the row with the read group and
       mask, and insertion acts in the following cycle.
   * - e+2k+1 to e+2k+2
     - The write group and mask select the words to remove.
   * - e+2k+2
     - The tile's write register samples the removed words.
   * - e+2k+3
     - The SRAM writes them into the write row under a lane mask.

A word staged from wave e1 is written at e1+2k+3 and a release into wave e2
reads at e2+2k, so the earliest release is into wave e1+4. A release into wave
e1+3 reads the row on the same edge as the write, and then reads the row as it
was before the write. The field table with bit positions is in the interface
document.

The SRAM is enabled, and its clock pins are gated on, only on edges that read
or write. The wrapper ``bfn_stage_ram`` holds one clock gate for each clock
pin, enabled by that edge's read or write enable.


Clock gating
============

Each tile's clock enters through one root gate at the south-centre. Its enable
is decoded in the same cycle from the following terms:

* the synchronized core reset
* any arriving or held west valid bit, and any held east valid bit
* any park bit of ``ctrl_i``
* any bit of ``stg_wmask_i``
* any bit of the arriving ``stg_rmask_i`` or of the registered read mask
* a held error flag

Below the root, local gates serve the register groups of the tile. The park
chains have a second level: a gate over each group of 16 chains (switch
outputs 16g to 16g+15), enabled by any park bit of the group or by reset,
feeds the 16 chain gates. Without it, every word that crosses a tile clocked
the 256 chain gates too, and the quarter-load run missed its power ratio
(run record 003).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Register group
     - Gate enable
   * - data of one west or east word
     - arriving valid bit of that word
   * - west valid bits, in groups of 16 words
     - any arriving or held valid bit of the group, or reset
   * - east valid bits, in groups of the 16 positions fed by switch outputs
       16g to 16g+15
     - any arriving or held valid bit of the group, or reset
   * - 16 park chains (group gate)
     - any park bit of the group, or reset
   * - one park chain
     - park bit of that output, or reset
   * - staging write register
     - any bit of the write mask
   * - staging read data
     - any bit of the arriving read mask
   * - staging read mask and group
     - any arriving or held read mask bit, or reset

Data loads only on an arriving valid word, because a bubble's data is never
used and need not be cleared. A data register therefore holds the last valid
word's data while bubbles pass, and this is seen at ``east_data_o``. A valid
register loads on an arriving or a held valid bit, so it clears once when a
port falls idle and then stops. Park chains load only on an exchange. With
these rules an idle port clocks none of its flops, which is what lets the
quarter-load and idle runs meet their power ratios.

The read mask and group arrive one cycle before they act, during the SRAM's
output cycle, and the tile registers them with the data. The arriving mask
opens the root gate for the read register's edge, and the registered mask
opens it for the east register's edge, so a release into an otherwise empty
tile gets both edges.

The top follows the same rules. Its west and east registers load data on an
arriving valid word. The control-bus register of tile k loads its cross bits
when ``ctrl_upd_i[k]`` is high, and its park bits also on the step after, to
clear them. Each staging stage loads on a request in flight.

Every ``bfn_clock_gate`` takes ``scan_en`` on its test enable. The domain's
synchronized reset is ORed into the enable of every gate behind which a
register resets, because a synchronous reset reaches a register only when its
clock runs. At least 95% of the flops sit behind a gate.

Besides the sticky flags' gate, ``bfn_err_flags`` has three gates for the
capture. The alignment delay's gate opens while any delay bit or any report
of tiles 0 to 6 is 1, or on reset, since a delay of zeros holds its value.
The capture and its 4-bit hold-off counter share a gate that opens on a
capture, on a clear, on reset and while the hold-off counts. The status
register's gate opens when its next value differs from the present one, or
on reset. These gates take their clock from the top's register tree
directly, never from below a gate of ``bfn_ctrl_bus``, whose enables close
while the sequencer holds settings. The ring's ``err_mode`` bit loads with
the other settings, behind the settings gate.


Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the
block's ports. Each is synchronized into its own domain by a two-flop
``bfn_sync`` in the top, and every register that holds state resets
synchronously, because the kit's scan flops have no asynchronous reset. The
tile's ``core_rst_n`` is the top's synchronized core reset.

A core reset clears every valid bit (boundary and park), the control-bus
registers, the staging control, the tile's read mask and error registers,
the sticky error flags, the alignment delay, the capture and the status
register. It leaves data, park data and SRAM contents as they are. A ring
reset returns the ring's shift register and configuration to their reset
values. Each reset leaves the other domain running.

Each reset must be held low for at least 4 cycles of its own clock, which
gives 2 cycles to the synchronizer and 2 more for every register to see the
reset through its gate. Every valid register and every staging stage resets
directly, so no pipeline needs more. The configuration's crossing needs more
when both resets are asserted. The ring's configuration returns to its reset
values only at the third or fourth ``ring_clk`` edge after ``ring_rst_n``
falls, and each bit then crosses into the core through a synchronizer that no
reset clears, so that a core reset alone keeps the configuration.
``core_rst_n`` must therefore stay low until at least 4 ``ring_clk`` cycles
(20 ns) after ``ring_rst_n`` falls, as well as for its own 4 cycles, and the
core then leaves reset with the ring's reset configuration. At power-up the 4
``ring_clk`` cycles count from the first ``ring_clk`` edge. A transfer is
accepted from edge r+3 on, where r is the first edge of the domain's clock
after the reset input rises. After a core reset the sequencer must send a full
control update to every tile, sampled at r+3 or later, before it holds
settings. The interface document states what each reset does at the ports.


Scan
====

Every flop is a scan flop, and the scan ports shift at 10 ns with ``scan_en``
high. The tile has 4 chains of 1,642 to 1,654 flops, which hold its 6,549
function flops at D = 3 and its spare flops (see `Spare cells`_). The block
has 33 chains.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Block chain
     - Content, from ``scan_in`` to ``scan_out``
   * - c = 0 to 31
     - chain (c mod 4) of tile (c div 4), then a segment of about 230 top
       flops on ``core_clk``
   * - 32
     - the 63 flops of the ring domain, ``err_mode``'s and two spare flops
       included, on ``ring_clk``

A block chain on ``core_clk`` is therefore 1,880 or 1,881 flops long. The
plan put the top segment ahead of the tile's chain. The tile's chain now comes first,
because ``scan_in[4k+j]`` then stays wired straight to tile k's ``scan_in[j]``
as in the RTL, and equivalence can compare every input of the hardened tiles.
Only the tiles' ``scan_out`` and the block's ``scan_out`` are rewired at
layout. The chains invert, because ``SDFHx*`` has only a QN output and each
flop's QN feeds the next scan input. A bit shifted in arrives at ``scan_out``
complemented once for every flop on the chain, so the scan shift simulation
predicts each chain's output from the parity of its length. The RTL ties the
scan outputs low, and the chains are stitched by location after the first
global placement, the first-error capture's 78 core flops with the rest.
Each synchronizer's first stage is stitched directly ahead of its second, so
that it feeds nothing else and no chain ends on it.


RTL style
=========

The RTL is SystemVerilog, with one module per file and one statement per line.
SRAMs, clock gates and synchronizers sit behind the wrappers
``bfn_stage_ram``, ``bfn_clock_gate`` and ``bfn_sync``, so no unit names a kit
cell.

Each unit is written in the two-process style of *The Structured VHDL Design
Method* (section "The Core Mechanics: The Two-Process Scheme"). A unit's
registers form a struct type, declared in ``bfn_pkg`` where several units
share it, as that text describes for records (section "The Role of VHDL
Records in Structural Abstraction"). One ``always_comb`` block computes the
next value of that struct, the outputs and every clock enable of the unit as
named signals. It assigns every field on every pass, which is how that text
avoids inferred latches (section "Common Pitfalls and Troubleshooting").
Because the enables are explicit, you can read each unit's gating directly
from its combinational block.

The sequential side departs from the method's template in two points. First,
every gated register group gets its own ``always_ff`` block on the gated clock
of its ``bfn_clock_gate``, because each group is clocked separately. The block
copies its part of the next value, and the current value is assembled from
those parts. This matches the practice, described in the forum thread on VHDL
coding styles for ASIC and FPGA work, of keeping records at a unit's boundary
and one process per functional unit in data-flow order. Second, the reset is
synchronous inside those blocks rather than asynchronous as in the method's
template (section "Technical Workflow: Step-by-Step Implementation", step 5),
because the kit's scan flops have none.


Floorplan
=========

Tile outline
------------

The tile is wire-bound, so it is sized for 52% utilization and drawn as a
rectangle 2.5 times as tall as wide, with its long edges west and east. The
cell area counts every flop at the size of the scan flop that replaces it,
and leaves out the spare cells (see `Spare cells`_).

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells}}{0.52}, \qquad
   W = \sqrt{\frac{A_\mathrm{core}}{2.5}}, \qquad H = 2.5\,W

The current estimate of the cell area is about 3,500 um2. It is made of 5,290
scan flops of 0.3645 um2 (1,928 um2) and about 17,700 other cells of about
0.09 um2 on average. That gives a core of about 6,730 um2, W of about 52 um
and H of about 130 um. A margin of 1.08 um (four rows) on every side makes the
tile about 54 x 132 um. The floorplan derives the outline again from the
synthesized cell area, and runs/ records the figures. At D = 3 it gave
3,700 um2 of cells with scan flops, a core of 53.244 x 133.110 um and a die
of 55.404 x 135.270 um, which the floorplan now holds so that the tile's edges
stay under the top's M7 straps (run record 005).

Pin plan
--------

Each long edge carries 1,280 pins (256 words of 5 bits) on the horizontal
layers M4 and M6, at least two tracks apart. At a pitch of 48 nm on M4 and 64
nm on M6 that is one pin every 96 nm and every 128 nm, or 18.2 pins per um of
edge for both layers together. The 1,280 pins therefore need at least 70 um of
edge, and the 130 um edge leaves them a margin of 1.9.

The words are spread over the edge in word order, so that each switch sits at
the height of its own pins. Each word gets a slot of whole M4 tracks, 10
tracks or 0.48 um at a 130 um core, and at least 6 tracks are needed for the
two-track spacing. In its slot, word w has data bits 0 and 2 and the valid bit
on M4 and data bits 1 and 3 on M6. Word w's five pins sit at the same height
on both edges, so the pins of neighbouring tiles face each other across the
channel.

Control enters on the south edge and the staging buses on the north edge, on
the vertical layers M3 and M5. The clock pin is at the south-centre.

Placement and shuffle wiring
----------------------------

The west register, switch and park chains of words 2s and 2s+1 are placed in
the west half at the height of those words' pins, and each east register at
the height of its east pin. The shuffle wires therefore run vertically on M3
and M5. Output o moves from the height of word o to that of word
(2o mod 255), so no wire spans more than half the height. The most wires cross
the horizontal middle of the tile, 128 words or 640 wires. The width of 52 um
offers about 1,440 tracks on M3 (36 nm pitch) and 1,080 on M5 (48 nm pitch),
so the shuffle takes about a quarter of the vertical tracks at the middle and
less elsewhere. The decode and the root gate sit at the south-centre beside
the clock pin, and the lane selector's registers near the north edge.

Top
---

The top places the eight tiles in a row, tile k west of tile k+1, at a pitch
on a 0.432 um grid, which is a common multiple of the M3 and M5 tracks and the
site width. The tiles' pins and the top's tracks therefore coincide. The
channels get no rows, so they hold no cells and carry only the straight
tile-to-tile wires on M4 and M6. A channel is at least 2 um wide, and the
floorplan stops if the grid makes it wider than the limit of 10 um.

Each SRAM (8.36 x 28.0 um, pins on M4 along one long edge) stands upright,
centred over its tile at the north edge of the block, with its pin edge to the
west. The plan turned it R90 so that its pin edge faced the tile, but its M4
pins then stand 96 nm apart across the M4 direction, and every via landing on
them broke the end-of-line rules (6,599 router markers, all on M4 at the SRAM
pin edges). Upright, the same pins routed with no marker, at the cost of a
north band 28 um deep (run record 004).

The west and east columns, the south band and the north band each hold their
units' cells at 40% density before buffering, clock tree and hold repair.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Region
     - Size
     - Current estimate
   * - west and east columns
     - cell area / 0.40 / tile height, at least 10 um
     - 1,280 scan flops (467 um2), 272 gates (71 um2) and some logic, about
       550 um2, giving 10.8 um on the grid
   * - south band
     - cell area / 0.40 / span of the tiles, at least 10 um
     - control-bus registers and first staging stage (about 440 flops a
       tile), the ring and the error flags, about 1,550 um2 over 447 um,
       giving the 10 um minimum
   * - north band
     - SRAM height 28.0 um plus a gap of cell area / 0.40 / span, at least
       6 um
     - staging stages and SRAM wrappers, giving the 6 um minimum
   * - channels
     - tile pitch less tile width, at least 2 um
     - about 2.1 um at a tile width of about 54.05 um

The routed block is 490.752 x 183.330 um, with tiles of 55.404 x 135.270 um
at a pitch of 57.456 um (channels of 2.052 um) and edge columns of
16.416 um. The top has no core margin. The south band holds the control-bus
registers of tile k under tile k, and the ring sits in the south-west corner,
fenced beside its pins with the ``err_mode`` bit and its synchronizer.
Control pins for tile k enter under tile k beside the tile's own pins, on
every second M5 track. The sticky flags, the capture and the status register
of ``u_err_flags`` stand beside the ring. Each tile's delay line is placed in
the south band under that tile, and its later stages walk along the band
towards ``u_err_flags``. ``stg_ctrl_i`` crosses the block over each tile on
M7 from the south band to the north band. The block's clock pin is at the
south-centre.


Spare cells
===========

Both levels carry spare cells, so that a small logic change can be made in
metal alone. The spares stand in groups, which are placed after global
placement and then fixed, so that detailed placement, the clock tree and
repair work around them. The groups stand about 20 um apart over the tile's
core. In the top they stand about 40 um apart along the south band and the
west and east register columns, and beside ``u_config_ring`` and
``u_err_flags``. The integration notes list every group with its cells and
place.

Each group holds inverters, buffers, two-input NAND and NOR gates, an AOI22,
an OAI22, a 2:1 mux and a scan flop. Every input of a spare is tied to a tie
cell, and every output is left open. Each spare flop is clocked from a leaf
below a clock gate of its own level and is stitched into its local scan
chain, so it is scanned and gated like the flops around it. In the tile no
spare flop hangs on a gate of the west registers, which run ahead (see
`Reference of the tile's budgets`_).

The spares take about 1% of each level's cell area. They are counted apart
from the function's cells, so the tile's 52% utilization, the placed cells
and the hold cells of each level leave them out, and their share is given
beside those figures.

A metal-only fix connects a spare's inputs and output with new metal and
leaves the base layers as they are. The tie connections of the inputs that
it uses are broken in metal. A spare flop already has its clock, scan input,
scan output and scan enable, so the fix connects only its data input and a
load.


Clock plan
==========

The top's clock starts at the south-centre pin. The eight tiles hang on a
trunk of their own, a balanced binary tree of buffers in the south band,
and the top's registers on the tree that the tree builder makes. The trunk
is balanced so that the tiles' registers, at the tile's clock pin plus the
tile's internal insertion read from its timing views, arrive with the mean
of the top's registers. The abutted tile-to-tile paths thereby see only the
residual skew of two trees, and the port budgets, which count from the mean
of the top's registers in the top's own timing and from the mean of all the
block's registers in flat timing, lie close together in both.

The port budgets count from the mean clock arrival of the top's own
registers. A register that takes a port's input is clocked late-derated and
the budget's reference early-derated, over two clock paths of about 220 ps
at FF that share only the clock port, so each input bit needs about 43 ps
of hold delay with no offset. The clock plan therefore runs some groups of
registers ahead of the others and feeds others from the trunk, as the table
gives. Registers in no group are the reference registers.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Group
     - Clock
     - Bound
   * - West registers (``u_edge_in``)
     - Ahead by a goal of 15 ps at FF, on branch buffers one tree level up
     - Their hold into tile 0: (28.6 - 10) / 0.95 = 19.6 ps. Their gates'
       enables keep 36 ps of setup at SS.
   * - Cross registers of the control bus
     - Ahead by a goal of 15 ps at FF, on branch buffers
     - Their hold into each tile's ``ctrl_i``: (32.6 - 10) / 0.95 = 23.8 ps
   * - Park and staging-request registers of the control bus
     - On the tree
     - The park gates' enables, an OR of the step's park bits from the
       ports, keep only 22 ps of setup at SS. The request logic from the
       ports left too little setup and hold in flat timing when the
       staging-request registers ran 14 ps ahead.
   * - East registers (``u_edge_out``)
     - Fed from tile 7's trunk net through a chain as long as the tile's
       latency, at the mean of all registers at FF
     - The east outputs' hold, whose budget counts from that mean
   * - SRAM clock gates
     - Fed from their own tile's trunk net, at least 70 ps ahead of the
       registers' mean at SS
     - The SRAM's read data into the tile's staging register, which keep
       over 100 ps of hold at FF
   * - Staging stages, error flags, ring
     - On the tree
     - Reference registers

Each group's first clock gates move to branch buffers fed from a tree net one
or two levels up, and the branch buffers of a group take the drive that
brings the group nearest its goal. The routed repair stage measures each
group on extracted wires, tries the drives again where a group misses its
goal by more than 4 ps, and lengthens or shortens the east registers' chain,
or changes the drive of its last buffer, after it balances the tiles. The
scan chains cross between groups, and each crossing sees the offset once. No
chain ends on a register that runs ahead, whose scan output would lose the
offset from its hold.

Hold is repaired on the global routes and twice more on the routed top,
the last time against the reference register of a run at FF alone. Each
round pads the ends that miss with whole cells, so the stage then takes
back what the rounds left over. Each port's input buffer goes from SLVT or
LVT to RVT where the port's paths keep 25 ps of setup at SS. Each hold cell
whose ends keep 5 ps over the margin without it is removed, and each pair
of hold cells in series becomes one HB4 where that keeps the same. Sign-off
reads some of the top's hold ends shorter than the flow's timer does, by 2
to 5 ps behind several clock gates and by up to 10 ps at the staging SRAMs,
whose ICGx4 the flow's timer reads 7 ps faster. The stage therefore gives a
delay cell to every SRAM input and every scan hop from a tile that has less
than 20 ps of hold at FF. On the layout of release 2.0 the top keeps 9,210
hold cells (run record 029).

The east registers capture tile 7's outputs. Fed from the trunk, they share
the clock path down to tile 7's trunk net with the registers that launch
those outputs, so the derates act only below the split. The SRAMs share
their tile's trunk likewise, on the write data from the tile and on the read
data back into it.

On the routed top of release 1.2 the groups stood as follows, in ps, the
groups against the reference registers' mean and the tiles' registers and
the SRAM clock pins against the mean of all the top's registers (run record
019).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - SS
     - TT
     - FF
   * - West registers
     - -11.0
     - -10.2
     - -10.6
   * - Cross registers
     - -25.2
     - -20.6
     - -18.1
   * - East registers
     - +8.8
     - +0.1
     - -4.8
   * - Tiles' registers
     - +1.9
     - -1.3
     - -2.7
   * - SRAM clock pins (mean)
     - -92.0
     - -68.9
     - -57.3

The groups ahead pull the mean of all the top's registers, from which the
port budgets count, about 4 to 5 ps ahead of the reference registers. Every
port register must stay within the 44.4 ps skew bar of that mean. On the
layout of release 1.2 the largest offsets were 33.5 ps at SS, 24.5 ps at TT
and 19.7 ps at FF.

Inside a tile the root gate sits before the tile's own tree, so its enable
path ends one tile insertion earlier than the registers whose clock it gates.
An enable term that arrives at a tile pin from a neighbour or from the top has
a budget of 200 ps (see `Tile budgets`_), so the decode and the gate's setup
must fit into

.. math::

   888.8 - 27 - 200 - L_\mathrm{tile} \ \mathrm{ps}

which is 411.8 ps less the gate's setup at a tile insertion L_tile of 250 ps.
The decode is an OR of about 1,070 terms spread over the tile's height, and
every ps of insertion comes off its time. The design therefore holds the tile's
insertion at SS under about 250 ps, and the enable path is timed at
placement, before the rest of the flow, so that a miss shows early.


Tile budgets
============

The tile is timed on its own with input and output budgets that the designers
set from the top's structure. Every path across a tile boundary is register to
register. Its far end is a neighbouring tile, a top port register, a
control-bus register, a staging stage or an SRAM, all clocked at the same
latency as the tile's registers. The wire between the two registers is short,
so the boundary costs little of the period, and hold is the main concern.
Every budget counts from the clock arrival at the tile's reference register,
so the tile's own insertion is included (see `Reference of the tile's
budgets`_).

For setup, every register that drives a tile pin, in a neighbour or in the
top, reaches the pin within 180 ps of its clock, and a channel or the top's
short run from the south or north band adds up to 20 ps. An input therefore
arrives at most 200 ps after the edge, and the receiving tile has
888.8 - 27 - 200 = 661.8 ps from its pin to the register's setup. The tile
keeps to the same 180 ps on its own outputs. A term of the root gate's enable
has less time, as derived in `Clock plan`_.

Two inputs have budgets of their own. The SRAM's read data arrives at most
320 ps after the edge, because the SRAM's clock-to-output time is 218 ps in
its typical view and about 240 ps with its 10% OCV, and the wire to the tile's
north edge adds up to 80 ps. The synchronous core reset arrives at most 300
ps after the edge, because the top's synchronizer reaches all eight tiles
through one buffer tree.

For hold, every sending register changes its pin no earlier than 20 ps after
its edge, and each tile closes hold from that arrival with the 8 ps
uncertainty. The residual skew between the registers of two tiles, from OCV
on the branches of the two trees that are not common and from the top's
balance error, is not part of the tile's budgets. Flat timing across the
hierarchy checks those paths, and a shortfall is repaired inside the tiles,
because the channels hold no cells. The SRAM's data inputs ask for 50 ps of
hold in their view, which the top meets by clocking the SRAM ahead from the
tile's trunk net (see `Clock plan`_).

The interface document lists the resulting budget of every tile port. Where
flat timing and these budgets differ, flat timing decides.


Reference of the tile's budgets
===============================

The tile's constraints name one reference register for every port budget,
``u_east.g_word[114].data_q[2]``, the same in both modes. It sits in the
east branch of the tree with the registers behind the outputs. Each timer
reads that register's clock latency at each corner, so the flow, sign-off,
the timing views and the hand-off constraints count every budget from the
same point. A clock port with a stated latency cannot serve, because the
tile's tree is about 135 ps deep at FF and about 205 ps at SS, and one
stated figure would be wrong at every corner but one.

The budgets of the specification count from the mean clock arrival of the
tile's registers, and sign-off's budget check holds them to that. Each
budget is therefore shifted by the reference register's offset from the
mean, which the timer reads as the constraints are read
(``constraints/reference_offsets.tcl``). The offset is about +6.3 ps at
every corner. In a session of two corners the maximum delays take the slow
corner's offset and the minimum delays the fast one's. The hand-off
constraints write each corner's offset as a number.

The west boundary registers (``u_west``) are clocked from an earlier branch
of the tile's tree, one buffer stage shorter than the other registers'
branches, S ps ahead of the tile's other registers at FF and about 1.5 S at
SS. Every west input gains that offset for hold, which saves the hold cells
that the west inputs would otherwise need. Every path that the west
registers launch loses 0.95 S of hold, and 5% of the common clock path that
the earlier branch takes away, so S is bounded by the hold of every such
path in both modes, with the lost common path counted. Measured on the
layout before the change, that bound was 14.3 ps for the paths into other
registers and 3.6 ps for the scan hops into other groups. The stage skips
one buffer, so S comes out at about 21.6 ps at FF and 31.4 ps at SS (west
registers against east registers), and the repair pads the few launched
paths that fall under their margin. Like every port register, the west
registers must stay within 44.4 ps of the mean clock arrival at every
corner, and they reach 40.0 ps at SS. They stand together in their scan
chains, so each chain hops from a west register into another group at most
once.


Power and IR
============

Power targets
-------------

With clocks gated hierarchically, the standard-cell power of the idle run (no
valid word, settings held) must be at most 15% of the full-load run's, and
that of the quarter-load run (64 of the 256 ports active, no parks and no
staging) at most 40%. Full load has every port valid every step, settings
changing every step, parks at 64 a tile a step, and a staging read and write
in every tile every step. It draws the most and sets the grid. The activity of
each figure comes from the testbench run of the same name, and the results
stand in the README once measured.

The staging SRAMs are enabled only on steps that stage or release. Sign-off
charges each SRAM its Liberty clock energy of 1.345 pJ for each edge on each
of its two clock pins, which is about 6.05 mW at a read and a write every
cycle, plus the 2.0 mW that the targets set for each SRAM. That is about 8 mW
a SRAM and 64 mW for the eight, and the north band's grid is sized for it.

IR drop
-------

Static drop must stay within 3% per rail at 1.25 times full-load power. Drop
scales with current, so the limit is 3% / 1.25 = 2.4% at the full load that
the sign-off run measures. The tile takes 0.5% and the top 1.9%, because the
drops of the two levels add.

The tile's grid runs M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top adds M7 straps over the tiles, at most 10 um apart for
each rail, and M8 and M9 straps fed from bumps on a 50 um grid over the whole
block, VDD and VSS alternating. The tile's IR run feeds its M6 pins only at
the points where the top's M7 straps cross them, so the tile's share includes
the drop along its own straps between those points. That drop grows with the
square of the feed spacing, so an estimated 0.27% at a 26 um spacing becomes
about 0.04% at 10 um, well inside the tile's 0.5%.

Vt mix
------

LVT cells may be used freely. SLVT cells may make up at most 25% of the cells
of each level, and flops and clock cells (gates, clock buffers and
inverters) are LVT, so that clock insertion and hold do not move with the
datapath's Vt choice.


Verification
============

The testbench is the top's, ``hoya_bfn_tb``, and each run is selected with
``+test=NAME``. The tile is tested where it stands, as ``dut.u_tile0``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Traffic
   * - ``workload``
     - full load, as defined under `Power targets`_. It prints
       ``FIGURE bits_per_cycle`` and ``FIGURE latency_cycles`` and gives the
       activity for power. After the full load it sends no valid words with
       settings held, checking that no word repeats.
   * - ``idle``
     - full load until every data, park and staging register holds a word,
       then no valid words with the last settings held, for the idle power
   * - ``quarter``
     - the same full-load start, then 64 active ports, no parks and no
       staging
   * - ``park``
     - parks at the maximum rate and at the shortest wait, with settings held
       between exchanges
   * - ``staging``
     - staging and release at the earliest read-back, same-row read and
       write, release into an empty tile
   * - ``errors``
     - insertion onto a valid word and a masked bubble, in every lane of
       every tile, in an odd group and in its complement, each alone
       between two captures of the flags
   * - ``ring``
     - ring writes, reads and updates during traffic
   * - ``reset_core``, ``reset_ring``, ``reset_both``
     - each reset at 4 cycles of its own clock in mid-traffic, and the
       first transfer at r+2 and r+3. ``reset_both`` lowers both resets
       together from the reset configuration, so its core reset is shorter
       than the sequence for both resets and the run does not test that
       sequence.
   * - ``random``
     - random schedules from a random start state
   * - ``first_error``
     - the first-error capture: one error at each tile, two waves whose
       reports cross in time, one wave erring at two tiles, a cascade,
       ``err_clear`` falling in each of 16 phases and a ring reset ending
       it, writes of ``err_mode``, reads at every ring phase around a
       capture, reports with settings held, and each reset in the middle of
       a report's delay

Case replays from tests/cases hold the project's own directed inputs. The
reference model in model/ predicts every east word, error flag and ring read.

On every edge from the one after the first reset, the testbench also holds
each staging SRAM's pins to its own plan. A port must be enabled, and its
clock pin must pulse once, exactly on an edge that releases a word from
that SRAM (read) or parks one into it (write), and neither may happen on
any other edge. An edge whose plan depends on a ring setting that is still
crossing may go either way, but the enable and the clock pulse must agree.
The five edges after one that may or may not see a core reset are not
checked. The SRAM model publishes its enables and counts its clock edges, and the
testbench finds each tile's SRAM by the ``u_stage_ramN`` in the model's
instance path, which synthesis and layout keep, so the check runs on the
RTL and on both levels' netlists.
