ltm_channel routed to GDS
=========================

``make channel`` ran global route with timing and antenna repair, detailed route, fill (plain fill
cells only), the final report and the GDS, then ``make views-channel`` wrote the fast, typical and
slow views in one session each, from ``6_final`` with its SPEF. Four threads, 18 minutes in all,
13 of them in detailed routing.

::

   5_1_grt:   GRT-0096 Total 826642 177138 21.43% 0 / 0 / 0
              repair_timing: WNS -0.840 -> -0.465 (flow SDC), 245 buffers, 236 resized
              [INFO RSZ-0032] Inserted 24 hold buffers.
              [INFO GRT-0015] Inserted 17 diodes.
   5_2_route: [INFO DRT-0199] Number of violations = 0.
   6_final func: wns max -0.362, tns max -2.440; slow hold -0.028

All 11 failing setup endpoints are curve-link input registers, for example ``curve_addr[6]`` to
``u_curve_rx/link_addr[6]`` through a 1.197 ns delay cell from the hold repair at global route.
That repair timed the 5.0/0.0 ns input budget against the reference register that the tree step
had written into ``4_cts.sdc``. Read afresh with the routed SPEF, the same path has +0.58 ns of hold
at the fast corner, so the delay cell is not needed. The two hold misses are the odd bank's
``A_DIN[17]`` and ``A_DIN[24]`` (0.03 and 0.02 ns at slow), because that bank got the smallest
clock advance.

======= ====== ========= ========= ============= ======== ==== ======== ======
stage   util   WNS (ns)  TNS (ns)  hold (ns)     overflow DRC  antenna  cells
======= ====== ========= ========= ============= ======== ==== ======== ======
4_cts   52.3%  +0.064    0         +0.050        -        -    -        28,560
5_1_grt -      -0.465    -         +0.050        0        -    0        -
6_final 52.5%  -0.362    -2.440    -0.028 (slow) 0        0    0        -
======= ====== ========= ========= ============= ======== ==== ======== ======

Views: clk_pix insertion (max_clock_tree_path) 0.949 ns fast, 1.324 ns typical, 2.011 ns slow;
LEF outline 1,900 x 760 um.

Next: remove the 11 link-input delay cells by an ECO on ``6_final`` with the constraints read
afresh, and raise the SRAM advance to about 0.8 ns. Not done in this session.
