make signoff from a clean checkout, fifth run (release 1.0)
===========================================================

A fresh clone under ``/var/cache`` at 48c8bef, with an empty build folder and
``make -j2 -k signoff NUM_CORES=10 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record``, invoked once. It ran
from 09:55 to 14:13 and ended with exit 0::

   SIGNOFF PASS ltm_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bignay_ltm: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   make signoff: both levels and the own checks pass

This is the first run in which one invocation of ``make signoff`` at one commit signs off both
levels and passes every own check. Since ``make_signoff_4`` the recipe differs only in
routability-driven placement, which is off at the top (6417586).

Stages
------

.. list-table:: Times from the results' file dates
   :header-rows: 1

   * - Stage
     - Ended
   * - Partition synthesis (``b3``)
     - 09:55
   * - Partition routed (``b3``)
     - 10:08
   * - Partition ECO passes 1 to 3 (``b3_eco3``), views one corner a session
     - 10:24
   * - Partition sign-off, beside the top's flow
     - 10:59
   * - Top global route (``v10``): 0 overflows, setup -0.51 ns, hold -0.09 ns (flow constraints)
     - 10:52
   * - Top routed (``v10``)
     - 11:52
   * - Top ECO passes 1, 2 and 3 (``v10_eco3``), each on the extraction of the pass before from 2
     - 12:18, 12:44, 13:09
   * - Top sign-off
     - 13:58
   * - Own checks
     - 14:13

The partition's passes changed the same cells as in ``make_signoff_4``, and its sign-off gave the
same figures. The top's flow and ECO passes gave the same figures as ``v11a`` in the working tree
of ``make_signoff_4``, which was built from the same files at 7 and 14 threads, so a pass 4 by
hand on this run's ``v10_eco3`` was not repeated (on ``v11a_eco3`` it changed 2 cells).

.. list-table:: Top ECO passes, worst over every mode and corner in each session (ns)
   :header-rows: 1

   * - Pass
     - Parasitics
     - Setup before / after
     - Hold before / after
     - Cells new or resized
     - Partition inputs buffered / buffers sized up
   * - ``v10_eco1``
     - flow's nominal extraction
     - +0.209 / +0.087
     - -0.187 / +0.051
     - 321
     - 76 / 25
   * - ``v10_eco2``
     - sign-off's extraction of ``v10_eco1``
     - -0.008 / +0.119
     - +0.001 / -0.098
     - 163
     - 8 / 0
   * - ``v10_eco3``
     - sign-off's extraction of ``v10_eco2``
     - +0.163 / +0.163
     - -0.004 / +0.050
     - 54
     - 3 / 0

Pass 2's hold figure after repair is the multi-scene session's own reading of
``u_channel3/pix_in_g[9]`` (scan shift, fast), as in ``make_signoff_4``; its repair stopped there
(``RSZ-0064``) and pass 3 repaired what was left.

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
     - +0.164 ns (func and mbist, slow)
   * - Hold, worst mode and corner
     - +0.014 ns
     - +0.045 ns (scan shift, fast)
   * - Static IR drop at peak
     - 0.105%
     - 0.731% (VDD), 0.720% (VSS)
   * - Worst SRAM input slew, load
     - 0.512 of 0.595 ns (86%), 56.3 of 64 fF (88%)
     - 0.533 of 0.595 ns (90%, ``u_engine/g_sram[0].u_raw/u_sram/A_BIST_REN``), 54.6 of 64 fF (85%)
   * - Clock-pin slew at typical
     - -
     - 127 ps (at most 150)
   * - Placed cells
     - 29,010
     - 71,724 (141,922 with the four partitions)
   * - Power (sign-off's activity, typical)
     - 72.9 mW
     - 431.9 mW
   * - Mutants caught, control
     - 90%, 80%
     - 90%, 90%
   * - DRC, LVS, antennas, gate-level runs
     - clean, 22 of 22
     - clean, 22 of 22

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
     - PASS: setup +0.047 ns (func and mbist, slow), hold +0.043 ns (scan modes, fast), +0.063 ns
       (func and mbist, fast)
   * - ``tests/power_grid``, partition
     - PASS: 0.13% on each rail at 1.25 x, worst Metal1 rail 30.8% of its DC limit
   * - ``tests/power_grid``, top
     - PASS: 0.91% (VDD) and 0.90% (VSS) at 1.25 x, worst Metal1 rail 36.0% (VSS); south taps
       43.9% of VDD and 54.9% of VSS
   * - Floorplan check on the routed databases
     - PASS at both levels (52.6% and 81.9% utilisation, chains traced)

Release
-------

In the clone after the run, with their own output folders:

- ``signoff run --release -j 4 signoff/ltm_channel.toml -D variant=b3_eco3 --out
  build/signoff/release_ltm_channel``: SIGNOFF PASS, 29 checks (``record`` included), 36.5 minutes.
- ``signoff run --release -j 8 signoff/bignay_ltm.toml -D variant=v10_eco3 -D
  channel_views=...b3_eco3 --out build/signoff/release_bignay_ltm``: SIGNOFF PASS, 30 checks
  (``record`` 20 of 20 included), 28.6 minutes.

Then ``make handoff-channel NUM_CORES=4``, ``make handoff-top NUM_CORES=3`` and ``make
handoff-activity NUM_CORES=3`` wrote the hand-off files of both levels (``build/handoff``: GDS, LEF,
Liberty at slow, typical and fast, netlist, SPEF of three corners, SDC of four modes, and the top's
workload SAIF of 117,620 nets over the 360,023,040 ps window) in 37 s, 6 and 13 minutes, and
``make peak-power NUM_CORES=4`` gave run ``peak_power_2``.

``runs/signoff.csv`` is the clone's after this run: the partition's rows did not change from
``make_signoff_4``, and the top's are this run's.

Against the first rebuild
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make_signoff_1`` (28c61b1 to 90d6d1c, by hand after a stop)
     - this run (48c8bef, one invocation)
   * - Partition verdict
     - FAIL, 27 of 28 (electrical)
     - PASS, 28; release PASS, 29
   * - Partition setup / hold
     - +0.031 / +0.014 ns
     - +0.047 / +0.014 ns
   * - Partition SRAM pins, worst slew / load
     - 0.600 of 0.595 ns, 65.4 of 64 fF
     - 0.512 ns (86%), 56.3 fF (88%)
   * - Top verdict
     - FAIL, 25 of 30
     - PASS, 29
   * - Top setup / hold
     - -0.010 / +0.036 ns
     - +0.164 / +0.045 ns
   * - Top SRAM pins, worst slew / load
     - 0.656 ns, 70.9 fF
     - 0.533 ns (90%), 54.6 fF (85%)
   * - Top clock-pin slew at typical
     - 170 ps
     - 127 ps
   * - Flat timing
     - FAIL, setup -0.575 ns (scan modes, ``rst_pix_n`` into ``u_channel3``)
     - PASS, setup +0.047 ns, hold +0.043 ns
   * - Four-state, scan shift, power grid
     - PASS
     - PASS
   * - Floorplan check on the routed databases
     - not run (chains through delay cells not traced)
     - PASS
   * - Hand steps
     - last stage and the rest of the recipe by hand
     - none

Open after this run
-------------------

- The top's ECO passes do not converge exactly: pass 3 adds 27 hold buffers, and a fourth pass on
  the same files changed 2 cells (``make_signoff_4``).
- Pass 2's session reads one port path 0.2 ns worse than sign-off; the cause is not found.
- The partition views' hold optimism (``partition_hold_2``: 0.353 ns slow, 0.137 ns fast) is above
  the 0.1 ns margin of the top's constraints; flat timing, which passes, stands in.
- ``tests/partition_hold`` was not run on this run's databases.
