Supply taps on the die edge, signed off (edge_taps_2)
=====================================================

The ``make signoff`` of ``edge_taps_1`` at 3dcae10 (clone under ``/var/cache``, ``make -j2 -k
signoff NUM_CORES=10 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record``) was stopped after the top's first ECO
pass, at 4 h 33 min, when that session ended. In the next session the same command was invoked
again in the same clone at 08:27. Make found every target up to ``v10_eco1`` present and newer
than its inputs, and went on from sign-off's extraction of ``v10_eco1``. Nothing in the clone had
changed between the two invocations (``git status`` clean, same commit). This is therefore one
``make signoff`` at one commit in two invocations, not the single invocation that the release
needs; at this machine's pace a single one takes about nine hours.

Stages
------

.. list-table:: Stage ends (file dates); the first three rows are ``edge_taps_1``'s
   :header-rows: 1

   * - Stage
     - Ended
     - ``make_signoff_6``, from its start
   * - Partition sign-off (29 checks, ``lock`` included)
     - 2:02 from the first start
     - 1:07
   * - Top routed (``v10``)
     - 3:29 from the first start
     - 1:48
   * - Top ECO pass 1 (``v10_eco1``)
     - 4:29 from the first start
     - 2:18
   * - Sign-off's extraction of ``v10_eco1``, ECO pass 2 (``v10_eco2``)
     - 09:40 (1 h 13 min after the second start)
     - 2:53
   * - Sign-off's extraction of ``v10_eco2``, ECO pass 3 (``v10_eco3``)
     - 10:30
     - 3:15
   * - Top sign-off
     - 12:27 (1 h 56 min)
     - 4:17 (1 h 2 min)
   * - Own checks
     - 13:20 (53 min)
     - 4:42 (25 min)

The second and third passes gave ``make_signoff_6``'s figures to the picosecond and the same cell
counts, as the first did in ``edge_taps_1``: the taps change only the edge strips.

.. list-table:: Top ECO passes, worst over every mode and corner in each session (ns)
   :header-rows: 1

   * - Pass
     - Setup before / after
     - Hold before / after
     - Cells new or resized
     - Partition inputs buffered / sized up
   * - ``v10_eco1`` (``edge_taps_1``)
     - +0.290 / +0.134
     - -0.206 / +0.050
     - 402
     - 76 / 25
   * - ``v10_eco2``
     - +0.037 / +0.120
     - -0.123 / +0.053
     - 155
     - 10 / 0
   * - ``v10_eco3``
     - +0.107 / +0.107
     - +0.047 / +0.051
     - 8
     - 1 / 0

The second invocation printed::

   SIGNOFF PASS bignay_ltm: 30 passed; not applicable: frozen, rebuilt, faults, record
   VDD: the south edge feeds 0.0% of the current
   FAIL power_grid: 1 findings
   make signoff: failed: power_grid_top
   make: *** [Makefile:128: signoff] Error 1

so the run ended with exit 2: both sign-offs pass, and one own check, the top's power grid,
failed (below).

with the partition's verdict of the first (``SIGNOFF PASS ltm_channel: 29 passed``, in
``edge_taps_1``). ``lock`` was included, since the lock folder was linked beside the clone.
``--record`` left ``runs/signoff.csv`` unchanged: its figures are release 1.1's and equal.
Sign-off noted the bench's runs at 67 s in all at the top (73 s in the top's ``--release`` run)
and 49 s at the partition (its ``--release`` run), each beside other runs, against the 40 s
aimed for.

Release
-------

In the same clone, each with its own output folder:

- ``signoff run --release -j 4 signoff/ltm_channel.toml -D variant=b3_eco3 --out
  build/signoff/release_ltm_channel``, beside the top's second ECO pass: SIGNOFF PASS, 30 checks
  (``lock`` and ``record`` included), 66 minutes.
- ``signoff run --release -j 4 signoff/bignay_ltm.toml -D variant=v10_eco3 -D
  channel_views=build/ltm_channel/results/ihp-sg13g2/ltm_channel/b3_eco3 --out
  build/signoff/release_bignay_ltm``, beside the top's sign-off: SIGNOFF PASS, 31 checks (``lock``
  and ``record``, 20 of 20 figures, included), 98 minutes.
- ``make handoff NUM_CORES=4``, one target, beside both: exit 0 in 39 minutes. It wrote every file
  that the integration notes list at both levels, the activity included (power window valid
  92.31% over 49,920 cycles), and the floorplan check passed on the top's abstract::

     abstract: 464 pin shapes, 507 obstructions
     north point 525.00: VDD tap at 500.28, VSS tap at 525.48
     north point 1050.00: VDD tap at 1054.68, VSS tap at 1029.48
     north point 1575.00: VDD tap at 1558.68, VSS tap at 1583.88
     south point 700.00: VDD tap at 701.88, VSS tap at 676.68
     south point 1400.00: VDD tap at 1407.48, VSS tap at 1382.28
     FLOORPLAN CHECK PASS

Sign-off of the top
-------------------

.. list-table:: Top, ``v10_eco3`` (sign-off's figures, ``release_bignay_ltm``)
   :header-rows: 1

   * - Figure
     - Release 1.1 (``make_signoff_6``, 9c34760)
     - This run (3dcae10)
   * - Setup, worst mode and corner
     - +0.107 ns
     - +0.107 ns
   * - Hold, worst mode and corner
     - +0.051 ns
     - +0.051 ns
   * - Static drop at sign-off's activity (ir check, limit 1%)
     - 0.731% (VDD), 0.721% (VSS)
     - 0.875% (VDD, 10.5 mV at ``clkbuf_5_12_0_u_engine/u_raw_curve/u_global_hist/g_ring[0].ring_clock``,
       733.2, 2,044.5 um), 0.874% (VSS, 10.5 mV at ``clkbuf_leaf_295_clk_pix_top_regs``, 301.2,
       2,834.6 um)
   * - Power, workload window, typical
     - 432.0 mW
     - 432.0 mW
   * - Worst SRAM input slew, load
     - 0.531 ns (89%), 57.8 fF (90.4%)
     - 0.531 ns (89%), 57.8 fF (90.4%)
   * - Clock-pin slew at typical
     - 116 ps
     - 116 ps
   * - DRC, LVS, routing
     - clean
     - clean (590 KLayout rules, 213,860 instances compared, 0 router violations)
   * - Mutants caught, control
     - 90%, 90%
     - 90%, 90%

The drop rises by 0.14 points, as the specification estimated (Power grid and IR drop, Supply
taps: the stubs that take the inner rail's taps to the edge add about 0.13 points, to about
0.87%).

The three worst paths of the top at each check (``tests/worst_paths.py
build/signoff/release_bignay_ltm``)::

   setup:
     +0.107 ns  func slow_1p08V_125C  u_channel3 -> scan_out[15]  (path delay)
     +0.172 ns  func slow_1p08V_125C  u_channel3 -> scan_out[14]  (path delay)
     +0.409 ns  func slow_1p08V_125C  u_engine/u_frame_job/g_unit[0].u_node_unit/m2_index[0]$_DFF_PN0_ -> u_engine/u_frame_job/g_unit[0].u_node_unit/op_b[17]$_DFFE_PN0P_  (clk_pix)
   hold:
     +0.051 ns  scan_capture fast_1p32V_m40C  u_bist_seq/cmd_rdata[0]$_DFFE_PN0P_ -> u_tap/mem_rdata[0]$_DFFE_PN0P_  (clk_test)
     +0.051 ns  scan_capture fast_1p32V_m40C  u_bist_seq/status_data[12]$_DFFE_PN0P_ -> u_tap/status_copy[12]$_DFFE_PN0P_  (clk_test)
     +0.052 ns  scan_capture fast_1p32V_m40C  u_bist_seq/cmd_rdata[1]$_DFFE_PN0P_ -> u_tap/mem_rdata[1]$_DFFE_PN0P_  (clk_test)

The first two run from the partition's ``scan_out`` pins, launched on ``clk_pix`` in ``func``, to
the top's ``scan_out`` ports on ``clk_test``: a crossing, timed against its 7.212 ns
``set_max_delay`` less the port's 2.0 ns output delay. The partition's three worst paths at
each check are in ``edge_taps_1`` (same partition database and figures).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/four_state``
     - PASS
   * - ``tests/scan_shift``
     - PASS: partition 4 chains of 693 flops; top 20 chains, longest 2,476
   * - ``tests/flat_timing``
     - PASS: setup +0.047 ns (func and mbist, slow), hold +0.049 ns (scan modes, fast), +0.063 ns
       (func, fast)
   * - ``tests/partition_hold``
     - PASS: worst optimism 0.353 / 0.210 / 0.136 ns (slow / typical / fast) against margins of
       0.40 / 0.25 / 0.17 ns
   * - ``tests/power_grid``, partition
     - PASS: 0.13% on each rail at 1.25 x, worst Metal1 rail 30.8%
   * - ``tests/power_grid``, top
     - **FAIL**: "VDD: the south edge feeds 0.0% of the current" (VSS: north 20.2%); drop 1.09% on
       each rail at 1.25 x, worst Metal1 rail 36.8% (VSS)
   * - Floorplan check on the routed databases
     - PASS at both levels (52.6% and 81.9%, chains traced, taps as listed above)

The top's power-grid failure is the check's own error, not the grid's. The check measured each
source's current on the rows of sign-off's solution that cross a square centred on the source
point. Sign-off, however, makes each point a 16 um square that it keeps inside the die
(``build/signoff/bignay_ltm/ir/VDD.tcl``: ``693880 0 709880 16000`` for the point 701.88, 1). With
the points on the die edge since 3dcae10, half of the check's square lay outside the die and
missed most of the nodes that sign-off feeds; at the south VDD taps it missed all of them. Summed
over the rows that cross sign-off's own squares, the same solution gives every tap its share and
each rail its 360 mA::

   VDD taps: north 85.74, 69.97, 80.54 mA; south 61.85, 61.87 mA (north 65.6%)
   VSS taps: north 47.03, 46.15, 48.21 mA; south 106.84, 111.74 mA (north 39.3%)

``tests/power_grid/power_grid.py`` now reads those squares from sign-off's ir script and fails if
a source point lies in none or in several of them. Run again by hand on this run's sign-off
output (``python3 tests/power_grid/power_grid.py bignay_ltm v10_eco3``, 2 minutes) it passes with
the shares above; on a copy of the output whose south VDD square was moved to y = 30 to 46 um it
fails (``source TopMetal2 (701.88, 1.0) of VDD lies in 0 of sign-off's source boxes, not one``).
The corrected check has not yet run inside a ``make signoff``.

Before and after
----------------

.. list-table:: Against release 1.1 (``make_signoff_6`` and ``peak_power_3``, 9c34760); drop and currents at
   1.25 x the peak workload's power are estimates from ``make peak-power`` (``peak_power_4``)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This build (3dcae10)
   * - Top setup / hold, sign-off
     - +0.107 / +0.051 ns
     - +0.107 / +0.051 ns
   * - Top drop at sign-off's activity, VDD / VSS
     - 0.731% / 0.721%
     - 0.875% / 0.874%
   * - Summed drop at 1.25 x peak, VDD / VSS
     - 1.046% / 1.036%
     - 1.240% / 1.290%
   * - Worst strap, VDD
     - Metal1 30.8% (``u_channel2``)
     - Metal1 30.8% (``u_channel2``)
   * - Worst strap, VSS
     - Metal1 35.9% (top, 222.3, 2,835.0)
     - Metal1 36.4% (top, 222.3, 2,835.0)
   * - Worst TopMetal2, VDD / VSS
     - 19.0% / 16.2%
     - 29.2% / 32.7%, both at a south tap
   * - Worst via (TopVia2), VDD / VSS
     - 23.6% / 17.8%
     - 23.7% / 17.5%
   * - VDD taps, north at 525, 1,050, 1,575 (mA)
     - 92.36, 56.06, 100.51 (taps at 525.0, 1,050.0, 1,575.0)
     - 108.32, 88.35, 101.71 (taps at 500.3, 1,054.7, 1,558.7)
   * - VDD taps, south at 700, 1,400 (mA)
     - 89.08, 89.00 (taps at 701.9, 1,407.5, 56 um inside)
     - 74.69, 74.71 (taps at 701.9, 1,407.5, on the edge)
   * - VSS taps, north (mA)
     - 69.03, 66.02, 69.77 (taps at 525.5, 1,029.5, 1,583.9, 62 um inside)
     - 60.68, 59.61, 62.05 (taps at 525.5, 1,029.5, 1,583.9, on the edge)
   * - VSS taps, south (mA)
     - 121.29, 127.92 (taps at 700.0, 1,400.0)
     - 130.28, 135.13 (taps at 676.7, 1,382.3)
   * - Taps a chip wire on TopMetal2 can reach
     - 5 of 10
     - 10 of 10
