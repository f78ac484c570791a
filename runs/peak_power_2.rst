Peak workload power, IR drop and current density on release 1.0 (peak_power_2)
==============================================================================

The method and scripts of ``peak_power``, run in the clone of ``make_signoff_5`` (commit 48c8bef) on
the databases that it rebuilt and signed off, the top ``v10_eco3`` and the partition ``b3_eco3``::

   make peak-power NUM_CORES=4      (20 minutes)

which runs ``tests/power_grid/peak_activity.sh``, ``peak_power.py`` and ``peak_maps.py`` with the
variants that ``make`` builds. The SRAM power comes from the kit's Liberty, which gives one energy per
event at the typical corner only; the power totals and every drop, current and tap figure below rest
on it and are estimates.

Peak workload
-------------

The window is that of ``peak_power``: the bench's ``workload`` test, full-scale noise on all four
channels, lines 4 to 28 of the second frame (664,412.712 to 1,024,435.752 ns, 49,920 cycles, 92.3%
valid), three tile rows built by the engine inside it. Every clock gate's test enable is held high
through it by the control register's gate bit, so every register behind a gate is clocked on every
edge::

   bignay_ltm: 10 clock gates, 4839 registers behind them, 4839 clocked on every edge, 2267 toggling, 2572 not toggling
   u_channel0: 16 clock gates, 1845 registers behind them, 1845 clocked on every edge, 1607 toggling, 238 not toggling

(the other three partitions read as ``u_channel0``). The idle registers are the ones that
``peak_power`` names: the frame-end pass, which the specification keeps out of the window, and
histogram bits that the bench's small tiles do not reach.

Power
-----

Typical corner (1.20 V, 25 C), OpenSTA ``report_power`` with every net annotated, each level's own
``6_final.spef`` and the functional constraints, each partition on its own database with its own
instance's activity, the top's own logic with the partitions as black boxes::

   mW                       Clock    Sequential Combinational         Macro         Total
   bignay_ltm own          86.027        51.716         1.836         0.461       140.036
   u_channel0              22.688        21.811         8.906        19.060        72.465
   u_channel1              22.688        21.799         8.874        19.061        72.421
   u_channel2              22.688        21.815         8.893        19.061        72.456
   u_channel3              22.688        21.809         8.884        19.061        72.441
   total                  176.778       138.949        37.394        76.703       429.820

The block has one supply, VDD at 1.2 V with its return VSS, so the whole 429.8 mW is drawn from VDD
(358 mA, or 448 mA at 1.25 times). Sign-off's figure for ``v10_eco3`` in ``make_signoff_5`` is
431.9 mW, which takes channel 0's power four times. Against ``peak_power`` (``v9_eco3``) the top's
own logic draws 13.4 mW more, 13.1 mW of it in its clock network.

Static drop and current at 1.25 x peak
--------------------------------------

.. list-table:: Static drop (estimates)
   :header-rows: 1

   * - Rail
     - Top level
     - Partition level, worst of four
     - Sum
   * - VDD
     - 11.00 mV, 0.917%
     - 1.54 mV, 0.128%
     - 12.54 mV, 1.045%
   * - VSS
     - 10.86 mV, 0.905%
     - 1.57 mV, 0.131%
     - 12.43 mV, 1.036%

Both levels stay inside the specification's shares at 1.25 times (1.25% top, 0.75% partition), and
the sums inside 2%. At the partitions' own pins the top's drop is 4.10 to 9.23 mV (VDD) and 5.80 to
8.26 mV (VSS).

.. list-table:: Worst strap and via of each layer, share of the DC limit (estimates, target 70%)
   :header-rows: 1

   * - Layer
     - VDD
     - VSS
   * - Metal1 rail
     - 30.8% (``u_channel2``)
     - 36.0% (top, 222.3, 2835.0)
   * - Via1 to Via4
     - 4.3% (``u_channel0``)
     - 5.7% (top, 273.5, 2835.0)
   * - Metal5 strap
     - 3.1% (``u_channel0``)
     - 2.5% (``u_channel1``)
   * - TopVia1
     - 5.6% (top, 2010.5, 2857.7)
     - 5.2% (top, 2037.5, 1731.5)
   * - TopMetal1 strap
     - 8.9% (top, south bus)
     - 6.7% (top, north bus)
   * - TopVia2
     - 23.6% (top, 700.9, 69.2)
     - 17.8% (top, 1582.9, 4537.6)
   * - TopMetal2 strap
     - 19.0% (top, south tap)
     - 16.2% (top, south bus)

.. list-table:: Tap currents at 1.25 x peak, mA (estimates)
   :header-rows: 1

   * - Rail
     - North 1
     - North 2
     - North 3
     - South 1
     - South 2
   * - VDD (x at 525, 1050, 1575 and 701.88, 1407.48)
     - 92.36
     - 56.06
     - 100.51
     - 89.06
     - 89.00
   * - VSS (x at 525.48, 1029.48, 1583.88 and 700, 1400)
     - 69.02
     - 66.02
     - 69.77
     - 121.28
     - 127.89

Each tap's current is summed over the grid segments that leave its square: the five add up to
427.0 mA (VDD) and 454.0 mA (VSS) against the 447.7 mA drawn. Both edges feed each rail (north 58.3%
of VDD and 45.1% of VSS).

``peak_ir_VDD.png``, ``peak_ir_VSS.png``, ``peak_current_VDD.png`` and ``peak_current_VSS.png`` in
``runs/`` are now this run's, drawn by ``tests/power_grid/peak_maps.py``.

Not covered
-----------

As in ``peak_power``: OpenSTA keeps no window activity on the nets behind an SRAM output (702 pins at
the top, 480 in each partition), so their switching power is left out; the partitions' input ports
are charged to neither level; the top's drop at a partition's pins is the solver's single value for
that instance. The top's own activity is sign-off's, from the same test and window.
