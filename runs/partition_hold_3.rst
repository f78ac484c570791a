Partition view hold margin on release 1.0, three corners (partition_hold_3)
===========================================================================

``tests/partition_hold/run.sh v10_eco3 b3_eco3`` with ``HOLD_JOBS=6`` (7.5 min), run against
the clone of ``make_signoff_5`` (commit 48c8bef, release 1.0) on the databases that run signed
off, with sign-off's extraction. The script was that of commit 507d038 without its margin check:
it measured the typical corner for the first time. The clone's constraints predate the margin
file, so ``compare.py`` was then run by hand on the same tables with the margins of 507d038::

   HOLD_MARGIN slow_1p08V_125C needed 0.345 given 0.400, worst optimism 0.3447 at u_channel3/bist_addr[4] in scan_shift, least view slack 0.5862 less margin 0.1862
   HOLD_MARGIN typ_1p20V_25C needed 0.210 given 0.250, worst optimism 0.2067 at u_channel0/curve_data[30] in func, least view slack 0.3070 less margin 0.0570
   HOLD_MARGIN fast_1p32V_m40C needed 0.130 given 0.170, worst optimism 0.1288 at u_channel0/curve_data[30] in func, least view slack 0.1573 less margin -0.0127
   PASS partition_hold: every corner's margin covers the view's optimism

The per-instance table is in the specification (Timing budgets, Partition timing views), with
the margins chosen from it. With the fast margin set to 0.10 ns on the same tables the check
fails (exit 1)::

   compare: the constraints' margin is below the view's optimism at fast_1p32V_m40C

The last column of the fast line is what sign-off would read at the partition inputs of these
databases under the new constraints: -0.013 ns, at ``u_channel2`` in ``scan_shift``, where the
view is pessimistic. Release 1.0 was repaired with a 0.1 ns margin, so it does not meet the
new one; the top's flow, which takes the fast margin, has to repair to it on the next build.
Inside the partitions no endpoint reads more than 1.8 ps worse flat than in the partition's own
sign-off. The per-pin tables were kept outside the repository.
