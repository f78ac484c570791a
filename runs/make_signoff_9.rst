make signoff on the partition clock pins' setup uncertainty, ninth run (not finished)
=====================================================================================

A fresh clone under ``/var/cache`` at aec176d, whose change is in the top's constraints alone:
the partitions' ``clk_pix`` and ``clk_test`` pins get the clock's 0.22 ns setup uncertainty
beside their hold figure, in every mode and in the flow. Each level was rebuilt from an empty
build folder::

   make -j4 -k signoff NUM_CORES=10 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record

started at 19:59. The first session ended during the top's first ECO pass. In the next, the
clone moved to 7674c88, which adds run records alone, and the same command ran again at 02:16
from the first ECO pass on, reusing the partition's sign-off and the routed top ``v10``, whose
inputs had not changed. Both levels sign off; the figures are below.

Uncertainty at the partition inputs
-----------------------------------

On the top's placed database of this run (``3_3_place_gp`` of the rebuild at 8460b92, below;
placement estimates), ``func``, the worst setup check at a partition input,
``pix_in1_g[8]`` to ``u_channel1``, reads::

   constraints at ac776f1:   no clock uncertainty line, slack +3.540 ns
   constraints at aec176d:   -0.220 clock uncertainty, slack +3.320 ns

The worst hold check there carries 0.220 ns of uncertainty with both (the clock's 0.05 ns and
the flow's fast margin). The probe is ``runs/probe_partition_inputs.tcl``, run once in a folder
holding each commit's constraints.

Partition
---------

The partition's files are those of ``make_signoff_7`` and ``make_signoff_8``, and its rebuild
gave the same figures in each ECO session as ``make_signoff_7`` (setup before and after +0.063
/ +0.274, +0.274 / +0.276, +0.276 / +0.276 ns; hold +0.032 / +0.036, +0.034 / +0.043, +0.043 /
+0.060 ns). ``b3`` was routed at 20:32 and ``b3_eco3`` with its views ended at 21:00, slower
than in ``make_signoff_7`` since ``make ci`` ran beside it.

At 21:00 the make was stopped as the top's synthesis began and started again with
``NUM_CORES=13 SIGNOFF_JOBS=2``, to give the top's flow the cores that the partition's flow
left. The partition's sign-off then ran beside the top's flow, from 21:00 to 23:35; the clone
moved to 8460b92 at 22:13, which changes the top's constraints alone::

   SIGNOFF PASS ltm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.139 ns, hold +0.057 ns, 25,797 cells synthesised, 73.4 mW, mutants 93% (28 of
30) and control 80% (16 of 20), bench 77 s in all. Its own checks passed: scan shift (4 chains,
longest 695) and power grid. The four-state run passed.

Top: a crash at global route
----------------------------

With 13 threads, the top's global route stage stopped with signal 11 inside the setup repair::

   drt::FlexGCWorker::Impl::initDesign  <- drt::FlexPA::updateDirtyInsts
   <- grt::GlobalRouter::updateDirtyRoutes <- est::EstimateParasitics::updateParasitics
   <- rsz::RepairSetup::repairSetup_Legacy

The stage was run again from ``4_cts`` with ``make top-final NUM_CORES=10 SIGNOFF_JOBS=5``, and
stopped at the same repair iteration (274) with the same trace, so the crash follows from the
database and not from the thread count.

The repair was working on 204 endpoints with -0.592 ns that no move improved. After the tree,
the flow's constraints read every pixel input of every partition as a ``clk_pix`` to
``clk_test`` crossing at the partition's ``clk_test`` pin, which the flow's free muxes clock
(``report_checks`` by hand on the first attempt's ``4_cts``, slow corner)::

   u_engine/sram_dout[107]$_DFF_PN0_/CLK   5.200   (the budget's reference register, slow)
   input external delay                    2.900
   u_channel1/pix_in_g[0]                  8.385   data arrival
   max_delay 7.212, library setup 0.681    7.893   data required
                                          -0.492   slack

The one-period bound of the crossing is filled by the reference register's tree latency before
the 2.9 ns budget starts. No sign-off mode has this path: in ``func`` and ``mbist`` the
partitions' ``clk_test`` pins are held at 0, and in ``scan_capture`` pixel data is launched on
``clk_test`` with the tester's budgets. 8460b92 gives the flow's constraints a false path from
the pixel inputs to ``clk_test``. The top was rebuilt from synthesis at 8460b92 with ``make
top-final NUM_CORES=10 SIGNOFF_JOBS=5`` from 22:16. On its ``4_cts``, with the clocks
propagated, ``runs/probe_partition_inputs.tcl`` (``PROBE_ENDS=1``) lists 153 setup endpoints
under 0.05 ns with aec176d's flow constraints, every one a pixel input of a partition (worst
-1.132 ns), and none with 8460b92's. The database that crashed was not kept.

``make ci`` through ``.ci/run`` with an empty HOME passed in fresh clones at aec176d (exit 0,
20:00 to 20:30) and at 8460b92 (exit 0, 1,660 s), each at lower priority beside the run.

Top stages
----------

.. list-table:: Times from the logs, top at 8460b92 (flow constraints)
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - Placement with repair (``3_5``)
     - 22:35
     - setup +0.474 ns, no setup violation
   * - Global route (``5_1``)
     - 23:07
     - 0 overflows; the setup repair took 47 endpoints to +0.052 ns; after antenna repair setup
       +0.01 ns, hold -0.17 ns (repaired in the ECO passes)
   * - Routed (``5_2``), filled, final (``6_final``)
     - 00:54, 01:02
     - 0 router violations after 66 min of detailed routing; ORFS's antenna repair then took 73
       antenna violations to 0 over several reroutes, 40 min
   * - ECO pass 1 (``v10_eco1``), session start
     - 01:06
     - every sign-off mode and corner on the flow's nominal extraction: setup +0.300 ns, hold
       -0.219 ns (``u_tap/mem_rdata[21]``, ``scan_shift``); ``make_signoff_8`` read -0.139 and
       -0.170 ns at this point
   * - ECO pass 1, after its repair
     - by 01:36
     - setup +0.093 ns, hold +0.050 ns in the session (changed nets on placement estimates);
       412 cells new or resized, 85 partition inputs buffered and 34 buffers sized up, 785 nets
       to route again

The first session ended while ECO pass 1 rerouted its nets. The second ran the pass again from
its start on the same ``v10``, and its session read the same figures before and after repair.

Top ECO passes and sign-off
---------------------------

.. list-table:: Top ECO passes, worst over every mode and corner in each session (ns), second session
   :header-rows: 1

   * - Pass
     - Parasitics
     - Setup before / after
     - Hold before / after
     - Cells new or resized (hold buffers)
     - Partition inputs buffered / buffers sized up
     - Ended
   * - ``v10_eco1``
     - flow's nominal extraction
     - +0.300 / +0.093
     - -0.219 / +0.050
     - 412 (87)
     - 85 / 34
     - 03:14
   * - ``v10_eco2``
     - sign-off's extraction of ``v10_eco1``
     - +0.125 / +0.125
     - +0.001 / +0.051
     - 196 (47)
     - 8 / 0
     - 04:21
   * - ``v10_eco3``
     - sign-off's extraction of ``v10_eco2``
     - +0.127 / +0.127
     - -0.025 / +0.053
     - 48 (44)
     - 0 / 0
     - 05:10

Each pass rerouted to 0 router violations and 0 antenna violations. The third pass changed 48
cells, against 4 in ``make_signoff_8``: the second pass's reroute left 44 hold endpoints under the
0.05 ns margin (worst ``u_channel1/curve_data[16]`` at -0.03 ns in the session).

The top's sign-off ran from 05:10 to 06:58 (``SIGNOFF_JOBS=13``; DRC took 6,509 s of it, beside
``make ci``)::

   SIGNOFF PASS bignay_ltm: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ltm_channel`` (``b3_eco3``, aec176d)
     - ``bignay_ltm`` (``v10_eco3``, 7674c88)
   * - Setup, hold, worst mode and corner
     - +0.139 ns, +0.057 ns
     - +0.127 ns, +0.052 ns
   * - Static IR drop at sign-off's activity
     - 0.121% (VDD), 0.112% (VSS)
     - 0.864% (VDD), 0.892% (VSS)
   * - Worst SRAM input slew, load (slow)
     - 0.516 of 0.595 ns, 55.2 of 64 fF
     - 0.533 of 0.595 ns (89.5%, ``A_BIST_DIN[28]`` of ``g_sram[1].u_smooth``), 58.6 of 64 fF
       (91.6%, ``A_DOUT[9]`` of ``g_sram[0].u_raw``)
   * - Clock-pin slew at typical
     - 107 ps
     - 119 ps (at most 150)
   * - Cells synthesised, placed
     - 25,797, 29,056 (52.6%)
     - 48,124, 72,444 (82.0%)
   * - Power (sign-off's activity, typical)
     - 73.4 mW
     - 434.5 mW
   * - Mutants caught, control
     - 93%, 80%
     - 90% (27 of 30), 90% (18 of 20)
   * - DRC, LVS, antennas, gate-level runs
     - clean, 24 of 24
     - clean (0 router violations), 24 of 24
   * - Bench (sign-off's note)
     - 77 s
     - 86 s

The top's three worst paths at each check (``tests/worst_paths.py build/signoff/bignay_ltm``)::

   setup:
     +0.127 ns  func slow_1p08V_125C  u_channel3 -> scan_out[15]  (path delay)
     +0.315 ns  func slow_1p08V_125C  u_engine/u_frame_job/p1_index[3]$_DFF_PN0_ -> u_engine/u_frame_job/g_unit[0].u_node_unit/op_a[3]$_DFFE_PN0P_  (clk_pix)
     +0.367 ns  func slow_1p08V_125C  u_channel3 -> scan_out[13]  (path delay)
   hold:
     +0.052 ns  scan_capture fast_1p32V_m40C  u_bist_seq/cmd_rdata[28]$_DFFE_PN0P_ -> u_tap/mem_rdata[28]$_DFFE_PN0P_  (clk_test)
     +0.052 ns  scan_capture fast_1p32V_m40C  u_engine/u_raw_curve/u_global_hist/g_ring[0].ring[376]$_DFFE_PP_ -> u_status/gen_count[2].gray[6]$_DFFE_PN0P_  (clk_test)
     +0.053 ns  scan_capture fast_1p32V_m40C  tms -> u_tap/state[11]$_DFF_PN0_  (clk_test)

Sign-off's effective constraints (``timing/MODE/CORNER/sta.tsv``) carry ``-setup 0.22`` at all
eight partition clock pins in every mode, beside the hold figure of each corner.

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
     - PASS: setup +0.139 ns (``func`` and ``mbist``, slow), +8.135 ns in the scan modes; hold
       +0.158 ns (slow) and +0.050 ns (fast, scan modes); no unconstrained endpoint
   * - ``tests/partition_hold``
     - PASS: worst optimism 0.338 ns (slow, ``u_channel0/bist_wdata[11]``, ``func``), 0.214 ns
       (typical) and 0.140 ns (fast, both ``u_channel0/curve_addr[4]``, ``func``) against 0.40,
       0.25 and 0.17 ns; least view slack after the margin +0.372, +0.180 and +0.053 ns
   * - ``tests/power_grid``, partition
     - PASS: 0.15% (VDD) and 0.14% (VSS) at 1.25 x
   * - ``tests/power_grid``, top
     - PASS: 1.08% (VDD) and 1.11% (VSS) at 1.25 x, worst Metal1 rail 38.6% (VSS); south taps
       34.4% of VDD and 60.7% of VSS
   * - Floorplan check on the routed databases
     - PASS at both levels (52.6% and 82.0% utilisation, chains traced)

Flat timing and the hold margin were first run by hand at 06:35, each with its own output folder
(``--out``), on the sign-off folders that the top's sign-off had written by then; make ran both
again after the top's sign-off, with the same figures, and the second invocation ended at 07:25
with exit 0::

   make signoff: both levels and the own checks pass

Hand-off constraints
--------------------

``make handoff-top HANDOFF=build/handoff_9 NUM_CORES=4`` wrote the top's hand-off views and an
SDC for each mode and corner from ``v10_eco3`` (06:05 to 06:25, exit 0, floorplan check on its
abstract passed). Each of the twelve files gives every partition clock pin 0.22 ns of setup
uncertainty beside its hold figure (0.45 and 0.30 ns at slow and typical; at fast, where the hold
figure is also 0.22 ns, ``write_sdc`` writes one line without ``-setup`` or ``-hold``, which sets
both). The partition's hand-off and the activity file were not written, and no ``--release`` run
or ``make peak-power`` was made on this build.

``make ci`` through ``.ci/run`` with an empty HOME passed in a fresh clone at 7674c88 (exit 0,
06:05 to 06:37, 1,870 s, at lower priority beside the top's sign-off).
It passed again in a fresh clone at 1585b84, which adds this run's figures to the documents
(exit 0, 07:25 to 07:52, 1,617 s).
