==================
Hoya-BFN interface
==================

This document specifies what you see at the ports and registers of the block
(``hoya_bfn``) and of its tile (``bfn_tile``), fully enough to verify either
from it. The design behind it is described in the specification
(``doc/spec.rst``).

Edges are counted in ``core_clk`` cycles from wave e, the rising edge at which
the block's west register samples a word from ``west_data_i``. Tile k
(``u_tile<k>``, k = 0 to 7) handles wave e in the cycle from edge e+2k+1 to
edge e+2k+2, which is called that wave's step at tile k.


Words
=====

Word w (0 to 255) has its data at bits 4w+3:4w of a data bus and its valid bit
at bit w of the matching valid bus. The packing is the same on the west and
east edges, at the tile and at the block. A word whose valid bit is 0 is a
bubble, and its data is not specified.

With every cross bit 0 and no park or staging, eight shuffles rotate the 8-bit
word index once fully, so west word w leaves as east word w.


Block ports
===========

Budgets are given against the mean clock arrival at the block's
registers. Inputs are driven by ``BUFx2_ASAP7_75t_L`` and outputs load 5 fF,
except the ring's, which load 10 fF. In ``shift`` every port gets 4 ns in
place of the budget below. ``scan_en`` is 0 throughout ``func``.

.. list-table::
   :header-rows: 1
   :widths: 17 8 6 6 10 10 43

   * - Port
     - Width
     - Dir
     - Side
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - 1
     - in
     - south
     - 
     - 
     - Core clock, at the south-centre
   * - ``core_rst_n``
     - 1
     - in
     - south
     - none
     - see below
     - Core reset, active low, synchronized in the block
   * - ``west_data_i``
     - 1024
     - in
     - west
     - ``core_clk``
     - 400 ps
     - Data of west words 0 to 255
   * - ``west_valid_i``
     - 256
     - in
     - west
     - ``core_clk``
     - 400 ps
     - Valid bits of west words 0 to 255
   * - ``east_data_o``
     - 1024
     - out
     - east
     - ``core_clk``
     - 400 ps
     - Data of east words, held through bubbles (see `Outcomes`_)
   * - ``east_valid_o``
     - 256
     - out
     - east
     - ``core_clk``
     - 400 ps
     - Valid bits of east words
   * - ``ctrl_i``
     - 3072
     - in
     - south
     - ``core_clk``
     - 490 ps
     - Control word of tile k at bits 384k+383:384k, under tile k
   * - ``ctrl_upd_i``
     - 8
     - in
     - south
     - ``core_clk``
     - 490 ps
     - Bit k loads tile k's control word
   * - ``stg_ctrl_i``
     - 432
     - in
     - south
     - ``core_clk``
     - 490 ps
     - Staging request of tile k at bits 54k+53:54k, under tile k
   * - ``ring_clk``
     - 1
     - in
     - south
     - 
     - 
     - Ring clock, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - 1
     - in
     - south
     - none
     - see below
     - Ring reset, active low, synchronized in the block
   * - ``ring_data_i``
     - 1
     - in
     - south
     - ``ring_clk``
     - 2 ns
     - Serial data into the ring's shift register
   * - ``ring_shift_i``
     - 1
     - in
     - south
     - ``ring_clk``
     - 2 ns
     - Shift the ring by one bit
   * - ``ring_update_i``
     - 1
     - in
     - south
     - ``ring_clk``
     - 2 ns
     - Load the configuration and capture the status
   * - ``ring_data_o``
     - 1
     - out
     - south
     - ``ring_clk``
     - 2 ns
     - Bit 0 of the ring's shift register
   * - ``scan_en``
     - 1
     - in
     - south
     - none
     - 
     - Selects ``shift`` and opens every clock gate
   * - ``scan_in``
     - 33
     - in
     - south
     - see `Scan`_
     - 400 ps
     - Scan chain inputs
   * - ``scan_out``
     - 33
     - out
     - south
     - see `Scan`_
     - 400 ps
     - Scan chain outputs, tied low in the RTL until the chains are
       stitched

Each reset input is asynchronous and enters a two-flop synchronizer. Its wire
to the synchronizer's first flop is bounded to one ``core_clk`` period, and
its hold check is cut, because the synchronizer resolves a change that lands
on the edge.


Tile ports
==========

A tile budget is the designers' own, derived in the specification. For an
input it is the latest and earliest arrival after the clock edge at the
sending register, and for an output the latest time at the pin and the
earliest change after the clock edge at the tile's register. Both edges are
taken as the clock arrival at the reference register that the tile's
constraints name, so the tile's own insertion is included. In ``shift``
every port gets 4 ns, with the same 20 ps for hold.

.. list-table::
   :header-rows: 1
   :widths: 17 8 6 6 10 13 40

   * - Port
     - Width
     - Dir
     - Side
     - Clock
     - Budget max / min
     - Meaning
   * - ``core_clk``
     - 1
     - in
     - south
     - 
     - 
     - Core clock, at the south-centre beside the root gate
   * - ``core_rst_n``
     - 1
     - in
     - south
     - ``core_clk``
     - 300 / 20 ps
     - The top's synchronized core reset, active low
   * - ``west_data_i``
     - 1024
     - in
     - west
     - ``core_clk``
     - 200 / 20 ps
     - Data of west words
   * - ``west_valid_i``
     - 256
     - in
     - west
     - ``core_clk``
     - 200 / 20 ps
     - Valid bits of west words, also root gate enable terms
   * - ``east_data_o``
     - 1024
     - out
     - east
     - ``core_clk``
     - 180 / 20 ps
     - Data of east words, at the height of the matching west word
   * - ``east_valid_o``
     - 256
     - out
     - east
     - ``core_clk``
     - 180 / 20 ps
     - Valid bits of east words
   * - ``ctrl_i``
     - 384
     - in
     - south
     - ``core_clk``
     - 200 / 20 ps
     - Control word, used in the cycle in which it is present
   * - ``stg_wgrp_i``
     - 4
     - in
     - north
     - ``core_clk``
     - 200 / 20 ps
     - Write group g, used in the cycle in which it is present
   * - ``stg_wmask_i``
     - 16
     - in
     - north
     - ``core_clk``
     - 200 / 20 ps
     - Write lane mask, bit i removes output 16g+i, used in the cycle in
       which it is present
   * - ``stg_wdata_o``
     - 64
     - out
     - north
     - ``core_clk``
     - 180 / 20 ps
     - Staging write register, lane i at bits 4i+3:4i
   * - ``stg_rgrp_i``
     - 4
     - in
     - north
     - ``core_clk``
     - 200 / 20 ps
     - Read group g, sampled at the next edge
   * - ``stg_rmask_i``
     - 16
     - in
     - north
     - ``core_clk``
     - 200 / 20 ps
     - Read lane mask, sampled at the next edge, bit i inserts into output
       16g+i
   * - ``stg_rdata_i``
     - 64
     - in
     - north
     - ``core_clk``
     - 320 / 20 ps
     - SRAM read data, lane i at bits 4i+3:4i, sampled at the next edge
   * - ``err_o``
     - 1
     - out
     - south
     - ``core_clk``
     - 180 / 20 ps
     - Schedule error of the step that just ended
   * - ``scan_en``
     - 1
     - in
     - south
     - none
     - 
     - Selects ``shift`` and opens every clock gate
   * - ``scan_in``
     - 4
     - in
     - south
     - ``core_clk``
     - 200 / 20 ps
     - Scan chain inputs
   * - ``scan_out``
     - 4
     - out
     - south
     - ``core_clk``
     - 180 / 20 ps
     - Scan chain outputs

The tile has no ``ctrl_upd_i``, because the top's control-bus register clears
the park bits itself. Its data ports are in the same order on both edges.


Control word
============

The control word of a tile has 384 bits, three for each switch s (0 to 127).
Switch s takes west words 2s (a) and 2s+1 (b).

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bit
     - Name
     - Meaning
   * - 3s
     - cross
     - 0 gives output 2s word a and output 2s+1 word b. 1 gives output 2s
       word b and output 2s+1 word a.
   * - 3s+1
     - park
     - Exchange output 2s with its park chain in this step
   * - 3s+2
     - park
     - Exchange output 2s+1 with its park chain in this step

At the block, bit j of tile k's word is ``ctrl_i[384k+j]``. The top's
control-bus register of tile k samples ``ctrl_i[384k+383:384k]`` and
``ctrl_upd_i[k]`` at edge e+2k+1 for wave e, and drives the tile during that
wave's step.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At edge e+2k+1
     - Cross bits
     - Park bits
   * - core reset seen
     - cleared
     - cleared
   * - ``ctrl_upd_i[k]`` = 1
     - load the slice
     - load the slice
   * - ``ctrl_upd_i[k]`` = 0
     - hold
     - cleared

A park bit therefore acts for exactly one step. A park exchange on output o
gives the output the oldest word of its chain, shifts the chain by one, and
puts the live word at the chain's head, so a word leaves at the D-th later
exchange on its output. D is ``PARK_DEPTH`` in the package ``bfn_pkg``.


Staging request
===============

Tile k's staging request is ``stg_ctrl_i[54k+53:54k]``. The request for wave e
at tile k is sampled at edge S = e+2k-2, which is 3 cycles before tile k's
control word for the same wave. The top delays each field to the edge at
which it acts.

.. list-table::
   :header-rows: 1
   :widths: 10 10 44 36

   * - Bits
     - Field
     - Meaning
     - Acts at
   * - 0
     - wen
     - Take the write half
     - sampled at S
   * - 6:1
     - wrow
     - SRAM row that receives the removed words
     - SRAM write at S+5 = e+2k+3
   * - 10:7
     - wgrp
     - Write group g, outputs 16g to 16g+15
     - tile ``stg_wgrp_i`` from S+3 to S+4
   * - 26:11
     - wmask
     - Bit 11+i removes output 16g+i into lane i
     - tile ``stg_wmask_i`` from S+3 to S+4, tile write register at S+4,
       SRAM lane mask at S+5
   * - 27
     - ren
     - Take the read half
     - sampled at S
   * - 33:28
     - rrow
     - SRAM row that holds the words to release
     - SRAM read at S+2 = e+2k
   * - 37:34
     - rgrp
     - Read group g, outputs 16g to 16g+15
     - tile ``stg_rgrp_i`` from S+2 to S+3, tile read register at S+3
   * - 53:38
     - rmask
     - Bit 38+i inserts lane i into output 16g+i
     - tile ``stg_rmask_i`` from S+2 to S+3, tile read register at S+3

Removal and insertion both act in the step from S+3 = e+2k+1 to
S+4 = e+2k+2. The tile's write register drives ``stg_wdata_o`` from S+4 to
S+5, and the SRAM drives ``stg_rdata_i`` from S+2 to S+3.

A write half is taken only if wen is 1, wmask is not 0, ``stg_en[k]`` of the
ring is 1 and the core is out of reset, all at edge S. Otherwise the whole
write half is dropped and the words stay in the stream. The read half is
taken by the same rule with ren, rmask and ``stg_en[k]``, and otherwise
nothing is inserted.

An SRAM row holds 16 lanes of 4 bits, lane i at bits 4i+3:4i, and a slot is
one lane of one row. A write changes only the lanes of its mask.

The SRAM is clocked and enabled only at an edge that reads or writes. Its
read data holds between reads.

Some pins carry no defined value at some edges, and neither the tile nor the
SRAM may depend on them there: the lanes of ``stg_wdata_o`` outside the
write mask, ``stg_wgrp_i`` and ``stg_rgrp_i`` while their mask is 0, and
the SRAM's row, mask and write data pins while the port is not enabled.


Configuration ring
==================

The ring is a 32-bit shift register ``sr`` on ``ring_clk``. All ring inputs
are sampled at the rising edge of ``ring_clk``. ``ring_clk`` may stop and
restart between any two of its edges, because every rule of the ring counts
its edges.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 12 40

   * - ``sr`` bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ``net_en``
     - config
     - 1
     - The west register accepts valid words
   * - 8:1
     - ``stg_en[7:0]``
     - config
     - 8'hFF
     - Bit k lets tile k take staging requests
   * - 9
     - ``err_clear``
     - config
     - 0
     - While 1, the sticky error flags are held clear
   * - 15:10
     - ``err_mode``
     - config
     - 0
     - 6'b000001 selects the first-error capture, every other value the
       sticky flags. Reads back as 6'b000001 or 0
   * - 23:16
     - ``err_status[7:0]``
     - status
     - 0
     - Bit k for tile k: the sticky flags, or the first-error capture, as
       ``err_mode`` selects. Captured at update
   * - 31:24
     - block identifier
     - status
     - 8'h42
     - Captured at update

After a ring reset ``sr`` holds 32'h4200_01FF, the configuration holds its
reset values, and ``ring_data_o`` is 1.

Shift and update
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - ``ring_shift_i``
     - ``ring_update_i``
     - Action at the ``ring_clk`` edge
   * - 1
     - any
     - ``sr`` shifts right by one, ``ring_data_i`` enters bit 31
   * - 0
     - 1
     - The configuration loads from ``sr[15:0]``, and ``sr`` captures the new
       configuration in bits 15:0 (``err_mode`` as it reads back), the
       synchronized error status in bits 23:16 and the block identifier in
       bits 31:24
   * - 0
     - 0
     - Nothing changes

``ring_data_o`` is ``sr[0]``, so the ring shifts out least significant bit
first. To write a value V, you shift 32 times with V[0] first and then update.
The bits that leave on ``ring_data_o`` meanwhile are the contents captured at
the previous update. To read the current status, you update (with the
configuration that you want to keep in ``sr``) and then shift the 32 bits
out, which can carry the next configuration in.

Crossings
---------

The ring stores ``err_mode`` as one bit, 1 for 6'b000001. That bit and the
10 other configuration bits each cross to ``core_clk`` through their own
two-flop synchronizer, and each bit may take its core edge independently. A
transfer sampled at the second core edge after the ring edge that loaded a
new value, or earlier, sees the old value, one sampled at the third may see
either, and one sampled at the fourth or later sees the new value.
``net_en`` acts at the block's west register (edge e) and ``stg_en[k]`` at
the first staging stage (edge S). ``err_clear`` and ``err_mode`` follow the
same count at the error flags and at the status register.

The error status crosses to ``ring_clk`` through a two-flop synchronizer on
each bit. A change of the status register at core edge x is captured by an
update at the fourth ring edge after x or later, may be captured at the
third, and is not captured at the second or earlier. Each bit may take its
ring edge independently.


Error flags and first-error capture
===================================

Each tile reports a schedule error on ``err_o``, and the block keeps two
records of the reports: sticky flags, which say which tiles had an error
since the last clear, and a capture of the first wave that had an error. The
ring reads one of them at a time through ``err_status``.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Item
     - Where
     - Behaviour
   * - ``err_o``
     - tile port
     - 1 for one cycle, from edge e+2k+2, for a step of wave e that had a
       schedule error at tile k. The block samples it at edge e+2k+3.
       Cleared by core reset.
   * - ``err_flag[k]``
     - top, core domain
     - Set at the edge at which the block samples tile k's ``err_o``.
       Cleared by core reset and held clear while ``err_clear`` is 1, and the
       clear wins over a set in the same cycle. A ring reset does not clear
       it.
   * - aligned vector ``a[7:0]``
     - top, core domain
     - Tile k's report is delayed by 2(7-k) cycles, so in the cycle from
       edge e+16 to edge e+17 bit k is 1 if tile k reported wave e. The
       delay discards every report that the block samples while it sees
       ``err_clear`` at 1 or the core reset.
   * - ``first[7:0]``
     - top, core domain
     - The aligned vector of the first wave with a report after the last
       clear or core reset, held until the next one (see below)
   * - status register
     - top, core domain
     - Takes ``first`` at each core edge while the core's copy of
       ``err_mode`` selects the capture, and the sticky flags otherwise, as
       they stood before that edge. Cleared by core reset. Read through
       ``sr[23:16]`` after an update

Capture
-------

Let R be the last core edge at which the error registers see ``err_clear``
at 1 or the core reset. A report that the block samples at edge R or
earlier never reaches ``first``, and one sampled from edge R+1 on is kept.
``first`` is 0 from edge R through edge R+14. From edge R+15 on, at the
first edge e+17 at which ``first`` is still 0 and the aligned vector of wave
e is not 0, ``first`` takes that vector. It then holds until the next clear
or core reset. The earliest wave that it can take is e = R-2, whose tile 0
report is sampled at edge R+1.

``first`` therefore holds one whole wave, every report of which was sampled
after R, and never part of a wave. Every bit set in ``first`` is also set in
the sticky flags. The capture runs in either ``err_mode``, so a change of
``err_mode`` at any time, also while a report is in the delay, leaves the
delay and ``first`` as they are. Only the status register follows it.

Reading
-------

A report of wave e at tile k sets the flag at edge e+2k+3 and the status
register, with the flags selected, at edge e+2k+4. With the capture
selected, ``first`` is set at edge e+17 and the status register at edge
e+18. The crossing to ``ring_clk`` then takes three or four ring edges, as
given under Crossings.

The eight status bits cross independently, so an update within about two
ring cycles of a change of the status register can take part of the new
value (0x04 for 0x24, say). To read the capture, you read ``sr`` until two
successive reads agree. A read, 32 shifts and an update, takes at least 33
ring cycles, so a part value never appears in two successive reads. The
same holds after a change of ``err_mode``.

Schedule errors
---------------

A schedule error is one of the following, and two in one step give one
report:

* an insertion onto an output that still holds a valid word after removal
* a write mask bit on an output whose word is a bubble after the exchange


Scan
====

In ``shift`` (``scan_en`` = 1) every clock gate is open and each chain shifts
one bit a cycle. Block chains 0 to 31 and the four tile chains shift on
``core_clk``, and block chain 32 on ``ring_clk``. The content of each chain
and its inversion are given in the specification.


Timing
======

Clocks, corners and uncertainty are given in the specification, and the port
budgets in the port tables above. The following table gives, for wave e, the
edge at which each core port is sampled or starts to drive.

.. list-table::
   :header-rows: 1
   :widths: 44 24 32

   * - Port
     - Edge
     - Action
   * - ``west_data_i``, ``west_valid_i``
     - e
     - sampled by the block
   * - ``stg_ctrl_i`` slice k
     - e+2k-2
     - sampled by the block
   * - ``ctrl_i`` slice k, ``ctrl_upd_i[k]``
     - e+2k+1
     - sampled by the block
   * - tile k ``west_data_i``, ``west_valid_i``
     - e+2k+1
     - sampled by the tile
   * - tile k ``ctrl_i``
     - e+2k+1 to e+2k+2
     - used by the tile
   * - tile k ``east_data_o``, ``east_valid_o``, ``err_o``
     - e+2k+2
     - driven by the tile
   * - ``east_data_o``, ``east_valid_o``
     - e+17
     - driven by the block, sampled by the receiver at e+18

A word that is neither parked nor staged therefore takes 18 cycles from
``west_data_i`` to the receiver. A word parked at tile k leaves with a later
wave, and a word staged at tile k leaves with the wave into which it is
released. The block accepts one wave every cycle, 1,024 bits.


Resets
======

Each reset is active low and asynchronous at the block. It must stay low for
at least 4 cycles of its own clock, which is 4 ``core_clk`` cycles (3.56 ns)
for ``core_rst_n`` and 4 ``ring_clk`` cycles (20 ns) for ``ring_rst_n``. When
both resets are asserted, ``core_rst_n`` must stay low until at least 4
``ring_clk`` cycles (20 ns) after ``ring_rst_n`` falls, as well as for its own
4 ``core_clk`` cycles, so that the core leaves reset with the ring's reset
configuration. The same holds at power-up, where the 4 ``ring_clk`` cycles
count from the first ``ring_clk`` edge. The synchronizer delays the start of a
reset as well as its end, so the registers see it from the third or fourth
edge after the input falls. No port accepts a transfer while the logic behind
it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Clears
     - Keeps running or unchanged
   * - core alone
     - Every valid bit (block edges, tile west, east and park), the
       control-bus registers (cross and park bits 0), every staging stage,
       the tiles' read mask and error registers, the sticky error flags, the
       error delay, ``first`` and the status register. The capture's hold-off
       counts from the last edge at which the core sees the reset. Words in
       flight are lost. A staging write lands if its SRAM edge (S+5) is no
       later than the first edge that sees the reset, and is lost otherwise.
     - The ring, its configuration and its shift register. Data registers,
       park data and SRAM contents keep their values. ``east_valid_o`` is 0
       and ``east_data_o`` holds.
   * - ring alone
     - The ring's shift register and configuration. The core sees the reset
       configuration (``net_en`` 1, ``stg_en`` all 1, ``err_clear`` 0,
       ``err_mode`` 0) from the third or fourth core edge after the ring's
       registers reset. If ``err_clear`` was 1, the reset ends the clear, and
       the capture's hold-off counts from the last core edge that sees it.
     - Core traffic, control and staging. The sticky error flags, the error
       delay and ``first``. The status register follows ``err_mode`` to the
       sticky flags.
   * - both
     - All of the above. With ``core_rst_n`` held until at least 4
       ``ring_clk`` cycles after ``ring_rst_n`` falls, every core transfer
       from r+3 on (see below) sees the reset configuration. With a shorter
       core reset, transfers after r+3 can still see the configuration from
       before the reset.
     - Data registers, park data and SRAM contents

First accepted edge
-------------------

Let r be the first edge of the domain's clock after its reset input rises.
The synchronizer's first flop samples the rise at r, and the registers still
see reset at r and r+1. If the rise falls within the first flop's sampling
window, the flop can resolve it one edge later, and the registers then see
reset at r+2 as well. A transfer sampled at r+3 or later is therefore always
accepted, one sampled at r+2 may or may not be, and one sampled at r+1 or
earlier is ignored. The rule applies to each transfer by the edge at which it
is sampled: a west word at e, a control update of tile k at e+2k+1, a staging
request of tile k at e+2k-2, and a ring shift or update at its ``ring_clk``
edge.

The first ring update after a ring reset captures the error status that the
core's status register held three or four ring edges before it, with
``err_mode`` read back as 0. After a core reset the status register is 0, so
an update at least four ring edges after the last core edge that sees the
reset reads ``sr[23:16]`` as 0, and ``first`` takes no wave before edge
R+15.

After a core reset the sequencer must send a control update to every tile,
each sampled at r+3 or later, before it holds settings with
``ctrl_upd_i[k]`` low. Until tile k's update is accepted, tile k passes words
straight and parks nothing.


Outcomes
========

The following outcomes hold where requests meet on one address, output or
register. The reference model predicts each of them, and the testbench
checks it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Staging read and write on one SRAM row on one edge (a release into
       wave e1+3 from a row written for wave e1)
     - The read returns the row as it was before the write, and the write
       lands. The written words can be released into wave e1+4 or later.
   * - Two writes to one slot in different steps
     - The later write replaces the lane. Other lanes of the row keep their
       contents.
   * - Insertion onto an output that holds a valid word after removal
     - The output takes the inserted word, the live word is lost, and
       ``err_o`` is set for the step.
   * - Staging and insertion on one output in one step
     - The removed word is written into its lane, the inserted word takes
       the output, and no error is flagged.
   * - Park and staging on one output in one step
     - The exchange comes first. The live word enters the chain, and the
       oldest parked word goes to the SRAM and leaves a bubble on the
       output. If that oldest word is a bubble, the step is a masked-bubble
       error.
   * - Park and insertion on one output in one step
     - The exchange comes first. If the oldest parked word is valid and not
       staged, the insertion is an error as above. If it is a bubble, the
       inserted word takes the output without error.
   * - Park exchange of a bubble
     - Legal. The bubble is stored and leaves as a bubble at the D-th later
       exchange on that output. No error.
   * - Masked lane that carries a bubble
     - ``err_o`` is set for the step, and the lane is still written. Its data
       is not specified, and a later release of that slot emits a valid word
       with that data.
   * - Read of a never-written slot
     - The lane is released as a valid word with undefined data (X in
       simulation). No error.
   * - Staged word
     - It leaves the stream as a bubble in the wave from which it was
       staged.
   * - Ring update during traffic
     - Each configuration bit acts on its own from the third or fourth core
       edge after the update, as given under Crossings, and the order among
       bits is free. Every west word sees one value of ``net_en`` at its edge
       e and is accepted or taken as a bubble whole. Every staging half sees
       one value of ``stg_en[k]`` at its edge S and is taken or dropped
       whole. To change bits together, you send no transfer sampled from the
       update edge through the third core edge after it.
   * - Update with ``ring_shift_i`` high
     - The shift is done and the update is ignored.
   * - Set of ``err_flag[k]`` while ``err_clear`` is 1
     - The flag stays 0, and the report never reaches ``first``.
   * - Reports of two waves that cross in time (wave e at tile 5, sampled at
       e+13, and wave e+1 at tile 0, sampled at e+4)
     - ``first`` takes wave e (bit 5), because its aligned edge e+17 comes
       first, although tile 0's report was sampled earlier.
   * - One wave with reports at several tiles
     - ``first`` takes all of them at one edge.
   * - ``err_clear`` falling while reports come in every wave
     - ``first`` takes the first wave that the delay kept whole, so it reads
       every tile that reports in every wave, whatever the phase of the
       clear. The same holds when a ring reset ends the clear.
   * - Write of a value other than 6'b000001 into ``err_mode``
     - The sticky flags stay selected and ``sr[15:10]`` reads back 0.
   * - Change of ``err_mode`` while a report is in the delay
     - The delay and ``first`` are unchanged. The status register takes the
       newly selected record at the third or fourth core edge after the
       update.
   * - Reports while ``ctrl_upd_i`` holds every tile's settings
     - The delay and ``first`` run on, because their clock does not follow
       the control bus's enables.
   * - Control update during core reset
     - Ignored. The control-bus register stays cleared until an update is
       accepted after the reset.
   * - West word or staging request during core reset
     - Dropped. Words already staged stay in the SRAM.
   * - Ring shift or update during ring reset
     - Ignored.
   * - Data on the east port during bubbles
     - ``east_data_o`` word w holds the data of the last valid word that left
       at position w, through any number of bubbles, until the next valid
       word there. A core reset does not change it. Before the first valid
       word after power-up it is undefined.
