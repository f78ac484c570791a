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

Open: the top misses the placement goal of -0.36 ns. Next are stronger buffers or timing repair
right after placement, a duplicated ``rewrite_channel`` and a reset release per band region in the
engine, then the top's clock tree, which must clock the band's registers about 2.0 ns (the slow
view's insertion delay) after the partitions' clock pins. These are not done yet. Neither
run is reproducible from a commit: run 1 used RTL that was changing, and run 2 the engine while
its long-path fixes were being made (their final form is commit 0183a99).
