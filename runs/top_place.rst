bignay_ltm placed on the partition's views
==========================================

The first top placement used the plan's die of 1,900 x 3,800 um with partitions of 1,750 x 700 um
and an 860 um engine band. After detailed placement the slow-corner setup slack was -6.05 ns
(TNS -2,195 ns), and the band was placed at 85% of its free area. The worst path ran from
``u_engine/u_raw_curve/s2_channel`` through fanout buffers (about 1,390 loads) and the
global-histogram head mux into a 21-bit adder. The engine's RTL was changed so that each ring adds
into its own head, with the restart select after the adder (ideal slow-corner slack of the engine
0.12 to 0.92 ns).

The second run resized the top to the 1,900 x 760 um partition and to the engine's measured area:
die 2,050 x 4,480 um; from the south a 40 um strip, ``u_channel3`` and ``u_channel2`` (MX) with a
29.6 um channel, a band of 1,301 um, ``u_channel1`` and ``u_channel0`` (R0) with a 29.2 um
channel, and a 40 um strip; a west corridor of 100 um. The top's own logic is 807,000 um2 at
synthesis (47,700 cells), over twice the 375,000 um2 the plan's band was sized for, so the band is
sized at 53% after scan, tree and repair (factor 1.25) across the core width.

::

   3_3_place_gp:      [INFO GPL-1002] Placed Cell Area 1246790.6467
                      [INFO GPL-1003] Available Free Area 2558984.4000
   3_4_place_resized: [INFO RSZ-0038] Inserted 7108 buffers in 905 nets.
   check-top:         Placed design passes: 9 macros (flow, func, scan_shift, mbist SDCs)
   check_floorplan:   FLOORPLAN CHECK PASS (chains 16 to 19: 2475, 2476, 2475, 2476 flops)

===== ============== ====== ========================= ========= ========= ========== ======
run   die (um)       band   utilisation outside parts WNS (ns)  TNS (ns)  recovery   cells
===== ============== ====== ========================= ========= ========= ========== ======
1     1,900 x 3,800  860    85% (after resizing)      -6.05     -2,195    -1.95      58,096
2     2,050 x 4,480  1,301  46.0%                     -5.048    -2,991.9  -3.197     58,506
===== ============== ====== ========================= ========= ========= ========== ======

Both rows are after detailed placement with ideal clocks, before any timing repair (the flow
repairs timing first after the tree). The worst paths in run 2 are fanout trees of
``sg13g2_buf_1`` that the design repair built for the fanout limit of 8, for example
``u_engine/u_frame_job/rewrite_channel[1]`` to ``u_curve_tx/curve_data[2]`` (-5.05 ns), and the
release of ``rst_pix_n`` from ``u_reset_pix`` through eight buffer stages to the engine's
registers (9.8 ns, -3.20 ns recovery).

Neither run is reproducible from a commit: run 1 used RTL that was changing, and run 2 the engine
while its long-path fixes were being made (their final form is commit 0183a99).

Timing repair after placement
-----------------------------

Runs 3 to 5 use the RTL of commit 0183a99 and the partition's routed views. We added a setup repair
after detailed placement (``flow/bignay_ltm/place_repair.tcl``), since the stock flow repairs timing
first after the tree and the fanout trees of ``sg13g2_buf_1`` hid the placed timing. In run 3 the
repair reached -0.379 ns in ``func``, but it worked against the flow SDC, where the pair
``clk_reg`` and ``clk_test`` was bounded to one pixel period. That pair meets only through the
register clock mux, so it is now bounded to the register period (20 ns), and the repair in run 3
stalled on it::

   3_5 (run 3): repair_timing ... Unable to repair all setup violations (RSZ-0062), WNS -4.198 at
                reg_rdata[21] on the SDC copy that synthesis wrote

Run 4 added the TAP's falling-edge ``tdo`` flop to the flops kept out of scan, since at a chain's
head it needs the tester's data within half a period (``scan_in[16]`` to ``u_tap/tdo``, -2.29 ns
with the 20 ns budget). It then went on through the tree and into global routing, where two
problems showed::

   4_1_cts: [INFO RSZ-0046] Found 1781 endpoints with hold violations.
            [INFO RSZ-0032] Inserted 2392 hold buffers.
   5_1_grt: [INFO GRT-0101] Running extra iterations to remove overflow.
            (still overflowing after 55 extra iterations; 12,457 congested gcells at iteration 25)

The hold list started with the mode pins: ``scan_en`` and ``test_mode`` had an ideal input delay,
so against a 5 ns tree they showed up to -5 ns of hold. They are static through a test, so the flow
SDC now has no hold relation from them. The overflow sat beside partitions 0 and 1 in the west
corridor, where placement had put 2,746 cells (status synchronisers among them) into the tracks
that carry partition 0's links and the north-edge pins down to the band. A soft blockage now keeps
global placement out of the corridor beside the partitions (282 cells remain there, from repair).

Run 5 reads the flow SDC afresh before the repair after placement. It meets the placement goal.

===== =============================================== ========= ========= =========================
run   change                                          WNS (ns)  TNS (ns)  top cells' area / free
===== =============================================== ========= ========= =========================
2     none (before repair)                            -5.048    -2,991.9  1.25 / 2.56 mm2
3     repair after placement                          -0.379    -2.726    1.25 / 2.56 mm2
4     tdo flop out of scan                            -0.758    -1.445    1.25 / 2.56 mm2
5     SDC read afresh, corridor blockage              -0.017    -0.026    1.16 / 2.29 mm2
===== =============================================== ========= ========= =========================

Figures are ``func`` at the slow corner after detailed placement (``make report-top``), ideal
clocks; run 5's ``func`` report also showed ``scan_out`` paths at -18 ns, which came from giving
the scan ports the tester's clk_test budget in ``func`` while the clk_pix to clk_test crossing
bound (7.212 ns) still applied to them. Those ports now have a crossing bound of one test period.
Runs 3 and 4 used the placement repair on the SDC copy that synthesis wrote (run 3 from run 2's
synthesis, before the register-period bound); run 5 is the flow of commit a6a83af.
