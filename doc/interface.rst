==============================
Bignay-LTM interface
==============================

Bignay-LTM has three clock domains at its ports. The pixel streams, the status outputs and
everything between the top and its partitions run on ``clk_pix`` (7.212 ns). The register
port runs on ``clk_reg`` (20 ns), and the TAP and scan run on ``clk_test`` (40 ns). The three
clocks are asynchronous to each other. Arithmetic, sizes and derivations are in the
specification, and this document gives what is seen at the ports.

Top ports
=========

Pixel ports are in channel order, channel 0 northmost, each beside the pixel pins of its
partition. Budgets are the time outside the block, counted from the mean clock arrival at the
port registers. The minimum of each budget is 0.

.. list-table:: ``bignay_ltm`` ports
   :header-rows: 1
   :widths: 30 7 7 16 8 32

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk_pix``
     - in
     - 1
     -
     - north
     - period 7.212 ns
   * - ``clk_reg``
     - in
     - 1
     -
     - north
     - period 20 ns
   * - ``clk_test``
     - in
     - 1
     -
     - north
     - period 40 ns, TCK of the TAP
   * - ``rst_pix_n``, ``rst_reg_n``, ``rst_test_n``
     - in
     - 1
     - asynchronous
     - north
     - active low, ``rst_test_n`` is TRST
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - north
     - held for the whole mode
   * - ``mbist_mode``
     - in
     - 1
     - asynchronous
     - north
     - synchronised inside, at least 8 ``clk_pix`` cycles at each level
   * - ``scan_in``
     - in
     - 20
     - ``clk_test``
     - north
     - 20 ns input (assumed tester)
   * - ``scan_out``
     - out
     - 20
     - ``clk_test``
     - north
     - 20 ns output (assumed tester)
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``clk_test`` rising
     - north
     - 20 ns input (assumed tester)
   * - ``tdo``
     - out
     - 1
     - ``clk_test`` falling
     - north
     - 10 ns output (assumed tester)
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - north
     - 10 ns input
   * - ``reg_addr``
     - in
     - 8
     - ``clk_reg``
     - north
     - 10 ns input
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - north
     - 10 ns input
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - north
     - 10 ns output
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - north
     - 10 ns output
   * - ``status_curves_valid``, ``status_overrun``, ``status_scene_cut``
     - out
     - 4 each
     - ``clk_pix``
     - north
     - 3.6 ns output
   * - ``status_busy``, ``status_bist_done``, ``status_bist_fail``
     - out
     - 1 each
     - ``clk_pix``
     - north
     - 3.6 ns output
   * - ``pix_in<n>_valid``, ``pix_in<n>_sof``, ``pix_in<n>_eol`` (n = 0 to 3)
     - in
     - 1 each
     - ``clk_pix``
     - west
     - 2.9 ns input
   * - ``pix_in<n>_r``, ``pix_in<n>_g``, ``pix_in<n>_b``
     - in
     - 12 each
     - ``clk_pix``
     - west
     - 2.9 ns input
   * - ``pix_out<n>_valid``, ``pix_out<n>_sof``, ``pix_out<n>_eol``
     - out
     - 1 each
     - ``clk_pix``
     - east
     - 3.2 ns output
   * - ``pix_out<n>_r``, ``pix_out<n>_g``, ``pix_out<n>_b``
     - out
     - 12 each
     - ``clk_pix``
     - east
     - 3.2 ns output

The specification's targets give no budget for the scan and TAP pins. The figures marked
"assumed tester" are half the ``clk_test`` period for inputs, and a quarter for ``tdo``,
which is launched on the falling edge.

Partition ports
===============

Each ``ltm_channel`` port except clocks, resets, ``test_mode`` and ``scan_en`` is registered
right behind the pin. The pixel pins sit at mid-height of the west and east edges, and the
other pins on the west edge near the south end (near the north end in the mirrored instances
2 and 3).
The budgets are derived in the specification, and all of them use the top's clock latency
budget as source latency.

.. list-table:: ``ltm_channel`` ports
   :header-rows: 1
   :widths: 28 7 7 12 46

   * - Name
     - Dir
     - Width
     - Clock
     - Budget and use
   * - ``clk_pix``, ``clk_test``
     - in
     - 1
     -
     - clocks, muxed inside by ``test_mode``
   * - ``rst_pix_n``
     - in
     - 1
     - asynchronous
     - synchronised inside
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - 2.0 ns on ``clk_test``
   * - ``mbist_mode``
     - in
     - 1
     - ``clk_pix``
     - 5.0 ns input, level from the top's synchroniser
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - ``clk_test``
     - 2.0 ns, four chains
   * - ``pix_in_valid``, ``pix_in_sof``, ``pix_in_eol``
     - in
     - 1
     - ``clk_pix``
     - 3.2 ns input
   * - ``pix_in_r``, ``pix_in_g``, ``pix_in_b``
     - in
     - 12
     - ``clk_pix``
     - 3.2 ns input
   * - ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol``
     - out
     - 1
     - ``clk_pix``
     - 3.5 ns output
   * - ``pix_out_r``, ``pix_out_g``, ``pix_out_b``
     - out
     - 12
     - ``clk_pix``
     - 3.5 ns output
   * - ``hist_valid``, ``hist_last``, ``hist_eof``
     - out
     - 1
     - ``clk_pix``
     - 5.0 ns output, histogram link
   * - ``hist_row``
     - out
     - 2
     - ``clk_pix``
     - 5.0 ns output, tile row of the item
   * - ``hist_data``
     - out
     - 16
     - ``clk_pix``
     - 5.0 ns output, count
   * - ``hist_ready``
     - in
     - 1
     - ``clk_pix``
     - 5.0 ns input, permit
   * - ``curve_valid``
     - in
     - 1
     - ``clk_pix``
     - 5.0 ns input, curve link
   * - ``curve_addr``
     - in
     - 11
     - ``clk_pix``
     - 5.0 ns input
   * - ``curve_data``
     - in
     - 32
     - ``clk_pix``
     - 5.0 ns input
   * - ``curve_ready``
     - out
     - 1
     - ``clk_pix``
     - 5.0 ns output, permit
   * - ``evt_row_end``, ``evt_frame_end``, ``evt_abort``
     - out
     - 1
     - ``clk_pix``
     - 5.0 ns output, one-cycle pulses
   * - ``evt_window``, ``evt_curves_valid``
     - out
     - 1
     - ``clk_pix``
     - 5.0 ns output, levels
   * - ``bist_start``
     - in
     - 1
     - ``clk_pix``
     - 5.0 ns input, one-cycle pulse
   * - ``bist_done``
     - out
     - 1
     - ``clk_pix``
     - 5.0 ns output, level
   * - ``bist_fail``
     - out
     - 3
     - ``clk_pix``
     - 5.0 ns output, [0] histogram, [1] even bank, [2] odd bank
   * - ``bist_req``, ``bist_we``, ``bist_half``
     - in
     - 1
     - ``clk_pix``
     - 5.0 ns input, direct access
   * - ``bist_sel``
     - in
     - 2
     - ``clk_pix``
     - 5.0 ns input, 0 histogram, 1 even bank, 2 odd bank
   * - ``bist_addr``
     - in
     - 8
     - ``clk_pix``
     - 5.0 ns input
   * - ``bist_wdata``
     - in
     - 32
     - ``clk_pix``
     - 5.0 ns input
   * - ``bist_rdata``
     - out
     - 32
     - ``clk_pix``
     - 5.0 ns output
   * - ``bist_ack``
     - out
     - 1
     - ``clk_pix``
     - 5.0 ns output

Pixel stream
============

A stream carries one pixel in each cycle with ``valid`` high and has no back-pressure.
``sof`` marks the first pixel of a frame and ``eol`` the last pixel of each line, and both
count only with ``valid``. The frame end is the ``eol`` of line ``frame_h - 1``.

For example, a line of a frame 4 pixels wide looks like this at ``pix_in0``: in cycle 0
``valid`` and ``sof`` are high with pixel (0, 0), in cycles 1 and 2 ``valid`` is high, in cycle
3 ``valid`` and ``eol`` are high, and then ``valid`` stays low for the horizontal blanking.
The same pattern leaves ``pix_out0`` 16 cycles later with the scaled colours. An input
sampled at rising edge *t* is driven after edge *t* + 15, in all channels, at unity gain as
with curves (``FIGURE latency_cycles`` is 16). ``valid``, ``sof`` and ``eol`` are delayed
unchanged. In a cycle with ``valid`` low the colours keep the values of the last valid pixel,
and they are 0 after reset until the first pixel leaves. With ``CTRL.gates_open`` set, or in
test mode, they are the idle inputs instead, delayed by the 16 stages at unity gain.

While a partition is in reset, and at the first two ``clk_pix`` edges after ``rst_pix_n``
rises, input pixels are dropped. Pixels in flight when the reset is asserted are lost as
well, and ``pix_out_valid`` stays low for all of them.

The stream must keep the least idle time of the specification: at least 1,088 idle cycles
per channel between two tile row ends, which a line with *B* cycles of horizontal blanking
provides at *B* - 2 cycles a line. A frame that starts while a partition is not running (up
to 1,000 ``clk_pix`` cycles after ``rst_pix_n`` rises, or until the 256-cycle sweep after
``mbist_mode`` falls has ended, about 260 ``clk_pix`` cycles after the fall) passes at unity
gain and is not counted. A frame that starts during the sweep after an early ``sof`` is not
counted either, but passes with the curves in use.

Register port
=============

The port is a four-phase request/acknowledge slave, with its inputs and outputs registered.
The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block
raises ``reg_ack`` after the second ``clk_reg`` edge that samples the request high, and for a
read ``reg_rdata`` is valid while ``reg_ack`` is high. The master then drops ``reg_req``, and
the block drops ``reg_ack`` after the second edge that samples the request low. The master holds the
request until it sees the acknowledge, and the block takes a new request only after
``reg_ack`` has fallen.

For example, a write of 0x3 to ``CTRL`` that raises ``reg_req`` before edge 0 sees ``reg_ack``
after edge 1. The master drops the request before edge 2, and ``reg_ack`` falls after edge 3.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 18 14 16 44

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4C544D31
     -
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [0] bypass: unity gain from the next ``sof``. [1] gates_open: every clock gate open, at
       once.
   * - 0x02
     - ``FRAME_SIZE``
     - RW, working
     - 0x04380780
     - [10:0] width (1920), [26:16] height (1080)
   * - 0x03
     - ``TILE_SIZE``
     - RW, working
     - 0x010E00F0
     - [10:0] tile width (240), [26:16] tile height (270)
   * - 0x04
     - ``TILE_STEP``
     - RW, working
     - 0x00F30111
     - [15:0] step_x = round(65536 / tile width) (273), [31:16] step_y (243)
   * - 0x05
     - ``GEOM_COMMIT``
     - W, R
     - 0
     - write [0] = 1 to commit (a write of 0 does nothing), read [0] = commit pending or
       held
   * - 0x06
     - ``CLIP_LIMIT``
     - RW
     - 6075
     - [15:0] clip count per bin
   * - 0x07
     - ``SLOPE_MAX``
     - RW
     - 1024
     - [12:0] largest rise of the curve between adjacent nodes
   * - 0x08
     - ``ALPHA``
     - RW
     - 64
     - [8:0] filter weight in 1/256 (256 means no smoothing, larger values overshoot and
       wrap as the specification describes)
   * - 0x09
     - ``CUT_THRESHOLD``
     - RW
     - 0x20000
     - [23:0] histogram distance above which a frame is a scene cut
   * - 0x10
     - ``STATUS``
     - RO
     - see fields
     - [3:0] curves valid per channel, [4] engine busy, [5] configuration transfer busy,
       [6] BIST done, [7] BIST fail in any SRAM
   * - 0x11
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - channel *n* in [8n+7:8n], dropped rewrites
   * - 0x12
     - ``CUT_COUNT``
     - RO
     - 0
     - channel *n* in [8n+7:8n], scene cuts
   * - 0x13
     - ``FRAME_COUNT``
     - RO
     - 0
     - channel *n* in [8n+7:8n], frame-end jobs

Unused bits read 0. Other addresses read 0 and ignore writes, and writes to read-only
registers are ignored. All accesses are acknowledged.

``STATUS[4]`` is high while a frame end is still in the engine's tile path (flush items
not yet built) or a frame-end job is queued or running, with no gap when the job is
queued. ``STATUS[5]`` is high while the
register side is busy (an item marked for transfer, a commit pending or held, a transfer in
its handshake, or a reload asked for), or the pixel side is busy (reloading, an item in
flight, or geometry or ``CTRL`` waiting to be forwarded to the partitions).

The three counts are 8 bits a channel and wrap from 255 to 0. ``OVERRUN_COUNT`` counts dropped
rewrites. ``CUT_COUNT`` counts scene cuts, including the forced ones of the first completed
frame after reset, BIST or an aborted frame, and including those of jobs whose rewrite was
dropped. ``FRAME_COUNT`` counts frame-end jobs whose ``REWRITE_END`` the partition took inside
the window that the job's own frame end opened. Every other job counts in ``OVERRUN_COUNT``
and not here (see Overrun in the specification). The counts are pixel-domain
state: ``rst_pix_n`` clears them, and ``rst_reg_n`` alone does not. The status synchronisers
in ``clk_reg`` are reset by ``rst_reg_n``, however, so a read whose request is sampled at the
first ``clk_reg`` edge after the register reset ends returns 0 for the counts and for
``STATUS`` bits 0 to 4, 6 and 7, and 1 for ``STATUS[5]``. Later reads return the values in
use. ``rst_pix_n`` clears all bits of a count at once, so a read sampled in the ``clk_reg``
cycle where that reaches the synchronisers can return a value that is neither the old count
nor 0.

Configuration values
--------------------

``CTRL``, ``CLIP_LIMIT``, ``SLOPE_MAX``, ``ALPHA`` and ``CUT_THRESHOLD`` are taken into use after
their transfer, and ``CTRL.bypass`` at the following ``sof``. ``FRAME_SIZE``, ``TILE_SIZE`` and
``TILE_STEP`` are working registers that read back what was written. A write of 1 to
``GEOM_COMMIT[0]`` copies them as one group into the committed set. The group is sent to the
pixel domain, forwarded to the four partitions, and loaded by each partition at its first ``sof``
after the group has arrived complete. A group that was not committed is not used, even
after a reload. A commit written while the committed set is still being sent is held with
the working registers as they are at that write, and it is taken once the set has been
sent. A further commit before then replaces the held one.

Histogram link
==============

.. list-table:: Histogram link, partition to engine
   :header-rows: 1
   :widths: 20 10 70

   * - Signal
     - Width
     - Meaning
   * - ``hist_valid``
     - 1
     - an item is sent in this cycle
   * - ``hist_data``
     - 16
     - count of tile column ``i >> 5`` and bin ``i & 31`` for item *i* = 0 to 255
   * - ``hist_last``
     - 1
     - item 255
   * - ``hist_row``
     - 2
     - tile row of the item, constant over the row's 256 items
   * - ``hist_eof``
     - 1
     - the row is the last counted row of its frame, constant over the row's items
   * - ``hist_ready``
     - 1
     - registered permit from the engine

Both ends register their ports. The receiver asserts ``hist_ready`` only while its buffer has
room for every item that can still arrive (at least 4 free entries of its 6). The sender
sends in a cycle only if its registered copy of ``hist_ready`` is high, and each cycle with
``hist_valid`` high at the receiver's input register is a transfer. There is no other
acknowledge. The engine takes one item a clock over the four links together, granted round
robin item by item.

For example, when the engine decides in cycle 9 to drop ready, ``hist_ready`` falls at edge
10, and the partition's copy of it falls at edge 11. Items can still reach the engine's input
register at edges 10, 11 and 12, so the engine drops ready while at least 4 entries are
free.

Each tile row gives 256 items in the order ``{column, bin}``, with ``hist_last`` on item
255. The items of one tile sum to the tile's pixel count (64,800 for a full-HD tile), unless a
count saturated at 65,535.

Curve link
==========

.. list-table:: Curve link, engine to partition
   :header-rows: 1
   :widths: 20 10 70

   * - Signal
     - Width
     - Meaning
   * - ``curve_valid``
     - 1
     - an item is sent in this cycle
   * - ``curve_addr``
     - 11
     - bank half write or command, below
   * - ``curve_data``
     - 32
     - entry or value
   * - ``curve_ready``
     - 1
     - registered permit from the partition

The permit rule is the same as on the histogram link. The partition acts on each item in the
cycle after its input register and never stalls, so ``curve_ready`` is 0 in reset and 1 from
the first cycle after the partition's reset has been released. On each link the engine sends
``CTRL`` first, then geometry, then rewrite items.

.. list-table:: Curve link addresses
   :header-rows: 1
   :widths: 28 72

   * - ``curve_addr``
     - Item
   * - [10] = 0
     - Bank half write: [9] bank (0 even rows, 1 odd rows), [8:1] word address
       ``{row >> 1, column, segment}``, [0] half (0 is bits [31:0], 1 is bits [63:32]). Made
       only while the write window is open.
   * - [10] = 1, [3:0] = 0 to 5
     - ``FRAME_W``, ``FRAME_H``, ``TILE_W``, ``TILE_H`` (data [10:0]), ``STEP_X``, ``STEP_Y``
       (data [15:0]), into the pending geometry group. ``FRAME_W`` is accepted but neither
       stored nor used. Each of the six withdraws the pending group until the next
       ``GEOM_DONE``.
   * - [10] = 1, [3:0] = 6
     - ``GEOM_DONE``: the pending group is complete, load it at the next ``sof``. The first
       ``GEOM_DONE`` after reset also lets the partition start taking ``sof``, and it is
       remembered through BIST.
   * - [10] = 1, [3:0] = 7
     - ``REWRITE_BEGIN``: clear curves valid (only while the window is open)
   * - [10] = 1, [3:0] = 8
     - ``REWRITE_END``: set curves valid (only while the window is open)
   * - [10] = 1, [3:0] = 9
     - ``CTRL``: data [0] bypass (at the next ``sof``), [1] gates_open (at once)

Index values 10 to 15 are ignored. A rewrite of one channel is ``REWRITE_BEGIN``, 1,024 half
writes in increasing address, and ``REWRITE_END``. The partition accepts the half writes in
any order. A bank write or rewrite command is applied only if its item is in the partition's
input register in a cycle in which the write window is open.

Events
======

.. list-table:: Events, partition to engine, registered
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Meaning
   * - ``evt_row_end``
     - one-cycle pulse when a counted tile row has finished counting and is queued for
       readout, including the last row at the frame end. Rows of uncounted frames give none.
   * - ``evt_frame_end``
     - one-cycle pulse at the frame end of every frame whose ``sof`` was taken since reset,
       counted or not
   * - ``evt_abort``
     - one-cycle pulse at every early ``sof``, whether the cut frame was counted or not
   * - ``evt_window``
     - the write window, one cycle late. The window is open from the cycle in which the
       frame-end pixel is in stage 7 to the cycle in which the next ``sof`` is in stage 1,
       and does not open if that ``sof`` reaches stage 1 within five cycles after the
       frame-end pixel.
   * - ``evt_curves_valid``
     - level of the curves-valid flag, one cycle late

``evt_row_end``, ``evt_frame_end`` and ``evt_abort`` pulse in the cycle in which the pixel
that causes them (the row-end, frame-end or early ``sof`` pixel) is in stage 7, and
``evt_window`` rises one cycle after ``evt_frame_end``. The engine uses ``evt_abort`` and
``evt_window``, and takes ``evt_curves_valid`` only for the status outputs.

BIST and direct access (partition)
==================================

The ``bist_*`` ports are ordinary ``clk_pix`` ports, registered at the partition boundary and
with no synchroniser. ``bist_start`` is a one-cycle pulse in ``mbist`` mode that starts the
partition's March engine on its three SRAMs. A start outside ``mbist`` mode, while the engine
runs or while a direct access is under way is ignored. ``bist_done`` falls at the start and
rises when the run ends, and ``bist_fail`` holds the sticky fail of each SRAM until the next
start. The engine judges each read 3 cycles after it is issued.

Direct access is a four-phase handshake in ``clk_pix``. The top raises ``bist_req`` with
``bist_we``, ``bist_sel``, ``bist_addr``, ``bist_half`` and ``bist_wdata`` stable. The partition
makes the access through the SRAM's BIST port, raises ``bist_ack``, and for a read holds
``bist_rdata`` while ``bist_ack`` is high. The top drops ``bist_req`` and the partition drops
``bist_ack``. ``bist_half`` selects the 32-bit half of a curve-bank word, and a write to one half
leaves the other unchanged. The histogram SRAM ignores ``bist_half`` and is written whole. A
request that arrives while the March engine runs waits for the run to end. A request outside
``mbist`` mode, or with ``bist_sel = 3``, is acknowledged with ``bist_rdata = 0`` and accesses no
SRAM. After a write, ``bist_rdata`` keeps its previous value.

Test access port
================

The TAP follows IEEE 1149.1 on ``clk_test``, with TRST on ``rst_test_n`` and ``tdo`` changing on
the falling edge. The instruction register has 4 bits, captures 0b0001 and resets to
``IDCODE``. The block has no boundary register, which is the chip's. It departs from the
standard in two details that a testbench will see. The instruction register, and the command
of an Update-DR, are updated on the rising edge that leaves Update-IR or Update-DR, rather
than on the falling edge within the state. ``tdo`` is driven low outside Shift-IR and
Shift-DR, because the block has no three-state output and the chip's TAP multiplexer
selects it.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 10 18 12 60

   * - Code
     - Name
     - DR bits
     - Use
   * - 0x1
     - ``IDCODE``
     - 32
     - captures 0x1B16A001
   * - 0x2
     - ``BIST_START``
     - 1
     - Update-DR with 1 starts BIST on all 17 SRAMs
   * - 0x3
     - ``BIST_STATUS``
     - 19
     - captures [16:0] fail per SRAM index, [17] done, [18] running
   * - 0x4
     - ``MEM_ACCESS``
     - 48
     - one SRAM access, below
   * - 0xF and others
     - ``BYPASS``
     - 1
     - captures 0

.. list-table:: ``MEM_ACCESS`` register
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Shifted in (Update-DR starts the access)
   * - [47]
     - 1 write, 0 read
   * - [46:42]
     - SRAM index, 0 to 16
   * - [41:34]
     - word address
   * - [33]
     - half of a 64-bit word (ignored by 32-bit SRAMs)
   * - [32]
     - unused
   * - [31:0]
     - write data

Capture-DR of ``MEM_ACCESS`` returns the last read data in [31:0] and in [32] a done flag, which
an accepted Update-DR clears and the completed access sets. Bits [47:33] capture 0. After a
write, [31:0] holds whatever the sequencer returned for it, which is not specified.

.. list-table:: SRAM index
   :header-rows: 1
   :widths: 20 80

   * - Index
     - SRAM
   * - 3n
     - histogram of partition *n* (n = 0 to 3)
   * - 3n + 1
     - even curve bank of partition *n*
   * - 3n + 2
     - odd curve bank of partition *n*
   * - 12, 13
     - raw curves of channels 0 and 1, of channels 2 and 3
   * - 14, 15
     - smoothed curves of channels 0 and 1, of channels 2 and 3
   * - 16
     - global histograms

``BIST_START`` and ``MEM_ACCESS`` act only in ``mbist`` mode. An Update-DR of either is ignored
outside ``mbist`` mode, and also while the previous command is still in flight, that is until
the sequencer on ``clk_pix`` has acknowledged it and the acknowledge has fallen again. A
memory access waits until the March engine of its SRAM (the partition's or the top's) has ended
its run. A run takes about 2,570 ``clk_pix`` cycles, after which ``BIST_STATUS[17]`` reads 1. An
accepted ``BIST_START`` sets the captured status to running at once, so a capture right after it
does not show the previous run as done.

The engines do not stop when ``mbist_mode`` falls during a run, and such a run is cut.
``BIST_STATUS[18]`` stays 1 until the engines have ended it, and ``BIST_STATUS[17]``,
``status_bist_done`` and ``STATUS[6]`` stay 0 after it, also when a ``BIST_START`` was taken
while it was still in the engines. A cut run reports no result, and its fail bits are not
specified until the next start.

The sequencer runs on ``clk_pix`` and, like every March engine, is reset by ``rst_pix_n`` alone.
A command whose request is still up across a pixel reset is taken again after the release. A
command that the sequencer has taken before a TAP reset is made without an acknowledge.

Status outputs
==============

.. list-table:: Status outputs, ``clk_pix``, registered
   :header-rows: 1
   :widths: 30 10 60

   * - Name
     - Width
     - Meaning
   * - ``status_curves_valid``
     - 4
     - curves-valid flag of each channel, level
   * - ``status_overrun``
     - 4
     - one-cycle pulse when a channel's rewrite is dropped
   * - ``status_scene_cut``
     - 4
     - one-cycle pulse when a channel's frame-end job declares a scene cut
   * - ``status_busy``
     - 1
     - a frame end is in the engine's tile path, or a frame-end job is queued or running
   * - ``status_bist_done``
     - 1
     - the last BIST run has ended, with ``mbist_mode`` high throughout
   * - ``status_bist_fail``
     - 1
     - the last run failed in at least one SRAM

Resets at the ports
===================

Each reset is asserted asynchronously and released two clock edges after its pin rises,
through the domain's synchroniser. The end of a reset is that release.

.. list-table:: Port behaviour in reset
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Seen at the ports
   * - ``rst_pix_n``
     - ``pix_out_valid`` is 0 and input pixels are dropped until two edges after the pin
       rises. Status outputs, link ``valid`` and ``ready``, all events and the pixel-domain
       counts are 0. After release, frames pass at unity gain with the 16-cycle latency
       until the partitions run (at most 1,000 cycles with ``clk_reg`` running and
       ``rst_reg_n`` high), the first counted frame is a scene cut, and the frame after it
       uses the new curves.
   * - ``rst_reg_n``
     - ``reg_ack`` stays 0 and no request is taken. Reads after release return reset values
       of the registers, while the pixel domain keeps the values in use. The counts are kept,
       but a read sampled at the first edge after release returns the status
       synchronisers' reset values (see the register map).
   * - ``rst_test_n``
     - The TAP is in Test-Logic-Reset with ``IDCODE`` selected. A BIST run in progress goes on
       and is reported as usual, and ``status_bist_done`` and ``status_bist_fail`` keep their
       values. The TAP's copy of ``BIST_STATUS`` reads 0 until the sequencer's next snapshot
       reaches it, a few ``clk_test`` cycles after the release.

Where requests meet
===================

.. list-table:: Outcome of each collision
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Counting pixels in one histogram bin on consecutive clocks, or one and two clocks apart
     - All pixels count. Each update takes the newest count from the updates in flight,
       and a count saturates at 65,535.
   * - Readout, clearing or sweep against counting
     - Counting goes first. Readout, clearing and sweep use only idle cycles (no counted pixel
       in stages 4 to 6) and cannot change a count being made. With the least idle time kept,
       each row is read and cleared before its half is counted again. A stream that breaks
       the rule gives counts that are not specified, and a row that finishes while two rows
       already wait for readout is dropped.
   * - Curve bank write against bank read
     - They cannot meet. Writes are made only while the window is open, and reads only for
       in-frame pixels, the first of which reads four cycles after the window has closed.
   * - Bank write, ``REWRITE_BEGIN`` or ``REWRITE_END`` outside the window
     - The link accepts the item, and the partition drops it. Configuration items and
       ``GEOM_DONE`` are taken at any time.
   * - ``sof`` during a rewrite
     - The window closes, the rest of the rewrite is dropped and counted as an overrun. The new
       frame runs at unity gain if ``REWRITE_BEGIN`` was taken, and with the old curves if not.
   * - Early ``sof`` while a readout of the same channel is under way
     - ``evt_abort`` is sent. The engine drops the rest of the readout up to its ``hist_last``
       item, which queues no job even if it is the last row of the previous frame. Rows that
       start after the abort are taken as usual.
   * - ``GEOM_DONE`` and ``sof`` arriving together
     - The order is free. The group is loaded at that ``sof`` or at the next one, and no frame
       mixes two groups.
   * - Geometry item after ``GEOM_DONE`` and before the ``sof``
     - The pending group is withdrawn and is not loaded until the next ``GEOM_DONE``.
   * - Register write during a configuration transfer
     - A write to the item in flight marks it again, and the new value is sent after the one
       in flight. The pixel side ends with the last value written.
   * - Second ``GEOM_COMMIT`` while one is pending
     - It is held with the working registers as they are at that write, and
       ``GEOM_COMMIT[0]`` reads 1. It is taken after the pending set has been sent. A third
       commit before then replaces the held one.
   * - Register access during ``rst_reg_n``
     - Not acknowledged. A request held by the master is acknowledged once the reset has
       ended, and a request raised in the first cycle after the end is taken normally.
   * - Register access during ``rst_pix_n``
     - Completes normally. A write is applied by the reload after release, and pixel-domain
       status reads its reset value.
   * - Register access during ``rst_test_n``
     - Completes normally.
   * - ``rst_test_n`` during a TAP command
     - The TAP drops its request. A command that the sequencer has already taken is made
       without an acknowledge, and the sequencer then takes the TAP's next command.
   * - Register read in the first cycle after ``rst_reg_n``
     - The request is taken. Registers read their reset values, and the counts and status
       bits read the synchronisers' reset values (counts 0, ``STATUS[5]`` 1).
   * - ``rst_reg_n`` asserted during a transfer
     - The pixel shadow keeps its old value or takes the complete new one, not a mix. It
       takes the new one only if the synchronised reset stayed inactive for 4 ``clk_pix``
       cycles after the staging capture, so which of the two happens is free.
   * - Link transfer during ``rst_pix_n``
     - None is sent or accepted, and items in flight are lost. After release the links start
       empty.
   * - BIST access against functional access
     - In ``mbist`` mode the SRAMs' BIST ports take over. The partitions are not running: they
       pass the stream at unity gain, do not count, and the engine sends no rewrite. Raising
       ``mbist_mode`` closes the write windows, so a frame-end job that is queued or running
       then ends as an overrun. Rows
       waiting for readout and items in the partition's link buffer are discarded. When
       ``mbist_mode`` rises, valid pixels sampled at the input pins before the fourth
       ``clk_pix`` edge that samples it high leave with their frame's curves if the frame uses
       them, and pixels sampled from that edge on leave at unity gain, all with the 16-clock
       latency. The synchroniser may take the change one edge later, so the order is free
       within that one pixel. After ``mbist_mode`` falls the curves are invalid, the
       histograms are swept before counting starts again, and the next completed frame of
       each channel is a scene cut.
   * - ``rst_pix_n`` during a TAP command
     - The sequencer is reset. The TAP keeps its request up, and the sequencer takes the
       command again after the release, once the partitions' BIST ports have followed the
       synchronised ``mbist_mode`` again (the sequencer acts on a command only after its copy
       has been high for seven ``clk_pix`` cycles). Once the acknowledge has risen, the TAP
       can take it across the reset, and the command taken again is then made without a second
       acknowledge. The next command is made normally either way. For a ``MEM_ACCESS`` read
       whose acknowledge has risen, the reset clears the read data, which the TAP takes up to
       three ``clk_test`` cycles later, so the access can be marked done with some or all data
       bits 0. A read that overlapped a pixel reset must be repeated.
   * - ``MEM_ACCESS`` during a BIST run
     - Waits until the run has ended in the engine of its SRAM, then is made. If ``mbist_mode``
       falls while it waits, it is acknowledged without accessing the SRAM, and the TAP takes
       commands again once ``mbist_mode`` is back. The engines run on after the fall, so an
       access made after ``mbist_mode`` is back still waits for the end of that run.
   * - ``BIST_START`` during a run
     - No effect on the engines. The run in progress ends and reports, except that a run cut by
       the fall of ``mbist_mode`` is not reported done.
   * - Direct access with ``bist_sel = 3``, or outside ``mbist`` mode
     - Acknowledged with ``bist_rdata = 0``. No SRAM is accessed.
   * - TAP access outside ``mbist`` mode, or while a command is in flight
     - ``IDCODE``, ``BYPASS`` and the status capture work. An Update-DR of ``BIST_START`` or
       ``MEM_ACCESS`` is ignored, and the ``MEM_ACCESS`` done flag keeps its value.
   * - ``MEM_ACCESS`` with an index above 16
     - No SRAM is accessed. A read returns 0 and the done flag is set.
