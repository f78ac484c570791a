==============
Design review
==============

The plan was reviewed against the requirements before design work, by working concrete
cases through it. Rows DR-01 to DR-12 are the findings of the first review, and rows R2-1 to
R2-6 those of a second review. Rows FP-1 and FP-2 re-review the floorplan after the partition
outline was set from its placed run. Rows DR-13 to DR-17 come from a review of the supply taps
after release 1.1, whose drop figures are estimates from a resistor model of the edge buses
and straps. Their floorplan and source checks have run (runs ``edge_taps_1`` and ``edge_taps_3``), and the sign-off
and hand-off runs that their last column names ran on the release 1.2 candidate (run
``edge_taps_2``: top drop 0.875% on VDD and 0.874% on VSS, outline goal met, abstract check
passed in ``make handoff``). Each fix is part of the specification, and where the RTL
reached the same end by another route than the fix first stated, the row says so. Rows MU-1 to
MU-4 list the mutants of the top's mutant check that the bench does not catch, with the reason
that no port in specified use shows them.
Testbench runs are runs of the top-level bench, selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Both ends of the histogram link register their ports. A lone sender granted on two
       consecutive cycles sends count 0 twice (257 items for 256), or drops one when the grant
       moves on.
     - high
     - Ready is a registered permit, asserted only while the receiver has room for every item
       still in flight. A transfer is ``valid`` high at the receiver.
     - ``offset_overrun`` (channel 0 half a frame ahead), and the bench check in all runs that
       each tile sums to its pixel count with ``hist_last`` on item 256
   * - DR-02
     - Pixel (960, 1050) lies below the last row centre (945). Row 4 wraps to row 0 in the
       one-bit row field of the even bank, so the bottom 135 lines blend with the top row
       (gain 2.14 instead of 3.0).
     - high
     - Beyond the outer tile centres on all four sides the weight toward the missing tile is
       zero, and its address is clamped to a real tile.
     - ``margins``
   * - DR-03
     - The histogram SRAM powers up, and leaves scan or a mid-frame pixel reset, holding
       counts. Row 0 of the next frame counts on top (103,200 in a tile of 64,800).
     - high
     - After each release of ``rst_pix_n`` and after BIST the partition zeroes all 256 words and
       takes no ``sof`` before that. The engine's frame sums start afresh at row 0, and the
       first frame after reset or BIST is a scene cut, so the undefined global histogram is
       never used.
     - ``reset_pix``, ``mbist``
   * - DR-04
     - One set of stage-4 counters cannot serve both uses. Bank indices in the histogram give
       tile (0, 0) 145,800 pixels, and histogram indices in the bank address make the gain
       jump at every tile boundary.
     - medium
     - Two position sets: integer tile counters for the histogram, and a centre-based pair
       with weights for the banks.
     - ``margins`` (a different flat level in every tile)
   * - DR-05
     - The single-port global-histogram SRAM would need a read and a write for each count at
       one count per clock.
     - medium
     - The review's fix was to sum each tile row in 32 bin registers and add them once per
       row. The RTL keeps each channel's frame sums in 32 registers instead and writes each
       bin once at frame end, because a read-modify-write per row would stall readout. The
       SRAM holds the same values at every frame end.
     - ``workload`` (global histogram against the model at each frame end), and the SRAM
       wrapper's check that no cycle asks for two accesses
   * - DR-06
     - Segment 0 needs the gain at Y = 0, which is T(0)/0. A flat tile at Y = 40 gets 18 or
       4,095 instead of about 115.
     - high
     - Nodes at Y = k x 256 for k = 1 to 16. Segment 0 has the constant gain of node 1 and a
       zero step.
     - ``same_bin`` (flat fields at Y = 0, 40 and 4,000)
   * - DR-07
     - With a toggle handshake, a pixel reset alone returns the shadows to reset values and
       the toggle parity then decides which later writes are taken. A register reset alone
       looks like a write and loads reset values into live shadows.
     - high
     - Four-phase handshake. Full reload after each pixel reset, with no ``sof`` before it ends.
       The pixel side ignores the handshake while the synchronised ``rst_reg_n`` is asserted.
     - ``reset_pix``, ``reset_reg`` (after an even and an odd number of writes, a write during
       the reset, and a read in the first cycle after it)
   * - DR-08
     - A rewrite still pending at ``sof`` would hold ``curve_valid`` for a whole frame
       (2.2 million cycles) and block the other channels' jobs and readouts.
     - high
     - The engine never waits on a closed window. It drops the rest of the rewrite, counts an
       overrun and rewrites the channel at its next frame end. Readout goes before curve
       writes, and a frame after an incomplete rewrite runs at unity gain.
     - ``offset_overrun`` (short blanking on channel 0, channels 1 to 3 offset)
   * - DR-09
     - Frame and tile sizes take two writes. A ``sof`` between them runs 1920x1080 with
       160x180 tiles, folding columns 8 to 11 onto 0 to 3.
     - medium
     - Geometry is one group, applied by a commit and loaded whole at the first ``sof`` after
       it has arrived. Tile counters saturate at column 7 and row 3.
     - ``geometry`` (a ``sof`` between the writes and one inside the commit transfer)
   * - DR-10
     - The 1,630 x 650 um partition is at 53% before scan, tree and repair, and at 61 to 62%
       after. SRAM input hold of 0.85 to 1.05 ns at the slow corner would add hundreds of hold
       buffers.
     - high
     - Partition sized at 53% after scan, tree and repair, first as about 1,750 x 700 um from
       the estimate, now 1,900 x 760 um from the placed run (FP-1). SRAM clocks advanced by
       about 0.7 ns.
     - partition floorplan run (utilisation and hold-buffer count)
   * - DR-11
     - A 64x32 bench frame with long blanking has pixels valid 13 to 33% of the time, so the
       peak power behind the IR and current limits is about half the real one.
     - high
     - Power is taken in a window marked by ``FIGURE`` lines, with at least 92% of cycles valid
       and the engine building curves. The frame-end pass lies outside it.
     - ``workload``
   * - DR-12
     - Both rails' edge buses on TopMetal2 would cross, and partitions flush with the die
       edges leave no TopMetal1 at the top. One rail is then fed from one edge only, with
       about four times the drop.
     - medium
     - Strips at the north and south edges, each with one rail's bus on TopMetal1 (40 um at first,
       120 um since the top's first sign-off run, see Power grid and IR drop in the specification).
     - top power-grid run (VDD and VSS read apart, current entering at both edges)
   * - DR-13
     - A chip wire on TopMetal2 to the north VSS tap at (525.5, 4551.4) must cross the VDD
       TopMetal2 edge bus (y 4,590 to 4,640 um), and the south VDD taps sit 56 um inside,
       behind the VSS bus. TopMetal2 is the kit's top metal, so five of the ten taps cannot be
       connected. The fix of DR-12 caused it.
     - high
     - Every tap is a TopMetal2 pin that touches the die edge, a VDD and a VSS tap side by side
       at each point. The outer TopMetal2 bus is cut at the other rail's taps and carried under
       each cut on its TopMetal1 copy, and the other rail's strap runs through the cut to the
       edge (Power grid and IR drop in the specification).
     - ``tests/check_floorplan.tcl`` on the routed top and on the hand-off abstract, seen to fail
       on release 1.1's floorplan, on its rebuilt routed ``v10`` and on abstracts written from
       both (run ``edge_taps_3``; its ``v10_eco3`` was not reached)
   * - DR-14
     - With both buses on TopMetal1 instead, the south VSS bus loses its TopMetal2 bars and its
       resistance rises about 2.45 times (1.79e-4 to 4.38e-4 ohm per um). An estimate gives
       the top about 1.11% of VSS at peak, over its 1.0% share.
     - high
     - Only the cut TopMetal2 bus is used.
     - sign-off's ir check of the top in the release run
   * - DR-15
     - The top's abstract is written with ``write_abstract_lef -bloat_occupied_layers``, which
       puts an obstruction over the whole outline on TopMetal2, over every tap, and over the
       edge signal pins. A chip router cannot reach a pin under an obstruction.
     - high
     - The abstract shows each tap as a TopMetal2 pin on the outline with no obstruction over it,
       and the true TopMetal2 shapes around it. Every other layer's obstruction leaves each pin
       clear by the layer's pitch.
     - ``tests/check_floorplan.tcl`` on the hand-off abstract (``make handoff``)
   * - DR-16
     - Sign-off's sources are points typed into the configuration. After the taps move, the
       old inner-rail points still lie on their own straps, so sign-off would feed them 56 to
       62 um inside the edge and report about 0.74% at peak where about 0.87% is expected.
     - medium
     - Sources are the taps' edge faces. The grid script draws the taps from the committed list
       of taps and stops if its rule places them elsewhere, and the configuration's sources are
       held to that list.
     - ``tests/supply_sources.py`` in ``make ci``, seen to fail on release 1.1's sources, and
       the release run's ir figure
   * - DR-17
     - The plan still gave 40 um strips and a 1.9 x 3.8 mm die. With 40 um strips the top's
       drop was 1.95% at 1.25 times peak, 2.08% summed with the partition, against 2%.
     - medium
     - The plan gives 120 um strips and the 2,100 x 4,640 um die, as built since release 1.0.
     - ``tests/check_floorplan.tcl`` (die size) and the outline goal in the release run
   * - R2-1
     - Linear interpolation of the gain breaks a monotonic curve between its nodes. With
       T(256) = 512 and T(512) = 576, a grey 420 leaves as 605 and a grey 511 as 577. The
       reference model uses the same arithmetic, so comparison alone passes.
     - high
     - Monotonic bound in the gain conversion: from node 15 down to 1,
       ``g[k] = min(g[k], (g[k+1] x M[k]) >> 16)``, with ``M[k] = floor(65536 (k + 2) / (k + 1))``.
       The bound holds only with the gain path in Q4.20. With the tile gain truncated to
       Q4.12, a gain falling across a segment still stepped bright grey ramps down by one
       code, which the exhaustive sweep ``tests/mono_limit.py`` found, so the tile gain, the
       blends and the scale keep every fraction bit.
     - ``tests/mono_limit.py`` (every luma value of every segment for every ``g[k+1]``), and
       ``margins`` (grey ramps checked to be non-decreasing)
   * - R2-2
     - Scan capture (``test_mode = 1``, ``scan_en = 0``) is timed in no mode. In capture
       ``clk_test`` clocks both ends of each ``clk_reg`` to ``clk_pix`` crossing. With the
       ``clk_reg`` branch at 0.8 ns and the ``clk_pix`` branch at 2 ns, a shadow captures the new
       value, so good chips fail their capture patterns.
     - high
     - Capture gets a sign-off mode of its own, ``scan_capture`` (``test_mode = 1``,
       ``scan_en = 0``), timed on ``clk_test`` for setup and hold at both corners without the
       functional crossing exceptions. The flow repairs it with the mode pins free.
     - Sign-off mode ``scan_capture`` at both levels. The partition passes it; the top's
       figures come with its routed sign-off run.
   * - R2-3
     - ``pix_out`` has 3.79 ns from the top's clock pin, latency included. A partition budget
       that subtracts only the top's wire lets the partition sign off with 3.5 ns from its own
       clock pin, and 1.5 ns of top clock route then makes the output 1.2 ns late. The same
       latency breaks ``pix_in`` hold.
     - high
     - A top clock latency budget to the partition clock pins (1.0 ns slow, 0.7 ns typical,
       0.5 ns fast), used as source latency in the partition's port constraints.
     - The partition's port constraints, and the flat timing run across both levels, which
       is not yet made
   * - R2-4
     - A camera restarts with a ``sof`` after 600 of 1,080 lines. Tile row 2 leaves 14,400
       pixels a tile in the even half, the next frame's row 0 counts on top (79,200 instead
       of 64,800), and rows 0 and 1 of the cut frame stay in the global histogram.
     - high
     - An early ``sof`` sends ``evt_abort``. The engine discards the channel's partial frame and
       makes the next frame a scene cut. The partition sweeps both halves and counts again
       from the first ``sof`` after the sweep, while pixels keep flowing. In the RTL the engine
       drops only the rest of a readout under way at the abort. Rows of the cut frame that
       arrive later only build raw curves that the next frame rebuilds. No job follows, and
       the frame sums restart at the next row 0.
     - ``scene_cut``
   * - R2-5
     - ``rst_reg_n`` falls just before a pixel shadow loads a crossing clip-limit write. The
       source clears at once, but the pixel side sees the synchronised reset two or three
       edges later, so the shadow keeps zero or a mix of bits.
     - medium
     - The pixel side captures the transfer in a staging register, and copies it to the
       shadow only after the synchronised ``rst_reg_n`` has stayed inactive for 4 ``clk_pix``
       cycles. Otherwise it is discarded.
     - ``reset_reg`` (the reset swept across a transfer)
   * - R2-6
     - Software writes width 1280 and tile width 160 for a later change, and a pixel reset
       comes before the heights and the commit. The reload applies 160x270 tiles to a
       1,920-pixel stream, and column 7 then covers 216,000 pixels.
     - medium
     - A commit copies the group into a committed set in ``clk_reg``. Transfers and reloads
       read only that set, and a later commit is held until the set has been sent.
     - ``reset_pix`` (working registers written without a commit before the reset),
       ``registers`` (a second commit while one is pending)
   * - FP-1
     - At the plan's 1,750 x 700 um the placed partition, with about 20,600 cells against the
       estimated 15,000, reached 62% utilisation after the tree and repair, against the 53%
       the outline was sized for, which leaves too little room for routing and later repair.
     - high
     - The outline is set from the placed run with scan, tree and repair in. The run's
       724,328 um2 of cells and macros need a core of 1.37 mm2 at 53%, so the partition
       becomes 1,900 x 760 um (core 1,880 x 740 um, 52.1%). The macro strips, pin sides and
       logic band keep their arrangement.
     - partition floorplan run
   * - FP-2
     - The larger partitions no longer fit the 1.9 x 3.8 mm die, and the top's own logic of
       about 31,000 cells against 15,000 no longer fits the 860 um band.
     - high
     - The die grows around the new partitions, with the 40 um strips and channels of at
       most 30 um kept. The plan's 100 um corridor overflowed at global route and is now
       150 um, so the die is 2,100 um wide, and the band is sized from the
       top's placed run (1,300 um in the top floorplan run). The clock route to partition 0
       grows with the die and is checked against the top clock latency budget.
     - top floorplan run
   * - MU-1
     - The raw-curve SRAM enable of channels 0 and 1 is stuck on (``raw_busy[0]`` stuck at 1 in
       ``raw_enable``), so the SRAM also reads in every idle cycle.
     - low
     - None. A node unit takes the SRAM data register three cycles after its fetch, and the
       idle read that follows a fetch reaches that register one cycle later. In ``mbist`` mode
       the SRAM runs from its BIST port. The extra reads change SRAM power and nothing at a
       port.
     - None at a port
   * - MU-2
     - The partition's pending-geometry flag (``pending_complete`` in the curve link receiver)
       is not reset, so a pixel reset between a ``GEOM_DONE`` and the ``sof`` that would load
       it leaves the flag set.
     - low
     - None. After the release the partition takes no ``sof`` before the reload's
       ``GEOM_DONE``, because the reset clears the flag that the group has been received. The
       reload sends all six geometry items before ``GEOM_DONE``, and each of them clears the
       pending flag, so its value over reset is never used.
     - ``reset_pix`` and ``geometry`` (reload and commit order)
   * - MU-3
     - The node unit's clock-gate test term (``test_mode || cfg_ctrl[1]``) is stuck at 0, or
       ``test_mode`` inside it is.
     - low
     - None in the RTL. Behind that gate every register either holds while the unit is idle
       or is an operand or multiplier stage whose valid bit is low, so an open and a closed
       gate give the same outputs in every mode. The term matters only for shifting the
       unit's scan flops, which exist only in the netlist, since the RTL ties ``scan_out`` to 0.
     - ``tests/scan_shift`` on the routed netlist (every chain shifted with ``test_mode`` high)
   * - MU-4
     - The input valid of a histogram link receiver (``in_valid`` in ``ltm_hist_rx``) is not
       reset. A ``rst_pix_n`` pulse that falls between two clock edges while a tile row is on
       the link leaves it set, and the engine takes one count sent before the reset.
     - low
     - None. In ``func`` and ``mbist`` modes the reset synchroniser holds the top in reset for
       at least two ``clk_pix`` edges, and the input register takes the partition's
       ``hist_valid``, which its reset has cleared. Only in ``test_mode`` can a pulse fall
       between two ``clk_test`` edges, and a readout on the link then needs a frame counted at
       the 40 ns test clock, for which the bench's time budget leaves no room (its eleven runs
       take about 42 s).
     - Not covered
