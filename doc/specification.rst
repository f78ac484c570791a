=========================
Bignay-LTM specification
=========================

Design
======

Bignay-LTM applies local tone mapping to four camera streams of the surround-view
processor. Each camera delivers 1920x1080 pixels at 60 frames per second, one pixel per
clock. A line takes 2,080 clocks (1,920 active and 160 of horizontal blanking) and a frame
takes 1,111 lines (1,080 active and 31 of vertical blanking), so the pixel clock is
2,080 x 1,111 x 60 = 138.65 MHz (7.212 ns). Vertical blanking lasts 31 x 2,080 = 64,480
cycles.

The block has two levels. The partition ``ltm_channel`` serves one camera and is placed four
times (``u_channel0`` to ``u_channel3``). The top ``bignay_ltm`` holds the shared curve
engine, the register file, the test access port (TAP) and the memory BIST sequencer.

Data flow
---------

A partition takes the linear RGB stream at its west edge, computes luma and counts a 32-bin
histogram for each tile of an 8x4 grid. It looks up the gain curves of the four tiles around
each pixel, blends them bilinearly and scales R, G and B, and the result leaves at the east
edge 16 clocks after it arrived. When a tile row has been counted, the partition sends its
256 counts to the engine over the histogram link. The engine turns each tile's counts into a
raw curve. At the frame end of a channel it filters the curves of that channel against the
previous frame, makes it monotonic, converts it to gains and rewrites the partition's curve
banks over the curve link during vertical blanking. The next frame then uses the new curves.

.. list-table:: Levels and memories
   :header-rows: 1

   * - Level
     - Contents
     - SRAMs
   * - ``ltm_channel`` (x4)
     - pixel pipeline, histogram, curve banks, link ends, March engine
     - 1 x RM_IHPSG13_2P_256x32_c2_bm_bist (histogram), 2 x RM_IHPSG13_1P_256x64_c2_bm_bist
       (curve banks, even and odd tile rows)
   * - ``bignay_ltm``
     - curve engine, register file, TAP, BIST sequencer, March engine, status
     - 4 x RM_IHPSG13_1P_256x64_c2_bm_bist (raw and smoothed curves),
       1 x RM_IHPSG13_1P_256x32_c2_bm_bist (global histograms)

This gives 17 SRAMs. The ports, registers, link protocols and the outcome of each
collision are specified in the interface specification.

Pixel pipeline
==============

Stream and frame tracking
-------------------------

The stream has ``valid``, ``sof``, ``eol`` and three 12-bit components. ``sof`` and ``eol``
count only with ``valid``, and there is no back-pressure. ``sof`` starts a frame at line 0,
column 0. The column counter counts valid pixels and restarts after ``eol``, and the line
counter advances at each ``eol``. The frame end is the ``eol`` of line ``frame_h - 1``.
Pixels after the frame end and before the next ``sof`` are out of frame. A ``sof`` that
arrives before the frame end of the frame in progress, counted or not, is an early ``sof``
(see `Frame cut short`_).

The geometry is specified for ``frame_w = 8 x tile_w`` and ``frame_h = 4 x tile_h`` (the
reset values are 1920x1080 with 240x270 tiles). The counters saturate, so other settings do
no harm, but their curves are not specified beyond what the saturating counts and the
engine's arithmetic give. A frame taller than the grid, for example, keeps counting into tile
row 3, which then ends only at the frame end. The partition needs no frame width, because the
column counters restart at each ``eol``. It accepts ``FRAME_W`` on the curve link but neither
stores nor uses it.

Stages
------

The latency is exactly 16 clocks pin to pin in all channels, at unity gain as with curves.
An input sampled at rising edge *t* is driven at the output after edge *t* + 15. The top adds
no register on the pixel path. Each partition port is registered at the boundary (except
clocks, resets, ``test_mode`` and ``scan_en``), so the top adds only wire.

.. list-table:: Pixel stages
   :header-rows: 1
   :widths: 10 50 40

   * - Stage
     - Pixel path
     - Histogram
   * - 1
     - input register at the west edge
     -
   * - 2, 3
     - luma, segment, fraction and bin, with the position tags from stage 1
     - counting tags
   * - 4
     - bank address registers
     - histogram address register
   * - 5
     - curve bank read
     - read on port A
   * - 6
     - bank data registers at the macro pins
     - read data register
   * - 7, 8
     - four tile gains
     - increment and write on port B (stage 7)
   * - 9, 10
     - horizontal blend
     -
   * - 11, 12
     - vertical blend, unity gain selected at stage 12
     -
   * - 13, 14
     - R, G and B times the gain, then round and clamp to 12 bits
     -
   * - 15
     - transport register toward the east edge
     -
   * - 16
     - output register at the east edge
     -

``valid``, ``sof`` and ``eol`` travel with the data through all 16 stages. Every multiply
takes two stages (the tile gain, the two blends and the colour product), which leaves one
stage without logic. That is stage 15, the transport register that carries the result across
the east half. The colour components are delayed alongside the gain lookup, and those delay
registers are free to spread across the west half.

The data registers of stages 2 to 14 are clocked only when the stage before holds a valid
pixel, so while ``valid`` is low ``pix_out_r``, ``pix_out_g`` and ``pix_out_b`` keep the
result of the last valid pixel. After reset they are 0 until the first pixel arrives. This
holds with the clock gates closed. With ``CTRL.gates_open`` set, or in test mode, every stage
is clocked and the colours in an idle cycle are the idle inputs, delayed by the 16 stages at
unity gain. The
partition is held in reset until its synchroniser releases, two ``clk_pix`` edges after
``rst_pix_n`` rises. Pixels sampled at those two edges, and pixels in flight when the reset is
asserted, are dropped and give no output (``pix_out_valid`` stays low for them).

BIST mode stops the partition at a ``clk_pix`` edge, the stop edge (see `BIST mode crossing`_),
but it drops no pixel. Each pixel keeps the gain that it was tagged with at stage 2. The pixels
in stages 2 to 16 just after the stop edge leave with their frame's curves if the frame uses
them, and the pixel in stage 1 and every later one leave at unity gain. The curve banks stay on
their functional port until the last pixel tagged for curves has been read, at the third edge
after the stop edge. Their ``BIST_EN`` rises at that edge, so the BIST port serves from the
fourth. Every pixel keeps the 16-clock latency. For example, if pixel (10, 1) is in stage 2
just after the stop edge, pixels up to (10, 1) leave with curves and pixels from (11, 1) on
leave at unity.

Luma
----

::

   Y    = (54 R + 183 G + 19 B) >> 8       floor, 0 to 4095
   seg  = Y[11:8]     frac = Y[7:0]     bin = Y[11:7]

The weights are those of BT.709 and add up to 256, so a grey pixel keeps its value. For
example R = G = B = 1000 gives Y = 1000, segment 3, fraction 232 and bin 7.

Position sets
-------------

The frame tracking at stage 1 keeps two position sets, because the histogram and the banks
divide the frame differently. Each pixel takes its tags from both at stage 2, and they are
used at stage 4.

The histogram set gives the tile that contains the pixel: ``hc = min(x / tile_w, 7)`` and
``hr = min(y / tile_h, 3)``. It is made with counters compared against ``tile_w`` and
``tile_h``, which saturate at column 7 and row 3.

The bank set is centre based. Horizontally, with ``half = tile_w >> 1``, the centre of
column *c* is ``c x tile_w + half``:

* Left margin (``x < half``): ``c0 = c1 = 0`` and ``wx = 0``.
* Otherwise ``c0`` is the largest column whose centre is at or before *x*, and
  ``dx = x - centre(c0)``.
* Right margin (``c0 = 7``): ``c1 = 7`` and ``wx = 0``.
* Between centres: ``c1 = c0 + 1`` and ``wx = min(255, (dx x step_x) >> 8)``.

``step_x`` is written by software as ``round(65536 / tile_w)``. The RTL forms
``dx x step_x`` with an accumulator that adds ``step_x`` at each pixel and restarts at each
centre, so no multiplier is needed. The vertical set (``r0``, ``r1``, ``wy``) is the same
with *y*, ``tile_h``, four rows and ``step_y``, and its accumulator advances once a line.

For example, with 240x270 tiles the pixel (960, 1050) lies in histogram tile (4, 3). Its bank
set is ``c0 = 3``, ``c1 = 4`` and ``wx = (120 x 273) >> 8 = 127``. Line 1050 is below the last
row centre (945), so ``r0 = r1 = 3`` and ``wy = 0``.

Curve banks and entries
-----------------------

The even bank holds tile rows 0 and 2 and the odd bank rows 1 and 3. Both are addressed as
``{row >> 1, column[2:0], seg[3:0]}``. The word at column *c* holds the entry of column *c* in
bits [31:0] and the entry of column ``min(c + 1, 7)`` in bits [63:32]. One read of each bank
therefore gives all four tiles:

* Both banks read column ``c0``. The word holds ``c0`` and ``c0 + 1``, and at a margin the
  weight toward the second one is zero.
* Row ``r0`` comes from bank ``r0 & 1`` and row ``r1`` from the other bank. Each bank reads
  the row pair of its own row among ``r0`` and ``r1``.
* When ``r0 = r1`` (a top or bottom margin), the other bank reads the nearest real row of
  its parity, with zero weight. At the top margin the odd bank reads row 1, and at the
  bottom margin the even bank reads row 2. The row field never wraps.
* ``g00`` is the entry of (``c0``, ``r0``), ``g01`` of (``c1``, ``r0``), ``g10`` of
  (``c0``, ``r1``) and ``g11`` of (``c1``, ``r1``).

An entry is 32 bits. Bits [15:0] hold ``g0``, the unsigned gain at the segment start, and
bits [31:16] hold ``step``, the signed change of gain across the segment, both in Q4.12
(4096 is a gain of 1.0). Curve nodes sit at luma ``k x 256`` for k = 1 to 16. Segment *s*
(1 to 15) runs from node *s* to node *s* + 1. Segment 0 has the constant gain of node 1 and a
zero step, which is exact because the curve starts at T(0) = 0 and is linear across the
segment, so T(Y)/Y is constant there.

Gain and scale
--------------

The tile gain keeps every fraction bit. All shifts of signed values are arithmetic (floor),
and the differences are signed.

::

   stage 7 to 8     G    = (g0 << 8) + step x frac                     for each of the four tiles
   stage 9 to 10    Gt   = G00 + (((G01 - G00) x wx) >>> 8)
                    Gb   = G10 + (((G11 - G10) x wx) >>> 8)
   stage 11 to 12   gain = Gt + (((Gb - Gt) x wy) >>> 8)               unsigned 24 bits, Q4.20
   stage 13 to 14   out  = min(4095, (c x gain + 2^19) >> 20)          for c in R, G, B

Each blend result lies between the two values it interpolates, so the gain stays within 24
unsigned bits. The tile gain is formed modulo 2^24. An entry whose gain leaves the range
0 to 2^24 - 1 within its segment wraps there, but the engine never writes such an entry.

The tile gain is not truncated to Q4.12 because one code of truncation costs
up to one output code at bright luma. With it, a curve whose gain falls across a segment
made bright grey ramps step down by one code even where the curve itself rises.

Unity gain is ``gain = 2^20``, for which the output equals the input. It is used for a pixel
that is out of frame, for all pixels of a frame whose ``sof`` found the curves-valid flag
clear or ``CTRL.bypass`` set, for pixels that reach stage 2 while the partition is stopped for
BIST, and while the partition is not yet running after a reset or BIST. Counting and the
engine carry on as usual in bypass.

Histogram
=========

Counting
--------

The histogram SRAM (RM_IHPSG13_2P_256x32_c2_bm_bist) is addressed by ``{hc[2:0], bin[4:0]}``.
Each word holds two 16-bit counts, bits [15:0] for even tile rows and bits [31:16] for odd
ones, selected by ``hr[0]`` and written with the bit mask. The tile row being counted uses
one half while the finished row in the other half is read out. A full-HD tile has
240 x 270 = 64,800 pixels, and a count saturates at 65,535.

A counting pixel is valid, in frame, and arrives while counting is enabled. Its update reads
the word on port A in stage 5, registers it in stage 6, and writes the incremented half on
port B in stage 7. The macro does not define a read of an address that the other port writes
in the same cycle, and the write lands two cycles after the read. The increment therefore
takes the newest count of its word half from the updates in flight: first the one written
in the cycle after its read, then the one written in the same cycle as its read, and only
then the SRAM data. This way back-to-back pixels in one bin all count. For example, a flat
field adds one to a single count on each clock.

Tile row end and readout
------------------------

A tile row ends at the ``eol`` of its last line (line ``(hr + 1) x tile_h - 1`` for
``hr < 3``), and the last counted row of a frame ends at the frame end. The finished half
is then read out in address order ``{column, bin}`` (0 to 255). Each word is read on port A,
and its finished half is later written to zero on port B. Reads, clears and sweep writes use
only idle cycles, in which no counted pixel is in stages 4 to 6 (reading port A, waiting in
the data register or writing port B), so they cannot meet a pixel's access. Pixels that are
not counted, such as those of an uncounted frame, leave the cycle idle. A line with *B*
cycles of horizontal blanking gives *B* - 2 idle cycles, because the last two updates of the
line must drain.

Up to two finished rows wait for readout behind the one being read. A row that finishes while
both places are taken is dropped (no readout, no ``evt_row_end``), which can happen only when
the least idle time below is not kept. Items that have been read wait in a buffer of 4
entries for the link permit.

Least idle time
---------------

The engine takes one histogram item per clock in total and serves the four links in turn,
so when all four channels finish a tile row together a channel gets only every fourth cycle.
Its 256 items then take 4 x 256 = 1,024 cycles. We add 64 cycles for the register stages at
both ends of the link, the permit round trip and the last clear. Each channel therefore
needs at least **1,088 idle cycles between two tile row ends**, because the next row but one
counts in the half being read. If a tile row ends while the readout of the same half is
unfinished, its counts are corrupt. The testbench keeps to this rule.

A full-HD tile row has 270 lines of 158 idle cycles, or 42,660, which is 39 times the
need. The 64x32 bench frame with 8x8 tiles needs 1,088 / 8 = 136 idle cycles per line, so
its horizontal blanking must be at least 138 cycles. The engine must keep pace with this
rate, so its raw-curve build (below) takes a tile in at most 32 cycles on average.

Clearing sweep
--------------

The histogram SRAM powers up, and leaves scan and BIST, with arbitrary contents. After each
release of ``rst_pix_n``, and at the end of each BIST stop, the partition writes zero to all 256
words through port B (256 idle cycles) with counting disabled. It takes no ``sof`` until the
sweep has ended and, after a reset, until it has received ``GEOM_DONE`` over the curve link.
The engine sends ``CTRL`` ahead of the geometry group on each link, so ``CTRL`` has arrived by
then. ``GEOM_DONE`` is remembered through BIST, so after BIST only the sweep is waited for.
Frames that start before that pass at unity gain and are not counted.

The partition's registered copy of ``mbist_mode`` stops it at the stop edge (see `BIST mode
crossing`_). At that edge the rows waiting for readout, the readout in progress and the items in
the link buffer are discarded, and the sweep is scheduled. The stop also ends the frame in
progress, so the first ``sof`` after the sweep starts a counted frame. Counts still in flight in stages 3
to 6 are dropped, so that no row end reaches the readout queue after the stop, and so are a
frame end or an abort still in the tag stages, because BIST discards the frame's rows and makes
the next frame a scene cut in any case. The last histogram item is loaded into the link's port
register at the stop edge, and the last row end or abort into the event ports at the edge after
it. The stop ends at the same edge at which the SRAMs' ``BIST_EN`` falls, so the sweep's first
write, one edge later, reaches the functional port.

Frame cut short
---------------

Every early ``sof`` sends the pulse ``evt_abort``, whether the cut frame was counted or not.
The partition stops counting and discards the counts of the cut frame. Rows that finished
before the cut are still read out, a readout in progress first. The partition then clears
both halves by a sweep and counts again from the first ``sof`` after the sweep. Pixels keep
flowing with the curves in use, and a frame that is not counted produces no readout and no
frame-end job. The engine's side is described under `Abort, reset and BIST`_.

For example, with 240x270 tiles a camera that restarts after 600 lines leaves 60 lines of
tile row 2 (14,400 pixels a tile) in the even half. Without the sweep, tile row 0 of the
next frame would count on top of them.

Curve banks and write window
============================

The two banks (RM_IHPSG13_1P_256x64_c2_bm_bist) are read in stage 5 for each pixel that
uses curves, and their data is registered at the macro pins in stage 6.

The write window of a partition opens in the cycle in which the frame-end pixel is in
stage 7, after its bank data has been registered. The last cycle in which it is open is the
one in which the next ``sof`` is in stage 1. If that ``sof`` reaches stage 1 within five
cycles after the frame-end pixel, the window does not open for that frame. ``evt_window``
follows the window one cycle later. A bank write from the curve link is made only if its
item is in the link's input register in a cycle in which the window is open, and a write
that arrives outside it is dropped. The bank is written at the end of the following cycle,
and the ``sof`` pixel reads the bank two edges after the last such write (at the edge that
takes it into stage 5), so a write cannot meet a read.

A BIST stop closes the window at the edge after the stop edge, so a bank write whose item was
in the input register before that is still made on the functional port. The banks keep that
port, for pixel reads and such writes, for three edges after the stop edge (see `Stages`_), and
their data registers then take the BIST port's data on every cycle until the stop ends.

The curves-valid flag (``evt_curves_valid``) is cleared by the curve-link command
``REWRITE_BEGIN`` and set by ``REWRITE_END``, both taken only inside the window. A frame whose
``sof`` finds the flag clear runs entirely at unity gain, so a rewrite cut short by an early
``sof`` cannot mix old and new curves. The ``sof`` takes the flag as the command in the input
register in the same cycle leaves it, so a ``REWRITE_END`` taken in the window's last open cycle
already counts for the frame that this ``sof`` starts, as it does for the engine. Reset clears the flag, and it is held clear from the edge
after the stop edge until the BIST stop ends. The window reopens only at the frame end of a frame
that starts after the sweep, so a ``REWRITE_END`` of a job cut by BIST can never set it.

Links
=====

Link and event ports are registered at both ends, so the receiver sees ``valid`` two
cycles after the sender decided, and the sender sees ``ready`` two cycles late. Ready is
therefore a registered permit. The receiver asserts ready only while its buffer has room for
every item that can still arrive, which means at least 4 free entries. The engine's
histogram receivers hold 6 items each. The partition's curve receiver acts on every item in
the cycle after its input register and never stalls, so it needs no buffer and holds ready
high from the first cycle after its reset. A transfer is any cycle in which ``valid`` is high
at the receiver's input register. The sender sends only in a cycle in which its registered
copy of ready is high.

This rule fixes a real hazard. With ready used as a plain handshake, a sender granted on two
consecutive cycles would send one item twice (257 items for 256) or drop one.

The histogram link carries 256 items per tile row, the curve link carries bank half-words,
commands and the partition's configuration, and the event wires tell the engine about row
ends, frame ends, aborts and the write window. Their fields are in the interface
specification.

Curve engine
============

The engine runs on ``clk_pix`` at the top. Its parameter ``NODE_UNITS`` (1 to 4) sets the
number of node units that work in parallel in the frame-end pass, and is the main sizing
parameter of the top. The top sets it to 1 (see `Size`_).

Tile-row build
--------------

The engine takes one histogram item per clock in total. It grants the four links round robin
item by item, among the channels that have an item waiting, so each channel keeps its own
running sums and four rows can arrive interleaved. Tile-row readout always goes before curve
writes. For each tile, with counts ``h[b]`` for b = 0 to 31 and ``CLIP`` and ``SLOPE_MAX``
from the registers:

::

   1 clip           hc[b]  = min(h[b], CLIP)          excess = sum of (h[b] - hc[b])
   2 redistribute   hr[b]  = hc[b] + (excess >> 5)
   3 cumulate       cdf[b] = sum of hr[i] for i <= b  (up to 22 bits)
   4 sample         N[k]   = cdf[2k - 1]              k = 1 to 16, node at luma k x 256
                    total  = N[16]
   5 normalise      T[k]   = min(k x 256, 4095)       if total = 0
                    T[k]   = (N[k] x 4095) / total    otherwise, floor, 12 bits
   6 slope bound    T'[0]  = 0
                    T'[k]  = min(T[k], T'[k-1] + SLOPE_MAX)   k = 1 to 16

In the RTL the clip, the excess and the cumulative sums are formed as the items arrive. Each
channel keeps its own running sums, the 16 node sums of its last finished tile and its 32
frame bin sums (below). A finished tile's nodes wait until they are pushed out, one node per odd bin, by the next tile of the same
channel, or, after the last row of a frame, by 32 flush items that the engine inserts for
that channel. Each node then passes a pipelined divider of 12 stages and the slope bound.

The 16 nodes of the raw curve are written to a raw-curve SRAM (channels 0 and 1 in one,
2 and 3 in the other) at ``{channel[0], row[1:0], column[2:0], word[1:0]}``. Word *w* holds
nodes 4w + 1 to 4w + 4, 16 bits each, with node 4w + 1 in bits [15:0].

Global histogram
----------------

Each channel also sums its items per bin over the whole frame in 32 registers of 21 bits. The
items of the first tile of tile row 0 start the sums afresh. A global bin is at most
32 x 65,535 = 2,097,120, because each tile count saturates, and this is below 2^21. At the
channel's frame end the 32 flush items write each sum once into the global-histogram SRAM at
``{frame parity, channel[1:0], bin[4:0]}``, and the channel's parity then toggles.

The plan added each tile row's sums into the SRAM instead. That SRAM has a single port, and
a read-modify-write of 32 bins per row and channel would compete with the readout, which
must take one item a clock, so we keep the frame sums in registers and write once per frame.
At every frame end the SRAM holds the same values as under the plan. Only its contents in
mid-frame differ, and those are visible only through ``MEM_ACCESS``.

Frame-end job
-------------

A job for channel *n* is queued when the last node of the frame's last tile has been
written to the raw-curve SRAM. The engine stays busy across that hand-over, so ``status_busy``
is high without a gap from the frame end in the tile path to the end of the job. Jobs are served
one at a time, in the order they were queued.
A job first reads both global histograms of the channel and decides the scene cut, then
hands the 32 tiles in rewrite order to the node units. Each node unit takes one tile through
the filter, the write-back of the smoothed curve, the projection, the gain conversion and the
monotonic bound. The steps are:

#. Distance. ``D`` is the sum over the 32 bins of ``|G_cur[b] - G_prev[b]|``. The frame is a
   scene cut if ``D > CUT_THRESHOLD``, or if the channel has no previous frame since reset,
   BIST or an aborted frame.
#. Filter. For each of the 32 tiles and each node, ``S[k] = R[k]`` on a scene cut, and
   otherwise ``S[k] = S[k] + ((ALPHA x (R[k] - S[k])) >>> 8)``. ``S`` is a 16-bit signed
   value, written back to the smoothed-curve SRAM, laid out like the raw one.
#. Projection. ``P[0] = 0`` and ``P[k] = min(4095, max(P[k-1], S[k]))``, the running maximum,
   with ``S[k]`` compared as a signed value.
#. Gain. ``g[k] = (P[k] x C[k] + 32768) >> 16`` with ``C[k] = round(2^20 / k)``, which is
   ``T(Y)/Y`` at ``Y = 256 k`` in Q4.12. The node luma is fixed, so the division becomes a
   constant multiply.
#. Monotonic bound. For k = 15 down to 1, ``g[k] = min(g[k], (g[k+1] x M[k]) >> 16)``.
#. Entries. Segment 0 has ``g0 = g[1]`` and ``step = 0``. Segment *s* = 1 to 15 has
   ``g0 = g[s]`` and ``step = g[s+1] - g[s]``.
#. Rewrite. ``REWRITE_BEGIN``, then the 1,024 half writes in increasing curve-link address
   (bank, row pair, column, segment, half), then ``REWRITE_END``. Half 0 of word (column *c*)
   is the entry of column *c*, and half 1 the entry of column ``min(c + 1, 7)``.

With ``ALPHA`` up to 256 the smoothed nodes stay between 0 and 4,095. A larger ``ALPHA``
overshoots, and ``S`` then wraps modulo 2^16 as a signed value. The reference model does the
same, so such settings are still checked bit for bit, but their curves are not useful.

The projection alone is not enough, because the partition interpolates the gain linearly.
For example, a curve with T(256) = 512 and T(512) = 576 is monotonic, but its gains of 2.0
and 1.125 give a grey 420 an output of 605 and a grey 511 an output of 577. ``M[k]`` is the
bound at which the output derivative inside segment *k* stays non-negative with exact
interpolation, ``floor(65536 x (k + 2) / (k + 1))``. The script ``tests/mono_limit.py`` sweeps
every luma value of the segment for every ``g[k+1]`` through the partition's arithmetic and
confirms that no grey ramp falls with this table, and that one a quarter looser fails. The
constants stand in ``ltm_pkg``. With the bound, a step stays within signed 16 bits. A rise is
at most ``g[s+1] <= 65520 / (s + 1) <= 32760``, and a fall is at most ``g[s+1] / (s + 1)``.

A job reads the raw curves of its channel while it filters. The next frame of the same
channel overwrites them row by row, so the job must have read a tile row before that
frame's readout of the row builds it again. This holds whenever the vertical blanking is at
least the frame-end time (see `Frame-end cycle budget`_). The RTL does not check it.

Overrun
-------

The engine never waits on a closed window. A job belongs to the window that its own frame end
opened, and to no later one. The engine recognises a counted frame end by ``evt_frame_end`` and
``evt_row_end`` arriving together, because the last row of a counted frame ends with the
frame-end pixel. Its copy of ``evt_window`` is low in that cycle, so the job's window is the one
it sees from the next cycle until the first fall. If that window never opened (the next ``sof``
came within five cycles of the frame end), or closes at any time before the partition takes
``REWRITE_END``, the job is an overrun, even if a later frame's window is open when it runs. The
job stops sending at once, and rewrite items already queued for the link are thrown away. The
job is queued before its channel's next counted frame end, since a counted frame has four tile
rows and the least idle time lies between their ends.

A job counts as completed only if the partition took its ``REWRITE_END`` inside that window. An
item reaches the partition's input register two cycles after it leaves the engine, and the
engine sees the window of that cycle two cycles later, so an item that leaves just before the
engine sees the window close is dropped by the partition. It cannot land in a later window,
because the window stays closed for at least five cycles after the ``sof`` that closes it. The
job therefore ends five cycles after ``REWRITE_END`` has left, and counts as completed if the
window has stayed open up to that point and ``evt_curves_valid`` shows the flag set.

An overrun job still runs the filter for all 32 tiles, so the smoothed curves and the scene-cut
state follow the frames. ``status_overrun`` pulses once for the channel and its overrun count
increments, and the job does not count as a completed frame (see ``FRAME_COUNT`` in the
interface specification). The channel's next frame-end job rewrites the whole channel as usual,
from its own filter step. A frame that starts after a dropped rewrite runs at unity gain if
``REWRITE_BEGIN`` had been taken, and with the old curves otherwise. Readout of the other
channels is not held up.

Abort, reset and BIST
---------------------

On ``evt_abort`` from channel *n*, the engine marks the channel as having no previous frame,
so its next completed frame is a scene cut. The mark applies to the next frame whose last tile
row the engine takes after the abort. A frame whose last row it had already taken, and its
queued job, decide by distance. A readout of that channel already under way
(at least one item taken, or items waiting in the receiver) is dropped up to and including
its ``hist_last`` item. Dropped items build no raw curve and queue no job. Rows of the cut
frame that start arriving after the abort are built as usual, which changes only raw curves
that the next frame builds again. No job follows for the cut frame, because it has no last
row, and the next frame's row 0 restarts the frame sums. Note that if the readout under way
is the last row of the previous frame (a frame cut within about 1,100 cycles of its ``sof``),
that frame's job is lost as well.

After ``rst_pix_n`` the contents of the engine's SRAMs are undefined. The first job of each
channel reads an undefined previous histogram, but that frame is a scene cut in any case, and
the frame sums in registers start afresh at row 0. While ``mbist_mode`` is high every channel is marked as
having no previous frame, so the next completed frame of each channel is a scene cut.

Raising ``mbist_mode`` cuts the partition's readout, whose ``hist_last`` then never comes. From
the rise until the channel's receiver has been empty after the fall, the engine drops every
item of the channel, keeps no finished tile waiting for its nodes, and numbers the next row from
item 0. The partition sends nothing in that time, because it sweeps its histogram after the fall
and counts only from the next ``sof``. Raising ``mbist_mode`` also closes every window, so a job
that has not completed its rewrite by then is an overrun.

Frame-end cycle budget
----------------------

The frame-end pass must end within the 64,480 cycles of vertical blanking, counted from the
last pixel of the frame to the last bank write, with all four channels ending together. The
real gap to the next ``sof`` is 160 cycles longer, which we keep as margin.

Per channel the pass moves the last tile row over the link (256 items), the 32 flush items,
64 global-histogram reads for the distance, 32 tiles through the node unit and 1,026 items
over the curve link. The unit bench figure below is about 3,950 cycles a channel, or about
123 cycles for each of its 32 tiles, while the curve-link items alone need 1,026 cycles, so
the single node unit rather than the link sets the pace.

.. list-table:: Frame-end time, four channels ending together, ``NODE_UNITS = 1`` (measured)
   :header-rows: 1
   :widths: 50 20 30

   * - Where
     - Cycles
     - Share of 64,480
   * - engine unit bench
     - 15,804
     - 25%
   * - top testbench, ``workload`` run (``FIGURE frame_end_cycles``)
     - 19,283
     - 30%

The top figure includes the arrival of the bench frame's last tile rows. The limit holds with a
margin of more than three times. The plan had estimated 7,128 cycles with two node units.

Register file and clock-domain crossings
========================================

The register storage sits in the ``clk_reg`` domain behind a four-phase request/acknowledge
port, so an access does not wait on the pixel domain. The map is in the interface
specification.

Configuration transfer
----------------------

Configuration crosses to ``clk_pix`` one item at a time by a four-phase handshake, with index
and data held stable in ``clk_reg`` while the request is up. A write to ``CTRL``,
``CLIP_LIMIT``, ``SLOPE_MAX``, ``ALPHA`` or ``CUT_THRESHOLD`` marks that item for transfer.
A write during the transfer of the same item marks it again, so the newest value always
follows. Items are sent in the order ``CTRL``, ``CLIP_LIMIT``, ``SLOPE_MAX``, ``ALPHA``,
``CUT_THRESHOLD``, then geometry.

``FRAME_SIZE``, ``TILE_SIZE`` and ``TILE_STEP`` are working registers. A write to
``GEOM_COMMIT`` copies all three into the committed set and marks the set pending, and the set
is sent as three items. The committed set stays still while it is being sent. A commit
written meanwhile is held: it captures the working registers as they are at that write, and
a later commit before it is taken replaces it. The held set becomes the committed set once
the last item of the pending one has been sent. Transfers and reloads read only the
committed set, so a group that was not committed does not reach the pixel domain. The value
read back is the working register, and the value in use is the committed set.

On the pixel side, a request that has passed its synchroniser is captured in a staging
register. The staged value is copied into its shadow only if the synchronised ``rst_reg_n``
has stayed inactive for 4 ``clk_pix`` cycles after the capture, and is discarded otherwise.
The reason is that ``rst_reg_n`` clears the source data at once, while its synchronised copy
reaches the pixel side two or three cycles later. The pixel side ignores the handshake while
its copy of ``rst_reg_n`` is asserted. A request that falls before the copy has taken an
acknowledge from before a pixel reset, so its staged value is discarded as well and no
acknowledge is given, and the reload after the reset sends the item again.

The shadows are ``CTRL``, ``CLIP_LIMIT``, ``SLOPE_MAX``, ``ALPHA``, ``CUT_THRESHOLD`` and the
geometry group. Once a complete group is in the shadows, the engine forwards it to all four
partitions over the curve links (``FRAME_W`` to ``STEP_Y``, then ``GEOM_DONE``), and it
forwards ``CTRL`` the same way. On each link configuration goes ahead of rewrite items, and
``CTRL`` ahead of geometry. A write of any of ``FRAME_W`` to ``STEP_Y`` withdraws the
partition's pending group until the next ``GEOM_DONE``, and a partition loads a complete group
at the first ``sof`` after ``GEOM_DONE``, so no frame runs with mixed geometry.
``CTRL.bypass`` also takes effect at the next ``sof``, while ``CTRL.gates_open`` takes effect
at once.

Reload
------

After each release of ``rst_pix_n`` the pixel side asks for a full reload, and the register
side sends all items, with the committed geometry. No channel takes a ``sof`` until the
reload, the forwarding of geometry and ``CTRL`` and the histogram sweep are done. A write made
while the pixel domain was in reset is therefore applied then.

With both other clocks running and ``rst_reg_n`` inactive, the partitions are running within
**1,000** ``clk_pix`` cycles of the release of ``rst_pix_n``. Our estimate is about 330:
eight items at about 250 ns each through two-flop synchronisers on both sides, plus
forwarding. If ``rst_reg_n`` is asserted meanwhile, the reload waits for its release.

Status crossing
---------------

Curves-valid and busy flags reach ``clk_reg`` through two-flop synchronisers. The 8-bit
overrun, scene-cut and frame counters live in the pixel domain, cross as Gray codes through
two-flop synchronisers and are converted to binary in ``clk_reg``. The counters are cleared
by ``rst_pix_n`` only, so they keep counting through a register reset. The synchronisers
themselves are reset by ``rst_reg_n``, however, so a read whose request is sampled at the
first ``clk_reg`` edge after the register reset ends returns the synchronisers' reset values
(the counts and ``STATUS`` bits 0, ``STATUS[5]`` 1). From the second edge on, reads return
the pixel-domain values.

BIST mode crossing
------------------

The chip's test controller drives ``mbist_mode`` asynchronously to ``clk_pix``, and changes it
with ``clk_pix`` running. The pin reaches only one two-flop synchroniser at the top
(``u_mbist_pix``), and its output, the top's copy, is the only source of the mode for the rest of
the block. The copy drives the engine, the BIST sequencer and the four partitions'
``mbist_mode`` ports. Each partition registers its port once, like its other ports, and then
stops its functional logic one edge later. The TAP takes the mode from the top's copy through a
second two-flop synchroniser on ``clk_test`` (``u_mbist_test``).

Counted from the ``clk_pix`` edge at which the top's copy changes (edge 0), every register sees
the change at a fixed edge:

.. list-table:: Edges at which the copies of ``mbist_mode`` change
   :header-rows: 1
   :widths: 55 15 15 15

   * - Copy and what it drives
     - Rise
     - Fall
     - Register
   * - top's copy: engine SRAMs' ``BIST_EN``, BIST sequencer
     - 0
     - 0
     - ``u_mbist_pix.q``
   * - engine's registered copy, for its functional state
     - 1
     - 1
     - in ``ltm_curve_engine``
   * - partition's port register
     - 1
     - 1
     - ``mode_port``
   * - partition stop: position, histogram, curve receiver (the stop edge)
     - 2
     - 2
     - ``bist_stop``
   * - partition SRAMs' ``BIST_EN`` and the partition's March engine and direct access
     - 5
     - 2
     - ``bist_enable``

The partition's ``BIST_EN`` rises three edges after its stop, so that pixels tagged for curves
still read the banks (see `Stages`_), and falls with the stop, so that the sweep's first write
reaches the functional port. At the stop edge the last histogram item is loaded into the link's
port register, and the last row end or abort follows one edge later (see `Clearing sweep`_), so
the engine receives them at edges 3 and 4, two and three edges after its own copy rose. The
first sweep write lands at edge 3 after the fall.

We register the partition's port once rather than synchronise it again. It is driven by a
``clk_pix`` register at the top, so it is an ordinary ``clk_pix`` input with the link ports'
5.0 ns budget, which the partition's own sign-off times as such. A second synchroniser, timed
only as an asynchronous input, would leave each partition free to take the change one edge
later than the others and than the engine, and the relation in the table would no longer hold.

The TAP sees the mode at the second ``clk_test`` edge after edge 0, at least 40 ns later, and
takes a ``BIST_START`` or ``MEM_ACCESS`` no earlier than the edge after that. The request then
crosses back to ``clk_pix`` through a two-flop synchroniser and the sequencer, so it reaches a
partition more than 10 edges after edge 0, after the partition's ``BIST_EN`` has risen. After
the fall the TAP may still take a command for up to two ``clk_test`` cycles, and the sequencer,
which already sees the mode low, acknowledges it without an access.

The mode must stay at each level for at least 8 ``clk_pix`` cycles, so that each change reaches
every copy and the engine's copy is still high when the partitions' last items arrive. BIST
itself keeps it high for much longer. ``rst_pix_n`` clears every ``clk_pix`` copy, so the SRAMs
are on their functional ports during the reset, and the copies follow the pin again from the
release. ``rst_test_n`` clears the TAP's copy alone.

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at most 7.212 ns with
``set_false_path -hold``. A multicycle or false path within one clock needs a proof or a
testbench assertion. The ``mbist_mode`` pin is bounded the same way in ``func`` and ``mbist``,
and is held at 0 by case analysis only in the scan modes. Held in ``func`` or ``mbist``, the
pin's path into the synchroniser would go untimed and the crossing check would not see it. The
synchronised copies get no case analysis in any mode, because they change in ``func`` and
``mbist`` and every path from them is timed there as a ``clk_pix`` path.

Resets
======

The three resets ``rst_pix_n``, ``rst_reg_n`` and ``rst_test_n`` are active low, asserted
asynchronously and released through a two-flop synchroniser (``ltm_reset_sync``) in their
domain. Each partition has its own ``rst_pix_n`` synchroniser. In ``test_mode`` the
synchronisers are bypassed. A reset of one domain alone leaves the state of the other
domains as it is.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_pix_n``
     - Partitions, engine, BIST sequencer and March engines restart. SRAM contents become
       undefined, the curves-valid flags clear and the pixel-domain counters return to 0.
       Pixels in flight and pixels arriving before the release are dropped (see `Stages`_).
       After release the stream passes at unity gain with the 16-clock latency, the
       partitions sweep their histograms, the pixel side reloads all registers and no
       ``sof`` is taken before that is done. A TAP command that was in flight is taken again
       by the sequencer after the release. Register storage keeps its values and register
       accesses complete normally.
   * - ``rst_reg_n``
     - Register storage and the committed set return to their reset values, and a held
       commit or pending transfer is lost. The pixel shadows keep the values in use and the
       pixel domain keeps running, so reads return reset values while the pixel side still
       uses the old ones until software writes and commits again.
   * - ``rst_test_n``
     - The TAP resets. Functional domains are unaffected. The BIST sequencer and every March
       engine are on ``rst_pix_n`` alone, so a run in progress goes on and is reported as
       usual, and a command that the sequencer has taken is made without an acknowledge.

No port accepts a transfer while the logic behind it is in reset. ``reg_ack`` stays low
during ``rst_reg_n``. Link ``valid`` and ``ready`` registers reset to 0 at both ends, and the
engine and partitions share ``rst_pix_n``, so a link sees one side in reset alone only during
the one-cycle skew of their release synchronisers, which those reset values cover. The TAP
returns to Test-Logic-Reset during ``rst_test_n``.

Test
====

Modes
-----

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 10 10 12 54

   * - Mode
     - test_mode
     - scan_en
     - mbist_mode
     - What is timed
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk_pix``, ``clk_reg``, and ``clk_test`` for the TAP
   * - ``scan_shift``
     - 1
     - 1, or free
     - 0
     - ``clk_test`` at 25 MHz on every register, through the clock muxes
   * - ``scan_capture``
     - 1
     - 0
     - 0
     - ``clk_test`` at 25 MHz on every register through the functional logic, with
       ``clk_pix`` and ``clk_reg`` held low by the tester
   * - ``mbist``
     - 0
     - 0
     - 1
     - BIST engines and the SRAMs' BIST ports on ``clk_pix``, the TAP on ``clk_test``

``test_mode`` changes only while ``clk_pix``, ``clk_reg`` and ``clk_test`` are low, since the
clock muxes are plain multiplexers. ``mbist_mode`` changes with ``clk_pix`` running, which moves
the block between ``func`` and ``mbist``, and is synchronised inside (see `BIST mode
crossing`_). The other mode pins are static within a mode, with one exception. During a scan
test ``scan_en`` falls for capture (``test_mode = 1``, ``scan_en = 0``), and in capture ``clk_test`` clocks
both ends of every crossing between ``clk_reg`` and ``clk_pix``, where functional mode has a
false hold path. The flow leaves ``scan_en`` unconstrained, so that it repairs shift and
capture paths together on ``clk_test``. Sign-off times capture in a mode of its own,
``scan_capture``, at both corners and without the functional crossing exceptions. Capture runs
at the shift rate, since no at-speed capture is asked for.

Scan
----

Full scan uses mux-D scan flops, about 600 flops a chain. Each partition has four chains
(``scan_in[3:0]``, ``scan_out[3:0]``) and the top has four of its own. At the top,
``scan_in[4n+3:4n]`` and ``scan_out[4n+3:4n]`` belong to partition *n* and bits [19:16] to the
top. In the RTL the scan outputs are tied to 0 and ``scan_en`` is unused, and the flow inserts
the scan flops and stitches the chains. In ``test_mode`` the clock muxes select ``clk_test``,
the reset synchronisers are bypassed and the clock gates are held open by their test enable.
The reset pins are held high during shift and capture, and the top's scan-mode constraints
hold them at 1. Their direct paths through the bypass are timed only by each partition's own
constraints, because a bound at the top would add to the partitions' bound on the same path.

In ``func`` and ``mbist`` the partition's constraints make every path into a scan flop's SCD pin
false. With ``scan_en`` at 0 no scan flop samples SCD, but the cells' SCD checks don't depend
on SCE, so the timer would check them anyway. Sign-off's equivalence check of the netlist with
``scan_en`` at 0 against the RTL, which has no scan paths, is the proof that no SCD pin reaches a
register's state in those modes, and the same check at the top covers the scan inputs there,
which have no hold relation in ``func`` and ``mbist``. Their delays count from the ideal test
clock, under the crossings' 7.212 ns bound. Counted from the clock's mean arrival they would carry
4.5 ns of tree into that bound.

Memory BIST
-----------

The BIST is one controller design: a sequencer at the top and a March C- engine
(``ltm_march``) in each partition and at the top, each on its own SRAMs' BIST ports at
``clk_pix``, with ``BIST_EN`` from the synchronised copies of ``mbist_mode`` (the top's copy at
the top, ``bist_enable`` in the partitions). The algorithm is {up w0} {up r0 w1} {up r1 w0}
{down r0 w1} {down r1 w0} {down r0} over addresses 0 to 255 with solid all-zero and all-one
words, one access a cycle. A run therefore takes 10 x 256 = 2,560 accesses, about 2,570
``clk_pix`` cycles or 18.5 us. A fail is sticky per SRAM until the next start. The two-port
histogram SRAM is read on port A and written on port B. Read data comes back through the data
registers at the macro pins and is reduced to all-zero and all-one flags in one more
register, so each engine judges a read a fixed number of cycles after it: 3 in the
partitions, and 4 at the top, where the engine's SRAM outputs are registered once more on
their way to the sequencer.

The TAP on ``clk_test`` starts the BIST, reads its result for each SRAM, and in ``mbist`` mode
reads and writes any word of any of the 17 SRAMs. Its commands cross to ``clk_pix`` by a
four-phase handshake, one at a time. The sequencer reaches a partition over its ``bist_*``
ports, which are plain ``clk_pix`` ports registered at the boundary, with a four-phase
handshake of their own. The sequencer passes a memory access on at once, and it waits in the
partition or in ``ltm_top_bist`` until the March engine on its SRAM has ended its run. The
engines run on when ``mbist_mode`` falls during a run. The sequencer keeps such a run marked
running until the top engine ends it, and then does not report it done, because the SRAMs left
their BIST ports in mid-run. A cut run reports no result: done and the fail flags are not
specified until the next start. After BIST the SRAM contents are undefined to the functional
logic, so the curves-valid flags are held clear while the partitions are stopped for BIST, the
next completed frame of every channel is a scene cut, and the histogram sweep runs when the
stop ends.

Clocks and clock gating
=======================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_pix``
     - 7.212 ns
     - pixel pipeline, histograms, banks, links, curve engine, BIST engines
   * - ``clk_reg``
     - 20 ns
     - register port and register storage
   * - ``clk_test``
     - 40 ns
     - TAP, and every register in ``test_mode`` (scan shift at 25 MHz)

The three clocks are asynchronous to each other, and none is divided. Each partition has
its own clock mux (``ltm_clock_mux``) that selects ``clk_pix`` or ``clk_test``, and the top
muxes ``clk_pix`` and ``clk_reg`` for its own registers the same way. The TAP runs on
``clk_test`` in every mode. Uncertainty is 220 ps for setup and 50 ps for hold, with 5% OCV,
at the slow corner (1.08 V, 125 C), and hold is also checked at the fast corner.

Clock gates (``ltm_clock_gate``, around sg13g2_slgcp_1) sit on the curve banks, the
interpolator and multiplier stages, the histogram pipeline and the engine's node units. The
enable of each gate is the valid bit of the stage before, taken from a register, and the test
enable is ``test_mode | CTRL.gates_open``. An integrated clock gate sits early in the tree,
so its enable has less time than a register's input. If the gate's clock pin is *d* earlier
than its enable register's, the enable must arrive within 7.212 - 0.22 - *d* minus the
gate's setup. A bank gate sits before the 0.7 ns advance of the SRAM clock, so *d* is about
1 ns there. We therefore drive each enable from a register and clone the gates so that each
sits beside the registers it drives, which leaves a register-to-gate path well under 1 ns.
The setup check of a gate's enable is described in the reference on integrated clock gate
cells (section on the clock-gate setup check).

Timing budgets
==============

Top ports
---------

.. list-table:: Top port budgets (outside the block)
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum
     - Minimum
   * - ``pix_in<n>_*``
     - ``clk_pix``
     - 2.9 ns input
     - 0
   * - ``pix_out<n>_*``
     - ``clk_pix``
     - 3.2 ns output
     - 0
   * - ``status_*``
     - ``clk_pix``
     - 3.6 ns output
     - 0
   * - ``reg_*``
     - ``clk_reg``
     - 10 ns input and output
     - 0

Sign-off counts these budgets from the mean clock arrival at the port registers. The
``status_*`` registers get 7.212 - 0.22 - 3.6 = 3.39 ns from their clock to the pin, so they
sit at the north edge. The register port gets 20 - 0.22 - 10 = 9.78 ns.

Top clock latency
-----------------

``clk_pix`` enters on the north edge, runs down the west corridor to a root in the engine band
and comes back to the partitions' clock pins, about 3.1 mm in all for partition 0 in the
plan's die and somewhat more in the grown one (see `Floorplan`_). The pixel port registers of
the top are inside the partitions, behind this tree. We therefore give the top a latency
budget from its ``clk_pix`` pin to the partition clock pins, and the partition's port
constraints use it as source latency, so each level meets its ports with the other's share
included.

.. list-table:: Top clock latency budget to the partition clock pins
   :header-rows: 1

   * - Corner
     - Slow
     - Typical
     - Fast
   * - Latency budget
     - 1.0 ns
     - 0.7 ns
     - 0.5 ns

For example, ``pix_out`` has 7.212 - 3.2 - 0.22 = 3.79 ns from the top's clock pin to the
die edge. Less the top's latency (1.0 ns) and its wire to the die edge (0.3 ns), 2.49 ns
remain for the partition's own tree, the output register's clock-to-output and its wire to
the pin. The same latency acts against the hold check of ``pix_in``, whose minimum input
delay is 0 ns, so the partition adds about 0.5 ns plus its own tree latency of delay on each
pixel input at the fast corner.

Sign-off counts port budgets from the mean clock arrival, so the source latency cancels in
the top's own checks of the link registers in the band. The budgets therefore hold across the
two levels only if the top's tree clocks the band's registers as late as a partition clock
pin plus the partition's own insertion delay, and the top tree is balanced that way.

Partition ports
---------------

The partition budgets are the top's budgets plus the top's wire. The top's wire budget is
0.3 ns from the die edge to the ``pix_in`` pins (an input buffer and the 150 um corridor) and
0.3 ns from the ``pix_out`` pins to the die edge. Link, event and BIST ports are registered at
both ends, and of the 7.212 - 0.22 = 6.99 ns between those registers, the top's wire gets
3.0 ns and each end keeps 2.0 ns.

.. list-table:: Partition port budgets (outside the partition, slow corner)
   :header-rows: 1
   :widths: 30 14 14 42

   * - Ports
     - Maximum
     - Minimum
     - Derivation
   * - ``pix_in_*``
     - 3.2 ns input
     - 0
     - 2.9 + 0.3
   * - ``pix_out_*``
     - 3.5 ns output
     - 0
     - 3.2 + 0.3
   * - ``hist_*``, ``curve_*``, ``bist_*`` inputs, ``mbist_mode``
     - 5.0 ns input
     - 0
     - 3.0 wire + 2.0 at the engine end
   * - ``hist_*``, ``curve_ready``, ``evt_*``, ``bist_*`` outputs
     - 5.0 ns output
     - 0
     - 3.0 wire + 2.0 at the engine end
   * - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en`` (``clk_test``)
     - 2.0 ns
     - 0
     - buffered wire from the north edge

All of them use the top latency budget of the corner as source latency. The longest top link
route (partition 0 to the band) is about 1.2 mm, which is far inside the 3.0 ns wire budget.

SRAM read path
--------------

At the slow corner the SRAMs' clock-to-output is 5.15 to 5.3 ns of the 7.212 ns period, while
address setup is negative and the hold of data, mask and address is 0.85 to 1.05 ns. Each
SRAM output therefore goes straight into a register at the macro pins, and each SRAM clock is
advanced by about 0.7 ns in the tree. The read path then has 7.212 - 0.22 - 5.3 + 0.7 =
2.39 ns for setup and wire, and the input hold need drops to about 0.35 ns, which the
launching register's clock-to-output covers without hundreds of hold buffers. This is the
binding path of both levels.

Partition timing views
----------------------

The top is signed off with ``ltm_channel`` as a timing view, written per corner by
``write_timing_model``. The view starts at the partition's clock pins with an ideal edge and
has no derates inside. In the flat netlists the partition's clock mux and tree see the real
slew at the pin (0.48 ns at ``u_channel3/clk_pix`` at the slow corner) and the 5% derates.
A hold check at a partition input therefore reads better in the view than the same paths
read flat. We cover the difference with a hold uncertainty on the partitions' ``clk_pix`` and
``clk_test`` pins. A pin's uncertainty replaces its clock's, for setup as for hold, so the pin
gets the clock's 0.22 ns for setup and its 0.05 ns plus the margin for hold.

The margin is taken from release 1.0's signed-off databases, ``v10_eco3`` (top) and
``b3_eco3`` (partition), with sign-off's extraction (``tests/partition_hold``, run
``partition_hold_3``). For every input pin of ``u_channel0`` to ``u_channel3``, in every mode
at the slow, typical and fast corners, we compare two hold slacks. One is the slack that the
hierarchical session reports at the pin, with the clock's 0.05 ns alone. The other is the
worst slack of the paths through that pin in a flat session of both netlists. Both sessions
count the port budgets from the same reference registers. The view's optimism is the first
slack less the second, and the table gives the largest over each instance's 130 to 134 timed
inputs.

.. list-table:: Largest optimism of the view at the partition inputs (ns)
   :header-rows: 1
   :widths: 14 12 10 12 14 10 28

   * - Instance
     - Corner
     - ``func``
     - ``scan_shift``
     - ``scan_capture``
     - ``mbist``
     - Pin of the largest
   * - ``u_channel0``
     - slow
     - 0.344
     - 0.344
     - 0.344
     - 0.344
     - ``bist_wdata[8]``
   * - ``u_channel1``
     - slow
     - 0.172
     - 0.334
     - 0.334
     - 0.172
     - ``bist_sel[0]``
   * - ``u_channel2``
     - slow
     - 0.183
     - -0.192
     - 0.286
     - 0.183
     - ``pix_in_r[2]``
   * - ``u_channel3``
     - slow
     - 0.337
     - 0.345
     - 0.345
     - 0.337
     - ``bist_addr[4]``
   * - ``u_channel0``
     - typical
     - 0.207
     - 0.161
     - 0.161
     - 0.207
     - ``curve_data[30]``
   * - ``u_channel1``
     - typical
     - 0.096
     - 0.146
     - 0.146
     - 0.096
     - ``curve_data[8]``
   * - ``u_channel2``
     - typical
     - 0.111
     - -0.146
     - 0.175
     - 0.111
     - ``curve_data[30]``
   * - ``u_channel3``
     - typical
     - 0.203
     - 0.156
     - 0.156
     - 0.203
     - ``curve_addr[6]``
   * - ``u_channel0``
     - fast
     - 0.129
     - 0.077
     - 0.077
     - 0.129
     - ``curve_data[30]``
   * - ``u_channel1``
     - fast
     - 0.064
     - 0.067
     - 0.067
     - 0.064
     - ``curve_data[24]``
   * - ``u_channel2``
     - fast
     - 0.073
     - -0.109
     - 0.114
     - 0.073
     - ``curve_data[30]``
   * - ``u_channel3``
     - fast
     - 0.122
     - 0.062
     - 0.062
     - 0.122
     - ``curve_addr[6]``

The largest figures are on the BIST write port and the curve link. In ``scan_shift`` the flat
registers take ``clk_test`` through the partition's mux, while the view times every port
against its ``clk_pix`` pin, which is why that mode differs from ``scan_capture`` in
``u_channel2``, where the view is pessimistic.

The worst optimism is 0.345 ns at the slow corner, 0.207 ns at typical and 0.129 ns at the fast
corner. Two earlier builds read 0.383 and 0.353 ns (slow) and 0.128 and 0.137 ns (fast) by the
same method (``partition_hold_1`` and ``partition_hold_2``), so the figure moves by about 0.03
ns from build to build with the top's tree and repair. Each corner's margin is its largest
figure seen, rounded up, plus about 0.03 ns for that drift: 0.40 ns at the slow corner, 0.25 ns
at typical (one build measured) and 0.17 ns at the fast corner, so the pin uncertainty is 0.45,
0.30 and 0.22 ns. One figure for all corners would not do: the slow one at the fast corner
would ask for 0.23 ns of hold buffers where every flat slack is positive. The margins sit in
the top's constraints, chosen by sign-off's corner and applied in every mode including
``scan_capture``. The flow's sessions time several corners under one set of constraints (slow
and fast, and typical too in the ECO passes), so they take the fast margin, where hold repair
binds (a session of one corner, as for the top's hand-off views, takes that corner's); at the
slow corner the least view slack on release 1.0 is 0.586 ns, which covers the slow margin with
0.186 ns to spare. ``tests/partition_hold`` repeats the comparison on every build that ``make
signoff`` makes and fails when a corner's margin is below the optimism measured there.

Paths that start and end inside a partition are not in the view. The partition's own
sign-off covers them, and on release 1.0 no such endpoint of the four instances reads more
than 1.8 ps worse flat than there. The least of them is the scan path to the ``SCD`` pin of
``u_pipe/blue_term2[4]`` in ``scan_shift`` at the fast corner, at 0.054 ns flat in
``u_channel0`` against 0.056 ns in the partition's sign-off.

Floorplan
=========

Partition
---------

The partition is 1,900 x 760 um (2.5:1), with its long side west to east along the pixel flow,
and its core keeps 10 um at each edge for the pins. We size it for 53% utilisation, counted
as cell and macro area over core area, after scan replacement, the clock tree and repair.
The rule is that the outline is set from the placed run with scan, the tree and repair in,
not from synthesis alone, because those add about a quarter to the synthesised cell area.

The plan's outline of 1,750 x 700 um was sized from the estimate of 15,000 cells. The placed
run of the RTL reached 62% there after the tree and repair, and we resized the outline from
that run. This changes the plan's floorplan of both levels, and the design review carries
the re-review of the new outline.

.. list-table:: Partition area, from the partition floorplan run
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - histogram SRAM, 702.83 x 136.97 um
     - 96,267 um2
   * - two curve banks, 784.48 x 118.78 um each
     - 186,361 um2
   * - synthesised cells (about 20,600 cells)
     - 348,300 um2
   * - after scan, tree and repair (x 1.27)
     - 441,700 um2
   * - cells and macros
     - 724,328 um2
   * - utilisation of the 1,730 x 680 um core of the plan's outline
     - 62%
   * - core needed for 53%
     - 1.37 mm2
   * - utilisation of the 1,880 x 740 um core of the 1,900 x 760 um outline
     - 52.1%

The final utilisation is taken from the routed run. An earlier outline, 1,630 x 650 um, had
already shown the same effect in the plan (53% before scan, tree and repair, 61 to 62%
after).

The histogram SRAM and the even bank form a strip along the north edge of the core (R0, pins
facing south), with the histogram flush with the west end and the even bank flush with the
east end. The strip is 1,487 um long, which leaves a gap of 393 um between them. The odd bank
sits along the south edge below the even bank (MX, pins facing north), and the interpolator
lies between the two banks. The logic band between the strips is 740 - 137 - 119 = 484 um
high, and it carries the pixel flow on Metal1 to Metal5 without crossing an SRAM, which
blocks Metal1 to Metal4. The colour delay registers of stages 1 to 10 spread over the 1.1 mm
from the west edge to the banks, and the transport stage 15 takes the result to the east
pins.

The pixel inputs are on the west edge at mid-height and the outputs on the east edge at
mid-height. The link, event, BIST and scan pins are on the west edge near the south end.
Routing uses Metal1 to Metal5, and the power grid is on Metal5 and TopMetal1, with Metal5
straps over the SRAMs that reach their Metal4 supply pins.

Top
---

From north to south the top holds a 120 um edge strip, partition 0 and partition 1 (R0), the
engine band, partition 2 and partition 3 (MX, so that their link pins face the band), and a
second 120 um edge strip. The channels between partitions 0 and 1 and between 2 and 3 are
plain channels of at most 30 um. A corridor 150 um wide on the west side carries the
links of partitions 0 and 3 and the north-edge pins down to the band, and the pixel inputs
cross it. Partitions 1 and 2 have their link pins at the band. The larger partitions make the
die grow, and the channels and the strips keep their sizes.

The band holds two 256x64 SRAMs along its north edge and two along its south edge, the 256x32
in the west and the engine between them. Its four 256x64 SRAMs (1,569 um side by side) and the
256x32 add up to 422,211 um2. The top's own logic is about 47,700 cells, three times the
plan's estimate (see `Size`_), so the band is sized by the partition's rule from the top's
placed run, at 1,301 um.

.. list-table:: Die size
   :header-rows: 1

   * - Direction
     - Parts
     - Size
   * - West to east
     - corridor 150, partition 1,900, east margin 50
     - 2,100 um
   * - North to south
     - strips 2 x 120, partitions 4 x 760, channels 29.2 and 29.6, band 1,301
     - 4,640 um

Beside partition 1 the corridor carries the 155 link, event and BIST signals of partition 0,
and the register, status, test, scan, clock, reset and mode signals on their way from the north
edge. Partition 1's own link pins join it at its south end, just above the band. The
partitions block every routing layer up to TopMetal1, so the corridor and the 50 um east margin
are the only ways past them, and neither takes placed cells (soft blockages leave room for
repair buffers only). A 100 um corridor overflowed at global route at its south end even with a
small routing reserve, and the 150 um corridor routes with no overflow (run ``top_route``). The
north-edge pins sit at the west end of the north edge, above the corridor.

The top routes up to TopMetal1 outside the partitions and not over them. The tree of
``clk_pix`` balances the partitions' clock pins, with their insertion delays from the
partition views, against the band's registers.

Outlines at 53%
---------------

Utilisation counts cell and macro area over core area, on the routed databases.

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Cells and macros
     - Core at 53%
     - Outline at 53% (die)
     - As built
   * - ``ltm_channel``
     - 445,600 um2 of cells and 282,628 um2 of SRAMs (run ``channel_signoff_3``)
     - 1.374 mm2
     - 1,900 x 760 um, 1,444,000 um2
     - the same, 52.6%
   * - ``bignay_ltm``, beside the partitions
     - 1.641 mm2 of cells and SRAMs at global route (run ``top_route``)
     - 3.10 mm2 beside the partitions' 5.78 mm2
     - 2,100 x 4,345 um, 9,125,000 um2
     - 2,100 x 4,640 um (run 9, 120 um edge strips)

The partition's outline is the goal on ``die_area_um2`` at its level. The top's band is about
135 um taller than 53% needs. We keep it until the top has been through detailed routing and
sign-off, since the corridor's entry into the band was the most crowded place at global route.

Power grid and IR drop
======================

TopMetal2 carries power only. It has north-south straps 16 um wide, aligned with the partitions'
TopMetal1 straps, so VDD and VSS alternate every 25.2 um and each rail repeats every 50.4 um
(the strap pitch). The straps are fed from edge buses at five VDD and five VSS taps: three at
the quarter points of the north edge and two at the thirds of the south edge. The taps are the
only sources given to sign-off. Both rails' edge buses cannot run whole on TopMetal2, because
they would cross. Each edge strip therefore holds one rail's bus on TopMetal2 along the die
edge, with a TopMetal1 copy under it (the outer rail: VDD in the north, VSS in the south), and
the other rail's bus on TopMetal1 behind it (the inner rail), so both rails reach their straps
from both edges. Without the strips one rail would be fed from one edge only, with about four
times the drop.

The buses carry each edge's current sideways from its two or three taps, and they set most of
the drop. With 40 um strips (a 12 um TopMetal2 bus and an 18 um TopMetal1 bus) the first
sign-off run of the top (``top_signoff_1``) found 1.95% on VSS and 1.80% on VDD, rising
steadily from the north edge (about 10 mV) to partition 3 (23.3 mV), since the south edge has
only two taps, 700 um from its corners. The strips are now 120 um: a 50 um TopMetal2 bus over a
50 um TopMetal1 copy, a 6 um gap, and a 53 um TopMetal1 bus, each bus made of bars of at most
28 um with 2 um slits. That lowers the buses' resistance per um about sevenfold on the
TopMetal2 side and threefold on the TopMetal1 side. The die grows by 160 um to 4,640 um.

Supply taps
-----------

The chip reaches the block on TopMetal2, the kit's top metal, so every tap must touch the die
edge with nothing of the other rail on TopMetal2 between it and the edge. At each tap point a
VDD and a VSS tap sit side by side on either side of the point, each within one strap pitch of
it. The inner rail's strap nearest the point runs on through a cut in the outer TopMetal2 bus to
the die edge, and the outer rail's nearest strap on the other side of the point already crosses
its bus to the edge. Each tap is the strap's end across the outer bus, 16 x 50 um. The outer
bus keeps its current flowing past each cut on its TopMetal1 copy, which stays whole under the
cut. Moving both buses to TopMetal1 instead would lose the TopMetal2 bars that carry each
edge's current sideways, and an estimate put the top at about 1.1% of VSS at peak, over its
1.0% share.

.. list-table:: Tap points and taps (um, the taps' west and east edges)
   :header-rows: 1

   * - Point
     - VDD tap
     - VSS tap
   * - north, x = 525
     - 492.28 to 508.28 (outer)
     - 517.48 to 533.48 (inner)
   * - north, x = 1,050
     - 1,046.68 to 1,062.68 (outer)
     - 1,021.48 to 1,037.48 (inner)
   * - north, x = 1,575
     - 1,550.68 to 1,566.68 (outer)
     - 1,575.88 to 1,591.88 (inner)
   * - south, x = 700
     - 693.88 to 709.88 (inner)
     - 668.68 to 684.68 (outer)
   * - south, x = 1,400
     - 1,399.48 to 1,415.48 (inner)
     - 1,374.28 to 1,390.28 (outer)

The list is ``flow/bignay_ltm/supply_taps.txt``. The grid script draws the taps by the rule above
and stops if they differ from the list, and ``tests/supply_sources.py`` (in ``make ci``) holds
sign-off's sources to it. Sign-off feeds each tap at the middle of its edge face, 1 um inside
the die, where the chip's wire lands.

Each piece of the feed is sized for its current at 1.25 times the peak workload against 70% of
its DC limit (the kit's 16 mA per um of TopMetal2, 15 mA per um of TopMetal1 and 10 mA per
TopVia2 cut). At 1.25 times release 1.1's peak power of 430 mW each rail carries about 450 mA.
The south edge takes about half of it through two taps, so an outer tap there carries up to
about 145 mA, and the inner taps, whose straps reach only their own TopMetal1 bus, carry at most
about 90 mA.

.. list-table:: Feed pieces, estimated current at 1.25 x peak against 70% of the DC limit
   :header-rows: 1

   * - Piece
     - Size
     - Limit
     - Current
   * - tap and strap end, outer rail
     - 16 um of TopMetal2
     - 256 mA
     - up to 145 mA (57%)
   * - tap and stub, inner rail, through the cut
     - 16 um of TopMetal2, 62 um long
     - 256 mA
     - up to 90 mA (35%)
   * - cut in the outer bus
     - 5 um each side of the stub, the kit's spacing for TopMetal2 wider than 5 um
     - no current
     -
   * - TopMetal1 copy under a cut (jumper)
     - two bars of 24 um
     - 720 mA
     - up to 131 mA (18%)
   * - TopVia2 at each end of a cut
     - 72 cuts at the strap crossing and the bus end beside the cut, 384 more between straps
     - 720 mA for the nearest 72
     - up to 131 mA (18%)

The stubs add about 0.13% to the top's drop at peak, from about 0.74% to about 0.87% against
its 1.0% share. These are estimates from a resistor model of the edge buses and straps that
reproduces release 1.1's 0.92% at 1.25 times peak. The own solver on the placed top, with the peak
power spread by cell area, gave 1.03% (VDD) and 1.07% (VSS) at 1.25 times peak, and at most about
134 mA in a tap (run ``edge_taps_1``, a probe, since its power is not the workload's).
Sign-off's ir check and the own current-density check (``tests/power_grid``) give the figures
of the build, which the run records carry: on the release 1.2 candidate sign-off reads 0.875%
(VDD) and 0.874% (VSS) at peak (run ``edge_taps_2``).

The static IR drop limit is 2% per rail at 1.25 times the peak workload's power. The grid is
resistive, so the drop scales with the current, and this equals 1.6% at the peak power that
sign-off simulates. The drops of the two levels add, so the budget is shared out:

.. list-table:: IR drop budget per rail
   :header-rows: 1

   * - Level
     - At peak power
     - At 1.25 x peak
   * - ``ltm_channel``, its own grid from its TopMetal1 pins
     - 0.6%
     - 0.75%
   * - ``bignay_ltm``, from the taps to every cell and partition pin
     - 1.0%
     - 1.25%
   * - Sum
     - 1.6%
     - 2.0%

Each supply strap and via also stays under 70% of its DC current limit at 1.25 times the
peak power. The interpolator multipliers draw the most current in the middle of each
partition, far from the taps, so the partition straps on TopMetal1 are sized there first.

Peak workload and power window
==============================

The peak workload is full-scale noise on all four channels (every component uniformly
random over 12 bits) with every clock gate open (``CTRL.gates_open = 1``), while the engine
builds a tile row's curves. Power is taken in a window, given to sign-off by the lines
``FIGURE power_start_ns`` and ``FIGURE power_end_ns`` of the workload run, in which pixels are
valid at least 92% of the time, as in the active lines of full HD (1,920 / 2,080 = 92.3%). The
frame-end pass falls outside the window.

The small bench frames cannot be used for the window. A 64-pixel line with the 138 cycles of
blanking that its readout needs is valid only 32% of the time. The window therefore needs long
lines, for example a 1920x64 frame with 240x16 tiles and 160 cycles of horizontal blanking,
which gives 92.3% valid and 16 x 158 = 2,528 idle cycles a tile row.

Size
====

The plan estimated 15,000 cells for the partition and 15,000 for the top's own logic. The
design is much larger at both levels. The counts below are those of the synthesised netlists that sign-off reads
(``b3_eco3`` of the partition and ``v10_eco3`` of the top, both in run
``make_signoff_8``), counted per module with Yosys ``stat``. They include buffers and tie cells,
and leave out the SRAMs and the partition instances. Placed counts are taken from the routed
databases of the same run, without fill.

.. list-table:: Cells and macros
   :header-rows: 1

   * - Level
     - Plan (cells)
     - Synthesised
     - Registers
     - Placed
     - SRAMs
     - Macro area
   * - ``ltm_channel``
     - 15,000
     - 25,797
     - 2,777
     - 29,056
     - 1 x 2P 256x32, 2 x 1P 256x64
     - 0.283 mm2
   * - ``bignay_ltm`` own logic
     - 15,000
     - 48,124
     - 9,924
     - 72,126
     - 4 x 1P 256x64, 1 x 1P 256x32
     - 0.422 mm2
   * - Whole block
     - 75,000 placed, 30,000 unique
     - 151,312 in all, 73,921 unique
     - 21,032
     - 188,350
     - 17
     - 1.553 mm2

The placed top carries the clock tree of ``clk_pix`` and ``clk_test``, the port buffers, the
delay cells of hold repair and a tie cell for the reset pin of each register without reset, all
on top of its synthesised cells, so it grows by 50%, against 13% in the partition.

Partition by unit
-----------------

Most of the partition is the gain path. The tile gains, both blends and the RGB scale keep
every fraction bit of the Q4.20 gain (see the design review, R2-1), so their multipliers are
wide. The interpolator alone holds 53% of the cells.

.. list-table:: ``ltm_channel`` cells by unit (synthesised netlist of ``make_signoff_8``)
   :header-rows: 1

   * - Unit
     - Registers
     - Other cells
     - Total
   * - Gain interpolator (``u_pipe.u_interp``, stages 7 to 12)
     - 1,102
     - 12,549
     - 13,651
   * - Rest of the pixel pipeline (input, luma, RGB scale, output, delay stages)
     - 708
     - 6,494
     - 7,202
   * - Position sets
     - 216
     - 1,440
     - 1,656
   * - BIST engine and access port
     - 179
     - 1,272
     - 1,451
   * - Histogram
     - 277
     - 909
     - 1,186
   * - Curve link receiver
     - 159
     - 291
     - 450
   * - Curve banks
     - 129
     - 50
     - 179
   * - Clock mux, reset synchroniser, BIST-mode registers and glue
     - 7
     - 15
     - 22
   * - Total
     - 2,777
     - 23,020
     - 25,797

Top by unit
-----------

The curve engine holds 40,274 of the top's 48,124 cells. The plan's estimate did not count
the state that comes from serving four cameras that are not frame-aligned. Each channel
keeps its own running sums and its own frame sums, so that one camera never waits for
another, and these sums sit in registers:

- The global-histogram frame sums are 32 bins of 21 bits for each channel, in rings of
  registers with one adder each (4 x 32 x 21 = 2,688 registers). They replace the
  read-modify-write of the single-port SRAM (see the design review, DR-05).
- The raw-curve builder holds each channel's running clipped sum and excess, and a 16-deep
  shift register of 21-bit cumulative sums for each channel (4 x 16 x 21 = 1,344 registers),
  in which a finished tile waits until the channel's next tile pushes its nodes out.
- The normalising divider gives one quotient bit per stage over 12 stages, so it takes a node
  on every clock.

.. list-table:: ``bignay_ltm`` own cells by unit (synthesised netlist of ``make_signoff_8``)
   :header-rows: 1

   * - Unit
     - Registers
     - Other cells
     - Total
   * - Global-histogram frame sums (``u_global_hist``)
     - 2,718
     - 8,157
     - 10,875
   * - Raw-curve builder: readout, clip, cumulative sums, slope bound
     - 2,287
     - 8,630
     - 10,917
   * - Node unit (one, ``NODE_UNITS`` = 1)
     - 554
     - 5,630
     - 6,184
   * - Normalising divider
     - 806
     - 2,425
     - 3,231
   * - Frame-end job control, scene cut and rewrite order
     - 543
     - 2,756
     - 3,299
   * - Histogram link receivers, four
     - 608
     - 2,208
     - 2,816
   * - Curve link senders
     - 453
     - 1,905
     - 2,358
   * - Engine SRAM ports and data registers
     - 452
     - 142
     - 594
   * - Register file (``clk_reg``)
     - 419
     - 1,922
     - 2,341
   * - March engine and access of the top's SRAMs
     - 147
     - 1,588
     - 1,735
   * - Configuration shadows (``clk_pix``)
     - 281
     - 735
     - 1,016
   * - Status and event counts
     - 319
     - 942
     - 1,261
   * - BIST sequencer
     - 148
     - 566
     - 714
   * - TAP
     - 179
     - 569
     - 748
   * - Reset and BIST-mode synchronisers, clock muxes and glue
     - 10
     - 25
     - 35
   * - Total
     - 9,924
     - 38,200
     - 48,124

``NODE_UNITS`` changes only the node units and their arbitration. The counts below come from
the top's synthesis with ``NODE_UNITS`` set through the flow's ``VERILOG_TOP_PARAMS``, which
reproduces 48,124 cells at 1.

.. list-table:: Top cells by ``NODE_UNITS`` (synthesis of the top's RTL)
   :header-rows: 1

   * - ``NODE_UNITS``
     - 1
     - 2
     - 4
   * - ``ltm_curve_engine``
     - 40,274
     - 47,174
     - 61,097
   * - ``bignay_ltm`` own logic
     - 48,124
     - 55,014
     - 69,052

The plan was to choose ``NODE_UNITS`` after the first synthesis so that the top comes nearest
15,000 cells. We set it to 1, which comes nearest, and the frame-end pass still holds its
limit with margin (see `Frame-end cycle budget`_). Even so, the partition is 1.7 times the
plan and the top's own logic 3.2 times. This size gap is open. The floorplan follows the
measured sizes (see `Floorplan`_).

Verification
============

A bit-exact reference model in SystemVerilog follows this specification, and the
self-checking top-level testbench compares the block against it. The bench selects a run
with ``+test=NAME``.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it does
   * - ``workload``
     - Peak workload on four channels with the power window, and ``FIGURE`` lines for
       pixels per clock, latency and frame-end cycles
   * - ``margins``
     - Different flat levels per tile, bright and dark tile rows, grey ramps, and lines and
       columns at all four margins
   * - ``same_bin``
     - Flat fields at Y = 0, 40 and 4,000, so back-to-back pixels fall in one bin
   * - ``reset_pix``, ``reset_reg``, ``reset_test``
     - Each reset alone in mid-traffic, with an access in the first cycle after it ends, a
       mid-line reset with the gates open, pixels through test mode on ``clk_test`` with idle
       cycles checked too, and a ``rst_pix_n`` pulse between two ``clk_test`` edges
   * - ``offset_overrun``
     - Channels out of frame alignment, and one short vertical blanking
   * - ``geometry``
     - Geometry changes with a ``sof`` between writes and one inside the commit transfer, and a
       frame larger than its tile grid that puts 16,432 pixels into one bin of the corner tile
   * - ``scene_cut``
     - Scene changes, a frame cut short by an early ``sof``, and one-line frames on channel 3
       until its scene-cut count passes 64
   * - ``mbist``
     - BIST and memory access through the TAP in ``mbist`` mode, the global histogram read
       back, a reset during BIST, a frame started during the sweep, the TAP outside it, and a
       ``MEM_ACCESS`` after ``rst_test_n`` in mid-run, with ``mbist_mode`` left while it waits
   * - ``registers``
     - Register map, reset values and commit rules
   * - ``repairs``
     - Ten cases in one simulation, each from a full restart of the block and the bench, each
       also selectable alone by its name:

       - ``rewrite_edge``: one channel's next ``sof`` swept over 37 cycles around the end of its
         rewrite, each position giving a completed rewrite or an overrun and the next frame the
         curves of that outcome
       - ``late_job``: a channel that ends last, its window closed before its job is queued
       - ``bist_readout``: ``mbist_mode`` raised at five points of a tile-row readout
       - ``busy_flag``: ``status_busy`` and ``STATUS[4]`` high without a gap from each frame end
         to the end of its jobs
       - ``access_reset``: ``rst_pix_n`` 5 to 30 cycles after a ``MEM_ACCESS`` write
       - ``access_after_run``: ``mbist_mode`` left and entered while a ``MEM_ACCESS`` waits for a
         BIST run
       - ``bist_in_flight``: ``mbist_mode`` raised with pixels with curves in the pipeline, at 16
         positions
       - ``bist_phases``: ``mbist_mode`` changed at five phases of ``clk_pix`` in traffic
       - ``bist_cut``: a BIST run cut by a fall of ``mbist_mode``, with ``rst_test_n`` pulsed before
         the fall and, in a second run, during it, and a second ``BIST_START`` while the engines
         still run the cut run. Nothing is reported done after it, and the next run passes.
       - ``bist_reset_test``: ``rst_test_n`` alone in the middle of a run, with ``mbist_mode`` high
         throughout, after which the run is reported done with no fail

The bench's line and branch coverage must stay at 90% or more at both levels. CI measures it
on every change from the RTL freeze on.

RTL freeze
==========

The RTL is frozen at commit bb5181b, whose RTL the current layout of both levels is built from
(run ``make_signoff_9``). A later RTL change needs a reason from a report, a review
finding or a failing test, and its commit names that reason.
