Repaired RTL, first builds (repairs_1)
======================================

The RTL of both levels was repaired after the release 1.2 candidate (3dcae10), in commits
ed1fced (engine: window and job accounting, BIST readout cut, busy flag), 2c4f43e (BIST
sequencer and top BIST access), ac0844c (``mbist_mode`` synchroniser, pixels in flight at the
BIST stop) and 02b5dfe (curves-valid in the window's last cycle, BIST commands after a pixel
reset). The bench gained the run ``repairs`` (eb02f2e), eight cases that each check one repaired
behaviour. This record holds the bench results and the first builds of the repaired RTL. Neither
level was signed off.

Bench
-----

``tests/run_bench.sh`` at 44dbce8: all 12 runs pass at ``NODE_UNITS`` 1 and 4 (workload:
1.000 pixel a clock, latency 16, frame-end pass 19,283 and 6,527 cycles). On the RTL of
bab2fe5 (before the repairs) ``repairs`` fails with errors in every case, as each case did when
run alone:

.. list-table:: ``repairs`` on the RTL before the repairs
   :header-rows: 1

   * - Case
     - Errors
     - First error
   * - ``rewrite_edge``
     - 6
     - sof 4838 cycles after the frame end: curves-valid stayed low, 0 overrun pulses,
       OVERRUN_COUNT +0, FRAME_COUNT +1
   * - ``late_job``
     - 6
     - channel 3's next counted frame at the late rewrite's curves (2,040 of 2,048 pixels)
   * - ``bist_readout``
     - 12
     - mismatching pixels after BIST (channel 0, frame 6)
   * - ``busy_flag``
     - 4
     - status_busy rose 2 times and fell 2 times
   * - ``access_reset``
     - 9
     - SRAM 12 word 87, rst_pix_n 13 cycles after the write: the read after it returns stale data
   * - ``access_after_run``
     - 4
     - read 0 returns 0x00000000
   * - ``bist_in_flight``
     - 47
     - in-flight pixels with a gain that is neither the curves' nor unity
   * - ``bist_phases``
     - 55
     - the same, at each phase of the rise

The first merge of the repairs (3ae0f3a) failed two cases, which led to 02b5dfe:

- ``rewrite_edge``: with the sof 4,842 cycles after the frame end, ``REWRITE_END`` was taken in the
  window's last open cycle, and the engine counted the rewrite completed, but the sof had taken
  the curves-valid flag before that edge set it, so the frame ran at unity.
- ``access_reset``: a write was lost when ``rst_pix_n`` came 6 cycles after its Update-DR. The
  sequencer took the pending command again before the partition's BIST port had followed the
  synchronised ``mbist_mode``, which restarts from 0 with the reset.

``signoff run --only design,bench`` at RTL passes at both levels (12 runs, 48 s and 55 s in all,
over the 40 s aimed for).

Clean build at 02b5dfe
----------------------

``make -j4 -k signoff NUM_CORES=10 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` in a fresh clone at
02b5dfe, started at 14:14. The machine was fast again (partition synthesis 22.7 s, global
placement 1 min 16 s). Synthesis gives 25,800 cells for the partition and 48,126 for the top's own
logic (25,559 and 47,743 at 3dcae10).

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Ended
   * - Partition routed (``b3``)
     - 14:31
   * - Partition ECO passes 1 to 3, views
     - 14:39, 14:49, 14:55
   * - Partition sign-off
     - 15:24
   * - Top global route (``v10``): setup -0.72 ns, hold -0.30 ns (flow constraints)
     - 15:26
   * - Stopped in the top's detailed routing
     - 15:55

The partition failed on setup alone::

   FAIL  slack        76 of 78 items passed, 880 s
         fail setup/func/slow_1p08V_125C: -0.48883 ns (at least 0), u_pipe/u_interp/x_low9[84]$_DFF_PN0_/Q to u_pipe/u_interp/top10[6]$_DFF_PN0_/D; 9 of 3500 endpoints miss, by 1.859 ns in all
         fail setup/mbist/slow_1p08V_125C: -0.48883 ns (at least 0), ...
   SIGNOFF FAIL ltm_channel (not signed off): 28 passed; failed: slack

The path runs through 24 ``rebufferNNNN`` cells, 23 of them in one series, 2.88 ns of its
7.0 ns. The setup repairs after the tree and at global route had inserted 90 and 210 buffers, and
the routed partition holds seven chains of 4 to 29 single-fanout rebuffer cells, all in the
interpolator. The repair at global route worked on estimates about 0.6 ns pessimistic and read
-0.877 ns for 900 iterations while it added them. At 3dcae10 the path from the same register to
``top10[23]`` read +0.150 ns at sign-off (``edge_taps_1``). The top's ``v10`` of this build has 8
rebuffer cells at global route and no chain. Its worst setup there is the ``clk_pix`` to
``clk_test`` bound of the flow's combined constraints on the partition inputs (-0.505 ns,
``pix_in3_g[4]``), and its worst ``clk_pix`` path has +0.218 ns.

Two repairs were tried on copies of this build:

- Removing every chain of four or more in the first ECO pass (130 cells) left -0.089 ns in that
  pass's session, against -0.317 ns, and the second pass's sizing did not improve it. The
  session reads about 0.17 ns kinder than sign-off here, so this was not kept.
- Setup repair without buffering after the tree and at global route
  (``SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone``), from the same placement: -0.06 ns after the
  tree (-0.54), -0.70 ns at global route (-1.05), and +0.063 ns setup, +0.032 ns hold in the first
  ECO pass's session (-0.317 and +0.028), with no rebuffer chain. This is the partition flow's
  setting since fddc881.

Partition with the new repair moves
-----------------------------------

From the placement of the clean build at 02b5dfe, the partition's clock tree, routing and finish
were run again with fddc881's setting (15:56 to 16:11), then ``make signoff-channel NUM_CORES=8
SIGNOFF_JOBS=6``: the three ECO passes (104, 6 and 3 cells, +0.065 ns setup and +0.060 ns hold in
the third pass's session), the views one corner a session, and sign-off from 16:33. No rebuffer
chain formed. Sign-off passed every check but one::

   FAIL  slack        76 of 78 items passed, 710 s
         fail setup/func/slow_1p08V_125C: -0.075627 ns (at least 0), u_pipe/u_interp/x_low9[84]$_DFF_PN0_/Q to u_pipe/u_interp/top10[23]$_DFF_PN0_/D; 1 of 3500 endpoints miss, by 0.07563 ns in all
         fail setup/mbist/slow_1p08V_125C: (the same path)
   PASS  bench        16 of 16 items passed, 946 s
   PASS  gatesim      24 of 24 items passed, 1778 s
   PASS  mutants      2 of 2 items passed, 2060 s
   FAIL  record       18 of 20 items passed, 0 s
         fail excepted_endpoints: 16678, recorded as 16648 (within 0.02)
         fail exceptions: 8, recorded as 7 (within 0.02)
   SIGNOFF FAIL ltm_channel (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

``record`` compares with ``runs/signoff.csv``, which holds ``make_signoff_6``'s figures from
before the repairs. Which of the changed constraints adds the eighth exception was not traced. A
clean ``make signoff`` with ``--record`` renews the file. Other figures of
this sign-off: hold +0.057 ns (fast corner), 25,797 cells synthesised and 29,050 placed, 52.6%,
mutants 93% and 80% in control (survivor: ``u_histogram.sweep_done`` never reset), IR drop
0.121%, 73.4 mW.

The miss is one endpoint. The launch register ``x_low9[84]`` is clocked through the interpolator's
stage 2 clock gate and six tree levels (3.198 ns), the capture register ``top10[23]`` through the
stage 3 gate and five levels (2.961 ns), so the capture edge comes 0.237 ns ahead of the launch
edge. The flow's session reads +0.065 ns on the path, 0.14 ns kinder than sign-off, and the ECO
passes' sizing has nothing left on it. The row stands in ``signoff/pending``. A delay on the
capture side of that stage tree after the tree is built (useful skew), judged on the paths that
leave stage 3 and on hold, or a tree that balances the interpolator's gated stages, is the next
step; neither was tried.

The top's flow was started on this partition's views (``make top-final NUM_CORES=6``, 16:34). Its
global route read setup -0.47 ns and hold -0.06 ns with the flow's constraints (-0.72 and -0.30 ns
in the build at 02b5dfe), and it was stopped at 17:10 in its detailed routing, to end the
session between runs. It is not a result.

Not run
-------

The top was not built on the new partition, so neither level has a sign-off of the repaired RTL,
and the own checks, ``--release``, ``make handoff`` (with its SDC for each mode and corner,
545dedd) and ``make peak-power`` did not run on it. The partition rebuilt with fddc881's setting
started from the placement of the build at 02b5dfe, whose flow files differ only in that
setting, which the stages up to placement do not read; it is not a clean ``make signoff``.
