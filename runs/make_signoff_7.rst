make signoff from a clean checkout, seventh run (release 1.2)
=============================================================

A fresh clone under ``/var/cache``, with an empty build folder and ``make -j4 -k signoff
NUM_CORES=10 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record``, invoked once at 17:47 and ended at 23:23
(5 h 36 min) with exit 2::

   SIGNOFF PASS ltm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bignay_ltm: 30 passed; not applicable: frozen, rebuilt, faults, record
   FAIL flat_timing: see build/flat_timing
   make signoff: failed: flat_timing

The clone was made at ede12fa and moved to 1301e0c at 17:52 and 17:58, while the partition's
flow was in its clock tree and routing stages. The two commits between them change only the
partition's ECO script (336a6a1, useful skew below) and ``signoff/pending`` (1301e0c), which no
earlier stage reads, so every result of the run is that of 1301e0c. This is the first clean run
of the repaired RTL (ed1fced, 2c4f43e, ac0844c, 02b5dfe) with the partition flow of fddc881 and the
hand-off SDC of 545dedd. The machine was fast (partition synthesis 17.5 s).

Useful skew in the partition ECO
--------------------------------

In ``repairs_1`` the partition failed setup on one endpoint, ``u_pipe/u_interp/x_low9[84]`` to
``top10[23]``, by 0.076 ns, with the capture clock of the interpolator's stage 3 0.237 ns ahead of
stage 2's launch clock. Sizing in the ECO session could not mend it: the session read +0.065 ns
there, under its 0.2 ns margin. The paths that leave ``top10[23]`` had 3.94 ns and its hold 1.00
ns at sign-off's slow corner. Since 336a6a1, an endpoint still under 0.25 ns after sizing gets
one to three ``sg13g2_buf_1`` on its register's clock pin where the register's outgoing paths keep
0.6 ns and its hold 0.25 ns. Run as a fourth ECO pass by hand on ``repairs_1``'s ``b3_eco3`` (three
clock-pin buffers, one hold buffer), ``signoff run --only timing`` read setup +0.114 ns and hold
+0.057 ns.

Stages
------

.. list-table:: Times from the results' file dates
   :header-rows: 1

   * - Stage
     - Ended
   * - Partition routed (``b3``)
     - 18:05
   * - Partition ECO passes 1 to 3 (``b3_eco3``), views one corner a session
     - 18:13, 18:18, 18:23
   * - Top global route (``v10``): 0 overflows, setup -0.73 ns, hold -0.18 ns (flow constraints)
     - 18:57
   * - Partition sign-off, beside the top's flow
     - 19:14
   * - Top routed (``v10``)
     - 19:54
   * - Top ECO passes 1, 2 and 3 (``v10_eco3``)
     - 20:31, 21:05, 21:32
   * - Top sign-off
     - 23:00
   * - Own checks
     - 23:23

Beside it, in the same clone: ``make release-channel RELEASE_JOBS=4`` from 19:15 to 20:07, and
``make ci`` in a second fresh clone at 1301e0c from 18:04 to 18:25 (exit 0, 1,289 s, at lower
priority).

.. list-table:: Partition ECO passes, in each session (ns)
   :header-rows: 1

   * - Pass
     - Setup before / after
     - Hold before / after
     - Cells new or resized
   * - ``b3_eco1``
     - +0.063 / +0.274
     - +0.032 / +0.036
     - 109: 4 clock-pin buffers (3 on ``top10[23]``, 1 on ``top10[22]``), 53 hold buffers, 47
       SRAM-pin buffers, 4 port buffers, 1 clock buffer copy
   * - ``b3_eco2``
     - +0.274 / +0.276
     - +0.034 / +0.043
     - 5: 4 SRAM-pin buffers, 1 hold buffer
   * - ``b3_eco3``
     - +0.276 / +0.276
     - +0.043 / +0.060
     - 3 hold buffers

.. list-table:: Top ECO passes, worst over every mode and corner in each session (ns)
   :header-rows: 1

   * - Pass
     - Parasitics
     - Setup before / after
     - Hold before / after
     - Cells new or resized (hold buffers)
     - Partition inputs buffered / buffers sized up
   * - ``v10_eco1``
     - flow's nominal extraction
     - -0.037 / -0.720
     - -0.276 / +0.051
     - 405 (136)
     - 91 / 38
   * - ``v10_eco2``
     - sign-off's extraction of ``v10_eco1``
     - +0.041 / +0.127
     - +0.006 / +0.055
     - 104 (26)
     - 15 / 0
   * - ``v10_eco3``
     - sign-off's extraction of ``v10_eco2``
     - +0.139 / +0.139
     - +0.055 / +0.055
     - 7 (0)
     - 1 / 0

The first pass's session reads -0.720 ns after its repair at the top's ``scan_out[15]`` output,
with a slew of 1.91 ns at the port, where it read -0.04 ns before; its changed nets are timed on
placement estimates. The second pass, on sign-off's extraction of the routed result, reads the
worst setup at +0.041 ns before its own repair. Which change of the first pass made the estimate
so slow was not traced. The top's global route and first pass read worse than in
``make_signoff_6`` (setup -0.41 ns at global route there), and the second pass's start is close
to ``make_signoff_6``'s (+0.037 / -0.123 ns).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ltm_channel`` (``b3_eco3``)
     - ``bignay_ltm`` (``v10_eco3``)
   * - Verdict
     - SIGNOFF PASS, 29 checks; 30 with ``--release``
     - SIGNOFF PASS, 30 checks
   * - Setup, worst mode and corner
     - +0.139 ns (func and mbist, slow)
     - +0.139 ns (func and mbist, slow, ``u_channel3/scan_out[3]`` to ``scan_out[15]``)
   * - Hold, worst mode and corner
     - +0.057 ns (func, fast)
     - +0.059 ns (scan capture, fast, ``u_bist_seq/cmd_rdata[24]`` to ``u_tap/mem_rdata[24]``)
   * - Static IR drop at sign-off's activity
     - 0.121%
     - 0.866% (VDD, 10.4 mV at ``clkload1006``), 0.885% (VSS, 10.6 mV at ``clkload347``)
   * - Worst SRAM input slew, load (slow)
     - 0.516 of 0.595 ns (87%), 55.2 of 64 fF (86%)
     - 0.523 of 0.595 ns (88%, ``u_engine/g_sram[0].u_raw/u_sram/A_DIN[5]``), 58.0 of 64 fF (90.6%, ``u_engine/g_sram[0].u_raw/u_sram/A_DOUT[26]``)
   * - Clock-pin slew at typical
     - 107 ps
     - 111 ps (at most 150)
   * - Cells synthesised, placed
     - 25,797, 29,056 (52.6%)
     - 48,117, 72,010 (81.9%)
   * - Power (sign-off's activity, typical)
     - 73.4 mW
     - 433.2 mW
   * - Mutants caught, control
     - 93%, 80% (survivor ``u_histogram.sweep_done`` never reset)
     - 90% (27 of 30), 90%
   * - DRC, LVS, antennas, gate-level runs
     - clean, 24 of 24
     - clean (862 KLayout rules, 0 router violations), 24 of 24
   * - Bench (sign-off's note)
     - 56 s in all
     - 63 s in all

The partition's three worst paths at each check (``tests/worst_paths.py build/signoff/ltm_channel``)::

   setup:
     +0.139 ns  func slow_1p08V_125C  u_pipe/u_interp/x_low9[84]$_DFF_PN0_ -> u_pipe/u_interp/top10[21]$_DFF_PN0_  (clk_pix)
     +0.171 ns  func slow_1p08V_125C  u_pipe/u_interp/x_low9[84]$_DFF_PN0_ -> u_pipe/u_interp/top10[22]$_DFF_PN0_  (clk_pix)
     +0.213 ns  func slow_1p08V_125C  u_pipe/u_interp/weight_y10[0]$_DFF_PN0_ -> u_pipe/u_interp/y_low_bottom11[26]$_DFF_PN0_  (clk_pix)
   hold:
     +0.057 ns  func fast_1p32V_m40C  u_pipe/pixel1[19]$_DFF_PN0_ -> u_pipe/pixel2[19]$_DFF_PN0_  (clk_pix)
     +0.061 ns  scan_shift fast_1p32V_m40C  u_histogram/frame_last6$_DFF_PN0_ -> u_pipe/green_term2[7]$_DFF_PN0_  (clk_test)
     +0.061 ns  scan_capture fast_1p32V_m40C  u_pipe/u_interp/step_low7[24]$_DFF_PN0_ -> u_pipe/u_interp/pixel11[20]$_DFF_PN0_  (clk_test)

The top's three worst paths at each check (``tests/worst_paths.py build/signoff/bignay_ltm``)::

   setup:
     +0.139 ns  func slow_1p08V_125C  u_channel3 -> scan_out[15]  (path delay)
     +0.223 ns  func slow_1p08V_125C  u_engine/u_frame_job/p1_index[3]$_DFF_PN0_ -> u_engine/u_frame_job/g_unit[0].u_node_unit/op_a[2]$_DFFE_PN0P_  (clk_pix)
     +0.245 ns  func slow_1p08V_125C  u_engine/u_frame_job/g_unit[0].u_node_unit/filtering$_DFF_PN0_ -> u_engine/u_frame_job/g_unit[0].u_node_unit/op_a[3]$_DFFE_PN0P_  (clk_pix)
   hold:
     +0.059 ns  scan_capture fast_1p32V_m40C  u_bist_seq/cmd_rdata[24]$_DFFE_PN0P_ -> u_tap/mem_rdata[24]$_DFFE_PN0P_  (clk_test)
     +0.065 ns  scan_shift fast_1p32V_m40C  pix_in2_r[7] -> u_channel2  (clk_test)
     +0.065 ns  scan_shift fast_1p32V_m40C  pix_in2_b[5] -> u_channel2  (clk_test)

The worst setup path runs from the partition's ``scan_out`` pin, launched on ``clk_pix`` in
``func``, to the top's ``scan_out`` port on ``clk_test``: a crossing, timed against its 7.212 ns
``set_max_delay`` less the port's output delay, as in ``make_signoff_6`` (+0.107 ns there).

Hand-off and release
--------------------

In the same clone, each with its own output folder:

- ``make release-channel RELEASE_JOBS=4`` (``signoff run --release`` on ``b3_eco3``), beside the
  top's flow, 19:15 to 20:07: SIGNOFF PASS, 30 checks (``record`` 20 of 20 included).
- ``make release-top RELEASE_JOBS=4``, beside the top's sign-off: the first, started at 21:36, passed 30 checks and failed ``record``
  (``exceptions`` 15 recorded as 12, ``excepted_endpoints`` 18,462 recorded as 17,754), because it
  compared with ``runs/signoff.csv`` before ``make signoff``'s ``--record`` had renewed it at
  23:00; a second, started at 23:08, was stopped at 23:37 at the session's end with every check it
  had reached passing (drc, ir and 24 others).
- ``make handoff NUM_CORES=4``, first at 21:36 beside the top's sign-off: the partition's and the
  top's files and the floorplan check on the top's LEF (PASS) were written, then
  ``handoff-activity`` stopped with ``Cannot find include file: 'bench_window.svh'``, since
  ``tests/power_grid/peak_activity.sh`` built the bench without the bench's include folder.
  With that mended (a1575b0, the only change, in a script that ``make signoff`` does not run) and
  the clone moved to it, ``make handoff NUM_CORES=4`` ran again as one target from 21:48 to 22:21,
  exit 0: GDS, LEF, Liberty at each corner, netlist and SPEF at each corner of both levels, an SDC
  for each of the four modes and three corners at both levels, the top's floorplan check on its
  LEF (PASS), and the workload's activity (1.000 pixel a clock, latency 16, frame-end pass 19,283
  cycles on the routed netlists). The top's hand-off SDCs give the partition clock pins a hold
  uncertainty of 0.45, 0.30 and 0.22 ns at slow, typical and fast, the corner's margin over the
  0.05 ns of the clock.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/four_state``
     - PASS (clk_pix 1,842, clk_reg 661, clk_test 324 samples)
   * - ``tests/scan_shift``
     - PASS: partition 4 chains of 694 to 695 flops; top 20 chains, longest 2,482
   * - ``tests/flat_timing``
     - FAIL: setup -0.654 ns, TNS -135.081 ns in ``scan_shift`` and ``scan_capture`` at the slow
       corner; +0.139 ns in ``func`` and ``mbist``; hold +0.158 ns (slow) and +0.055 ns (fast)
       in every mode; no unannotated net, no unconstrained endpoint
   * - ``tests/partition_hold``
     - PASS: worst optimism 0.342 ns (slow, ``u_channel0/bist_wdata[11]``, scan capture), 0.206 ns
       (typical) and 0.133 ns (fast, ``u_channel3/curve_addr[4]``, func) against 0.40, 0.25 and
       0.17 ns; least view slack less the margin +0.406, +0.181 and +0.065 ns
   * - ``tests/power_grid``, partition
     - PASS: 0.15% (VDD) and 0.14% (VSS) at 1.25 x, worst Metal1 rail 25.6% of its DC limit
   * - ``tests/power_grid``, top
     - PASS: 1.08% (VDD) and 1.11% (VSS) at 1.25 x, worst Metal1 rail 48.1% (VDD); south taps
       34.4% of VDD and 60.7% of VSS
   * - Floorplan check on the routed databases
     - PASS at both levels (52.6% and 81.9% utilisation, chains traced)

The top's sign-off on the partition views reads +1.093 ns of setup in the scan modes at the slow
corner; flat timing of the same databases reads -0.654 ns there. The failing paths were not read
before the session ended, so the cause is open. ``make peak-power`` was started at 23:00 after
the top's sign-off and stopped at 23:37 in its gate-level workload run; this build has no peak
power record. ``lock`` passed at both levels, through a link to the lock folder beside the clone.
