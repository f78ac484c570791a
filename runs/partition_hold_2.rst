Partition view hold margin on the rebuild (partition_hold_2)
============================================================

``tests/partition_hold/run.sh v10_eco3 b3_eco2`` in the clone of ``make_signoff_3`` (commit
58a586b), on the databases that ``make signoff`` rebuilt there and signed off, with sign-off's
extraction. The method is that of ``partition_hold_1``: for every input pin of the four partition
instances, the hold slack that the hierarchical session reads at the pin (the clock's 0.05 ns
uncertainty only) against the worst slack through that pin in a flat session of both netlists::

   HOLD_MARGIN slow_1p08V_125C 0.355 worst optimism 0.3534 at u_channel3/pix_in_g[8] in scan_shift, least view slack 0.6073 less margin 0.2523
   HOLD_MARGIN fast_1p32V_m40C 0.140 worst optimism 0.1372 at u_channel1/curve_data[29] in scan_capture, least view slack 0.1702 less margin 0.0302

.. list-table:: Largest optimism of the view over the four modes, and the least slacks (ns)
   :header-rows: 1

   * - Corner
     - Instance
     - Optimism
     - Mode, pin
     - Least view slack
     - Least flat slack
   * - slow
     - ``u_channel0``
     - 0.343
     - scan_shift, ``bist_sel[0]``
     - 1.290
     - 0.957
   * - slow
     - ``u_channel1``
     - 0.317
     - scan_capture, ``bist_wdata[3]``
     - 0.613
     - 0.509
   * - slow
     - ``u_channel2``
     - 0.321
     - scan_capture, ``pix_in_g[7]``
     - 0.607
     - 0.494
   * - slow
     - ``u_channel3``
     - 0.353
     - scan_shift, ``pix_in_g[8]``
     - 0.931
     - 0.578
   * - fast
     - ``u_channel0``
     - 0.131
     - func, ``curve_data[30]``
     - 0.378
     - 0.336
   * - fast
     - ``u_channel1``
     - 0.137
     - scan_capture, ``curve_data[29]``
     - 0.170
     - 0.158
   * - fast
     - ``u_channel2``
     - 0.129
     - scan_capture, ``curve_data[27]``
     - 0.191
     - 0.175
   * - fast
     - ``u_channel3``
     - 0.137
     - scan_capture, ``curve_data[27]``
     - 0.232
     - 0.128

The margins that this rebuild needs, 0.355 ns (slow) and 0.140 ns (fast), are within 0.03 ns of
those of ``partition_hold_1`` on ``v9_eco3``/``eco4`` (0.385 and 0.130). Every pin's view slack
stays positive with them (+0.252 ns slow, +0.030 ns fast), so the rebuilt top meets hold at the
partition inputs with the derived margin too; the constraints still carry 0.1 ns, not the derived
per-corner figures, so the repair does not yet keep that margin. The run was made once; the
per-pin tables were kept outside the repository.
