make signoff on the TAP-only rst_test_n, eighth run
===================================================

A fresh clone under ``/var/cache`` at bb5181b, whose RTL change is in the top alone: the BIST
sequencer and the top's March engine take ``rst_pix_n`` alone, so that ``rst_test_n`` resets the
TAP alone and can no longer part the sequencer's view of a BIST run from the partitions' engines.
The same commit holds the resets at 1 in the top's scan-mode constraints, which no flow stage
reads.

The partition's files (RTL, constraints, flow and ECO scripts) are byte for byte those of
``make_signoff_7`` at 1301e0c, so its build folder was copied from that run, with its routed
``b3_eco3`` and views, and given new dates. make then rebuilt only the top, from synthesis::

   make -j4 -k signoff NUM_CORES=10 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record

started at 01:36. The run was invoked three times:

- The partition's first sign-off failed bench, coverage, mutants and gatesim, because the
  bench's ``reset_test`` still checked that ``rst_test_n`` cleared BIST done. With the bench at
  5087a13 (``reset_test`` on the new rule, the new ``repairs`` cases ``bist_cut`` and
  ``bist_reset_test``) and the clone moved to it, ``make signoff-channel SIGNOFF_JOBS=5
  SIGNOFF_FLAGS=--record`` signed the partition off again beside the top's ECO passes. The
  commits between change only the bench, the documents and ``flow/common/size_by_unit.py``,
  which no flow stage reads.
- At 05:35, as the top's sign-off began, the make was stopped and started again with
  ``SIGNOFF_JOBS=12``, since the partition's work was done and the machine had the cores. That
  sign-off failed ``crossings`` only (23 of 24): the top's configuration still listed the
  resets as a crossing in ``scan_capture``, where the constraints now hold them at 1::

     fail other/rst_pix_n: rst_pix_n, rst_reg_n, rst_test_n: matches no crossing that an earlier
     entry has not taken

  The entry went (7eff584), the clone moved to it, and at 05:44 the make ran again with
  ``SIGNOFF_JOBS=13`` from the top's sign-off on.

Flat timing in the scan modes
-----------------------------

``make_signoff_7`` failed ``tests/flat_timing`` in ``scan_shift`` and ``scan_capture`` at the slow
corner::

   Startpoint: rst_pix_n (input port clocked by clk_test)
   Endpoint: u_channel3/u_histogram/hist_data[1]$_DFFE_PN0P_
     3.854 ^ place_pin_buf_13335409/X (sg13g2_buf_4)
     4.083 ^ u_channel3/input306/X (sg13g2_buf_1)
     4.639 ^ u_channel3/u_reset_sync/_7_/Y (sg13g2_nand2_2)
     7.542 ^ u_channel3/u_histogram/place5405/X (sg13g2_buf_1)
     6.888   data required time (7.212 max_delay, 0.324 recovery)
    -0.654   slack (VIOLATED)

In test mode the reset synchronisers are bypassed, so ``rst_pix_n`` runs straight to every
flop's reset pin. The top's constraints bounded the port to the partition's pin by 7.212 ns
(3.85 ns used to ``u_channel3``, the farthest), and the partition's own constraints bounded the
pin to its flops by the same 7.212 ns (3.46 ns used, through a reset tree of ``sg13g2_buf_1``
that nothing urged to be faster). Each level met its bound, and only flat timing adds the two parts.
The top's sign-off on the views read +1.093 ns on these paths. Why the view's arc at the pin
hides the partition's part was not traced; the partition's clock latency inside the arc, which
``-ignore_clock_latency`` does not remove there, is the likely reason.

The tester holds the resets high through shift and capture (integration notes, Resets), so the
top's scan-mode constraints now hold them at 1 by case analysis, and in ``func`` and ``mbist``
the resets reach only their synchronisers. Run on ``make_signoff_7``'s databases with the new
constraints, flat timing passed before this run began: +7.939 ns in both scan modes at the slow
corner.

Stages
------

.. list-table:: Times from the results' file dates
   :header-rows: 1

   * - Stage
     - Ended
   * - Top synthesis (``v10``)
     - 01:36
   * - Top global route: 0 overflows, setup -0.70 ns, hold -0.13 ns (flow constraints)
     - 02:17
   * - Top routed (``v10``)
     - 03:29
   * - Partition sign-off at 5087a13, beside the top's ECO passes
     - 04:22
   * - Top ECO passes 1, 2 and 3 (``v10_eco3``)
     - 04:22, 05:00, 05:34
   * - Top sign-off at 7eff584
     - 07:03
   * - Own checks
     - 06:55 (flat timing and hold margin by hand), 07:08 (power grid)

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
     - -0.139 / -0.422
     - -0.170 / +0.050
     - 372 (78)
     - 82 / 32
   * - ``v10_eco2``
     - sign-off's extraction of ``v10_eco1``
     - +0.275 / +0.275
     - +0.004 / +0.062
     - 93
     - 7 / 0
   * - ``v10_eco3``
     - sign-off's extraction of ``v10_eco2``
     - +0.275 / +0.275
     - +0.048 / +0.062
     - 4
     - 2 / 0

As in ``make_signoff_7``, the first pass's session reads its worst setup after repair on
placement estimates (-0.422 ns), and the second pass, on sign-off's extraction of the routed
result, reads +0.275 ns.

Sign-off
--------

::

   SIGNOFF PASS ltm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bignay_ltm: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ltm_channel`` (``b3_eco3``, 5087a13)
     - ``bignay_ltm`` (``v10_eco3``, 7eff584)
   * - Setup, hold, worst mode and corner
     - +0.139 ns, +0.057 ns
     - +0.275 ns, +0.053 ns
   * - Static IR drop at sign-off's activity
     - 0.121%
     - 0.89% (VDD), 0.902% (VSS)
   * - Worst SRAM input slew, load (slow)
     - 0.516 of 0.595 ns, 55.2 of 64 fF
     - 0.517 of 0.595 ns (``A_BIST_DIN[56]`` of ``g_sram[1].u_raw``), 58.5 of 64 fF (91.5%,
       ``A_DOUT[8]`` of ``g_sram[0].u_raw``)
   * - Clock-pin slew at typical
     - 107 ps
     - 133 ps (at most 150)
   * - Cells synthesised, placed
     - 25,797, 29,056 (52.6%)
     - 48,124, 72,126 (81.9%)
   * - Power (sign-off's activity, typical)
     - 73.4 mW
     - 433.9 mW
   * - Mutants caught, control
     - 93%, 80%
     - 90%, 90%
   * - DRC, LVS, antennas, gate-level runs
     - clean, 24 of 24
     - clean (0 router violations), 24 of 24
   * - Bench (sign-off's note)
     - 70 s
     - 67 s

The top's three worst paths at each check (``tests/worst_paths.py build/signoff/bignay_ltm``)::

   setup:
     +0.275 ns  func slow_1p08V_125C  u_channel3 -> scan_out[15]  (path delay)
     +0.325 ns  func slow_1p08V_125C  u_engine/u_raw_curve/s1_count[13]$_DFF_PN0_ -> u_engine/u_raw_curve/s2_excess[14]$_DFF_PN0_  (clk_pix)
     +0.370 ns  func slow_1p08V_125C  u_engine/u_frame_job/g_unit[0].u_node_unit/index[0]$_DFFE_PN0P_ -> u_engine/u_frame_job/g_unit[0].u_node_unit/op_a[4]$_DFFE_PN0P_  (clk_pix)
   hold:
     +0.053 ns  func fast_1p32V_m40C  reg_we -> u_regfile/we_q$_DFF_PN0_  (clk_reg)
     +0.061 ns  func fast_1p32V_m40C  pix_in2_b[7] -> u_channel2  (clk_pix)
     +0.062 ns  func fast_1p32V_m40C  pix_in2_b[9] -> u_channel2  (clk_pix)

The partition's paths are those of ``make_signoff_7``, since its layout and constraints are the
same and its sign-off reads the same slacks.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/four_state``
     - PASS (clk_pix 1,842, clk_reg 661, clk_test 324 samples)
   * - ``tests/scan_shift``
     - PASS: partition 4 chains of 694 to 695 flops; top 20 chains, longest 2,481
   * - ``tests/flat_timing``
     - PASS: setup +0.139 ns (``func`` and ``mbist``, slow), +8.013 ns in the scan modes; hold
       +0.158 ns (slow) and +0.050 ns (fast, scan modes); no unannotated net, no unconstrained
       endpoint
   * - ``tests/partition_hold``
     - PASS: worst optimism 0.347 ns (slow, ``u_channel0/bist_addr[5]``, scan shift), 0.212 ns
       (typical) and 0.145 ns (fast, ``u_channel1/curve_data[18]``, scan capture) against 0.40,
       0.25 and 0.17 ns
   * - ``tests/power_grid``, partition
     - PASS: 0.15% (VDD) and 0.14% (VSS) at 1.25 x
   * - ``tests/power_grid``, top
     - PASS: 1.11% (VDD) and 1.13% (VSS) at 1.25 x, worst Metal1 rail 32.2% (VDD); south taps
       34.4% of VDD and 60.7% of VSS
   * - Floorplan check on the routed databases
     - PASS at both levels (52.6% and 81.9% utilisation, chains traced)

Flat timing and the hold margin were run by hand at 06:34, each with its own output folder
(``tests/flat_timing/run.sh --out``, ``tests/partition_hold/run.sh --out``), on the sign-off
folders that the top's sign-off had written by then; make ran them again after the top's
sign-off; that second run is noted below. ``make ci`` through ``.ci/run`` with an empty HOME
passed in a fresh clone at 5087a13 (exit 0, 1,495 s, at lower priority beside the top's ECO
passes). ``--release``, ``make peak-power`` and ``make handoff`` were not run on this build.

make's own run of both after the top's sign-off passed with the same figures, and the third
invocation ended at 07:22 with exit 0::

   make signoff: both levels and the own checks pass
