ltm_channel outline from a placed run
=====================================

Synthesis of the partition with the Q4.20 gain path gives 348,300 um2 of cells (25,611 cells),
against the 278,900 um2 that the 1,750 x 700 um outline of the plan was sized for. An earlier run
at that outline, with RTL that was still changing, reached 62% after the tree and repair. Scan,
port buffering, the tree and repair bring the cells to 441,700 um2 (1.27 times synthesis), and
53% of cells and SRAMs needs a core of 1.37 mm2.

The 1,900 x 760 um rows ran on the RTL of commit 71557a7 with the engine's long-path edits then
in progress (final form 0183a99), and on the flow files later committed as 4e10021.

Fix: die 1,900 x 760 um, core 1,880 x 740 um (aspect 2.50). The macro, pin and grid scripts are
relative to the die and needed no change. The derivation stands in ``flow/ltm_channel/config.mk``.

::

   3_3_place_gp: [INFO GPL-1002] Placed Cell Area 425699.0653
   4_1_cts:      [INFO RSZ-0032] Inserted 177 hold buffers.
   report_4_cts_func: Design area 724316 um^2 52% utilization.

==================== ============== ======= ========== ======== ========
stage                outline        util    WNS (ns)   TNS (ns) hold (ns)
==================== ============== ======= ========== ======== ========
placed and tree      1,750 x 700    62%     +0.054     0        met
3_3 global placement 1,900 x 760    49.0%   not read   not read not read
3_5 detailed place   1,900 x 760    49.4%   -0.352     -0.918   -0.489
4_cts tree, repair   1,900 x 760    52.3%   +0.064     0        +0.050
==================== ============== ======= ========== ======== ========

Setup is at the slow corner with the flow's SDC, hold at the fast corner; 3_5 uses ideal clocks.
The first row is not reproducible from a commit, because the RTL changed during that run.

Keep-outs. ``tests/check_floorplan.tcl`` failed with "128 cells lie within 2 um of an SRAM" even
with a 2 um hard blockage, because global placement left tie cells and buffers of the SRAM pins on
the blockage (it counts only density). A hard blockage now covers the same halo as the cut rows
(4 um east-west, 8 um north-south) around every macro, and the partition is legalised before the
scan chains are stitched. The check then passes on ``3_3_place_gp`` (49.0%, aspect 2.50, four
chains of 693 flops).

Not checked: the outline was not trimmed toward exactly 53%. After routing the partition sits at
52.5%.
