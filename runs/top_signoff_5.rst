bignay_ltm fifth sign-off: SIGNOFF PASS
=======================================

A third ECO pass on the database of ``top_signoff_4`` repaired hold with 0.1 ns more uncertainty at
the partitions' clock pins, and the whole sign-off then passed::

   make eco-top TOP_VARIANT=v9_eco2_last2 TOP_ECO_VARIANT=v9_eco3 NUM_CORES=6 \
     ECO_PARASITICS=build/signoff/top_signoff_4/parasitics                      (6c8a40b)
   signoff run signoff/bignay_ltm.toml -D variant=v9_eco3 --record -j 8         (df07180)

Why the pass
------------

The flat check of ``top_signoff_3`` missed hold by -0.042 ns (func, fast) and -0.049 ns (scan
modes, fast) on top ports into the partitions' first registers, where the hierarchical sign-off
read +0.053 ns. Timing the partition alone reproduced its fast view's hold value at
``pix_in_r[10]`` (0.691 ns) and split the 0.094 ns gap into the slew at the partition's clock pin
(+0.072 ns: the views are written with an ideal edge, and ``u_channel3`` sees 0.36 ns from the top's
tree), the 5% derates that ``write_timing_model`` sets aside (+0.048 ns) and the extraction corner
(-0.012 ns). The top constraints now give the partition clock pins a hold uncertainty of 0.15 ns
instead of their clocks' 0.05 ns. With it the ECO found 30 hold endpoints at -0.048 ns and fixed
them with 32 new or resized cells (worst hold +0.054 ns in its own timing, 63 nets rerouted, no
router or antenna violation).

The flat check also took the partitions' SCD false paths (func and mbist), as the partition's own
constraints do. Its slow-corner setup miss of -0.025 ns was such a path.

Results
-------

::

   SIGNOFF PASS bignay_ltm: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup / hold slack, every mode and corner
     - +0.099 / +0.036 ns
   * - IR drop
     - 0.70% (VDD), 0.68% (VSS)
   * - DRC, LVS, antennas
     - clean
   * - Mutants
     - 27 of 30 (90%), control 18 of 20 (90%)
   * - Gate-level runs, crossings, clocks
     - 22 of 22, 22 of 22, 32 of 32
   * - Power
     - 418.5 mW

The project's own checks on ``v9_eco3``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tests/flat_timing`` (both levels' extraction)
     - PASS: setup +0.040 ns (func, slow), hold +0.008 ns (scan modes, fast), +0.037 ns (func, fast)
   * - ``tests/scan_shift``
     - PASS: 20 chains, longest 2,476 flops
   * - ``tests/power_grid`` at 1.25 x peak
     - PASS: drop 0.88% (VDD) and 0.85% (VSS), at most 39.7% of the DC limit (Metal1 rail),
       south taps 43.9% and 54.9%

Not covered: the partition views are still written with an ideal clock edge and without
derates, so the hierarchical hold figures at partition ports rest on the 0.1 ns at the clock pins,
which was sized from ``u_channel3`` at the fast corner. The flat check is the one that times those
paths directly, and its hold margin in the scan modes is only 8 ps.
