make signoff on the partition clock pins' setup uncertainty, ninth run (not finished)
=====================================================================================

A fresh clone under ``/var/cache`` at aec176d, whose change is in the top's constraints alone:
the partitions' ``clk_pix`` and ``clk_test`` pins get the clock's 0.22 ns setup uncertainty
beside their hold figure, in every mode and in the flow. Each level was rebuilt from an empty
build folder::

   make -j4 -k signoff NUM_CORES=10 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record

started at 19:59. The run did not reach the top's sign-off in the session; what it reached is
below.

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

The session ended while ECO pass 1 rerouted its nets. Not run on this top: ECO passes 1 to 3 to their end, the
top's sign-off, the own checks that read it (flat timing, hold margin, scan shift at the top,
power grid at the top, floorplan), ``--release``, ``make peak-power`` and ``make handoff``.
