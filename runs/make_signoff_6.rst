make signoff from a clean checkout, sixth run (release 1.1)
===========================================================

A fresh clone under ``/var/cache`` at 9c34760, with an empty build folder and
``make -j2 -k signoff NUM_CORES=10 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record``, invoked once. It ran
from 15:58 to 20:40 (4 h 42 min) and ended with exit 0::

   SIGNOFF PASS ltm_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bignay_ltm: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   make signoff: both levels and the own checks pass

Since ``make_signoff_5`` the top's constraints carry a hold margin at the partition clock pins
for each corner (0.40, 0.25 and 0.17 ns at slow, typical and fast, where release 1.0 had 0.1 ns
at every corner and none in ``scan_capture``); the flow's sessions take the fast one. ``make
signoff`` also runs ``tests/partition_hold``, which fails when a corner's margin is below the
view's optimism on the databases that the run built. Nothing else changed in what ``make`` runs.
An earlier start at 507d038 was stopped by hand after 12 minutes, in the partition's detailed
routing, to take 9c34760 (the margin of a one-corner session, used by the hand-off views only).

Stages
------

.. list-table:: Times from the results' file dates
   :header-rows: 1

   * - Stage
     - Ended
   * - Partition routed (``b3``)
     - 16:13
   * - Partition ECO passes 1 to 3 (``b3_eco3``), views one corner a session
     - 16:30
   * - Top global route (``v10``): 0 overflows, setup -0.41 ns, hold -0.57 ns (flow constraints)
     - 16:54
   * - Partition sign-off, beside the top's flow
     - 17:05
   * - Top routed (``v10``)
     - 17:46
   * - Top ECO passes 1, 2 and 3 (``v10_eco3``), each on the extraction of the pass before from 2
     - 18:16, 18:51, 19:13
   * - Top sign-off
     - 20:15
   * - Own checks
     - 20:40

The partition's passes and sign-off gave the same figures as in ``make_signoff_5``; its flow does
not read the top's constraints. The top's global route reads hold -0.57 ns where release 1.0 read
-0.09 ns: the flow does no hold repair after global routing, and the wider margin leaves the
pixel inputs of the partitions short (-0.19 ns at ``u_channel0`` and ``u_channel3``
``pix_in_r[10]`` in a separate session on the same database, fast corner, placement estimates).
The first ECO pass repairs them.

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
     - +0.290 / +0.134
     - -0.206 / +0.050
     - 402 (112)
     - 76 / 25
   * - ``v10_eco2``
     - sign-off's extraction of ``v10_eco1``
     - +0.037 / +0.120
     - -0.123 / +0.053
     - 155 (90)
     - 10 / 0
   * - ``v10_eco3``
     - sign-off's extraction of ``v10_eco2``
     - +0.107 / +0.107
     - +0.047 / +0.051
     - 8 (2)
     - 1 / 0

Pass 3 changed 8 cells, where release 1.0's changed 54, and pass 2's session no longer ends
short of its hold target (``RSZ-0064`` in ``make_signoff_5``). A fourth pass was not run.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ltm_channel`` (``b3_eco3``)
     - ``bignay_ltm`` (``v10_eco3``)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - Setup, worst mode and corner
     - +0.047 ns
     - +0.107 ns (func and mbist, slow, ``u_channel3/scan_out[3]`` to ``scan_out[15]``)
   * - Hold, worst mode and corner
     - +0.014 ns
     - +0.051 ns (scan shift, fast, ``u_bist_seq/cmd_rdata[0]`` to ``u_tap/mem_rdata[0]``);
       +0.054 ns at the partition inputs (func, fast, ``u_channel2/pix_in_b[11]``)
   * - Static IR drop at peak
     - 0.105%
     - 0.731% (VDD), 0.721% (VSS)
   * - Worst SRAM input slew, load
     - 0.512 of 0.595 ns (86%), 56.3 of 64 fF (88%)
     - 0.531 of 0.595 ns (89%, ``u_engine/g_sram[0].u_raw/u_sram/A_DIN[50]``), 57.8 of 64 fF
       (90.4%, ``u_engine/u_global/u_sram/A_DOUT[24]``)
   * - Clock-pin slew at typical
     - -
     - 116 ps (at most 150)
   * - Placed cells
     - 29,010
     - 71,727 (141,922 with the four partitions)
   * - Power (sign-off's activity, typical)
     - 72.9 mW
     - 432.0 mW
   * - Mutants caught, control
     - 90%, 80%
     - 90%, 90%
   * - DRC, LVS, antennas, gate-level runs
     - clean, 22 of 22
     - clean, 22 of 22

The top's worst SRAM load, 90.4% of its limit, is above the 90% that the ECO passes aim for.
``lock`` reads "not applicable" in the clone, since it has no lock folder beside it; the limits
files are those of the commit, and ``signoff lock`` in the working tree compares them.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/four_state``
     - PASS (clk_pix 1,842, clk_reg 661, clk_test 324 samples)
   * - ``tests/scan_shift``
     - PASS: partition 4 chains of 693 flops; top 20 chains, longest 2,476
   * - ``tests/flat_timing``
     - PASS: setup +0.047 ns (func and mbist, slow), hold +0.049 ns (scan modes, fast), +0.063 ns
       (func and mbist, fast)
   * - ``tests/partition_hold`` (new in ``make signoff``)
     - PASS: the views' worst optimism 0.353 ns (slow, ``u_channel0/bist_addr[4]``, scan shift),
       0.210 ns (typical) and 0.136 ns (fast, ``u_channel0/curve_data[29]``, func) against margins
       of 0.40, 0.25 and 0.17 ns; least view slack less the margin +0.276, +0.150 and +0.054 ns
   * - ``tests/power_grid``, partition
     - PASS: 0.13% on each rail at 1.25 x, worst Metal1 rail 30.8% of its DC limit
   * - ``tests/power_grid``, top
     - PASS: 0.91% (VDD) and 0.90% (VSS) at 1.25 x, worst Metal1 rail 36.2% (VSS); south taps
       43.9% of VDD and 54.9% of VSS
   * - Floorplan check on the routed databases
     - PASS at both levels (52.6% and 81.9% utilisation, chains traced)

The optimism on this build is within 0.01 ns of release 1.0's (``partition_hold_3``: 0.345,
0.207 and 0.129 ns), so the margins keep 0.03 to 0.05 ns over it.

Release
-------

In the clone, with their own output folders:

- ``signoff run --release -j 4 signoff/ltm_channel.toml -D variant=b3_eco3 --out
  build/signoff/release_ltm_channel``, beside the top's ECO and sign-off: SIGNOFF PASS, 29
  checks (``record`` included), 35 minutes.
- ``signoff run --release -j 8 signoff/bignay_ltm.toml -D variant=v10_eco3 -D
  channel_views=...b3_eco3 --out build/signoff/release_bignay_ltm``, beside the own checks:
  SIGNOFF PASS, 30 checks (``record`` 20 of 20 included), 25 minutes.

``runs/signoff.csv`` is the clone's after this run.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make_signoff_5`` (48c8bef, release 1.0)
     - this run (9c34760)
   * - Top setup / hold
     - +0.164 / +0.045 ns
     - +0.107 / +0.051 ns
   * - Hold margin at the partition clock pins (slow / typical / fast)
     - 0.1 / 0.1 / 0.1 ns, none in ``scan_capture``
     - 0.40 / 0.25 / 0.17 ns in every mode
   * - Top ECO passes, cells changed
     - 321, 163, 54
     - 402, 155, 8
   * - Top SRAM pins, worst slew / load
     - 0.533 ns (90%), 54.6 fF (85%)
     - 0.531 ns (89%), 57.8 fF (90.4%)
   * - Top clock-pin slew at typical
     - 127 ps
     - 116 ps
   * - Partition view hold check
     - not in ``make signoff``
     - PASS: margins cover 0.353 / 0.210 / 0.136 ns
   * - Partition
     - PASS, 28; release PASS, 29
     - the same databases and figures
