Peak workload power, IR drop and current density
================================================

This run gives chip integration the peak workload's power on the signed-off databases (top
``v9_eco3`` of ``top_signoff_5``, partition ``eco4`` of ``channel_signoff_4``) and the grid's static
drop and current density at 1.25 times that power::

   tests/power_grid/peak_activity.sh v9_eco3 eco4          (NUM_CORES=3)
   python3 tests/power_grid/peak_power.py v9_eco3 eco4
   python3 tests/power_grid/peak_maps.py v9_eco3 eco4

The SRAM power comes from the kit's Liberty, which gives one energy per event at the typical corner
only. The power totals and every drop, current and tap figure below rest on it and are estimates.

Peak workload
-------------

The bench's ``workload`` test sends full-scale noise (R, G and B uniform over 0 to 4095) on all four
channels, 1,920 pixels in 2,080 clocks per line. It writes the control register's gate bit
(``write_ctrl(0, 1)``) before the first frame. At the top that bit drives the test enable of the
ten ``sg13g2_slgcp_1`` gates, and the curve link carries it to each partition, where
``ltm_curve_rx`` drives the test enable of its sixteen. Neither netlist holds a clock gate that
synthesis inserted (no ``sg13g2_lgcp_1``). The window runs over lines 4 to 28 of the second frame
(664,412.712 to 1,024,435.752 ns, 49,920 cycles, 92.3% valid). With 8-line tiles, three tile rows end
inside it and the engine reads and builds each of them.

In the window every test enable is high throughout, and every register behind a gate is clocked on
every edge (277.3 M transitions/s).

.. list-table::
   :header-rows: 1

   * - Gates
     - Registers behind them
     - Toggling
     - Not toggling
   * - ``bignay_ltm``: 10
     - 4,839
     - 2,267
     - 2,572
   * - each ``ltm_channel``: 16
     - 1,845
     - 1,607
     - 238

Most of the top's idle registers belong to the frame-end pass, which the specification keeps out of
the window: all 256 behind ``u_frame_job/u_gate_a`` and 500 of 551 behind the node unit's gate. The
raw-curve and global-histogram gates have 176 of 336 and 378 of 672 toggling each. In a partition the
idle ones are bits that do not change in the bench's small tiles, for example 18 of 32 behind each
histogram gate. So the window meets the definition. Note that the engine builds a tile
row every 8 lines here instead of every 270 lines in full HD, which makes its share of the window
larger than in the camera's use. No testbench change was needed.

Power
-----

Typical corner (1.20 V, 25 C), OpenSTA ``report_power`` with every net annotated, the flow's own
``6_final.spef`` of each level and the functional constraints. Each partition was run on its own
database with its own instance's activity. The top's own logic was run with the partitions as black
boxes, so their input pins load the top's nets with nothing.

::

   u_channel0
   Group                    Internal    Switching      Leakage        Total
   Sequential           2.010017e-02 1.708855e-03 1.932113e-06 2.181095e-02  30.1%
   Combinational        3.362600e-03 5.536196e-03 3.104149e-06 8.901901e-03  12.3%
   Clock                1.572387e-02 6.965241e-03 1.098041e-06 2.269021e-02  31.3%
   Macro                1.905959e-02 0.000000e+00 5.554814e-07 1.906015e-02  26.3%
   Total                5.824648e-02 1.421022e-02 6.690034e-06 7.246339e-02 100.0%

.. list-table:: Power in mW; SRAM and total are estimates
   :header-rows: 1

   * - Level
     - Clock network
     - Registers
     - Combinational
     - SRAMs
     - Total
   * - ``bignay_ltm`` own logic
     - 72.91
     - 51.70
     - 1.56
     - 0.46
     - 126.62
   * - ``u_channel0``
     - 22.69
     - 21.81
     - 8.90
     - 19.06
     - 72.46
   * - ``u_channel1``
     - 22.69
     - 21.80
     - 8.87
     - 19.06
     - 72.42
   * - ``u_channel2``
     - 22.69
     - 21.82
     - 8.89
     - 19.06
     - 72.45
   * - ``u_channel3``
     - 22.69
     - 21.81
     - 8.88
     - 19.06
     - 72.44
   * - Total
     - 163.67
     - 138.94
     - 37.10
     - 76.70
     - 416.40

The block has one supply, VDD at 1.2 V with its return VSS, so the whole 416.4 mW is drawn from VDD
(347 mA, or 434 mA at 1.25 times). Sign-off's own figure for ``top_signoff_5`` is 418.5 mW, which
takes channel 0's power four times.

Static drop and current at 1.25 x peak
--------------------------------------

OpenROAD's solver ran on the routed grid of each level with every instance at 1.25 times its window
power: the top fed only at the ten taps of the sign-off configuration (16 um squares), each
partition instance fed over its TopMetal1 pins with its own power, and lumped at the top. The
layers' resistances are the technology LEF's. The limit of 2% covers both levels' drops added.

.. list-table:: Static drop (estimates)
   :header-rows: 1

   * - Rail
     - Top level
     - Partition level, worst of four
     - Sum
   * - VDD
     - 10.60 mV, 0.884%
     - 1.54 mV, 0.128%
     - 12.14 mV, 1.01%
   * - VSS
     - 10.29 mV, 0.858%
     - 1.57 mV, 0.131%
     - 11.86 mV, 0.99%

Both levels stay inside the specification's shares (1.25% top, 0.75% partition at 1.25 times). The
sum adds each level's worst, wherever it lies. At the partitions' own pins the top's drop is 3.98 to
8.91 mV (VDD) and 5.63 to 7.99 mV (VSS).

.. list-table:: Worst strap and via of each layer, share of the DC limit (estimates, target 70%)
   :header-rows: 1

   * - Layer
     - VDD
     - VSS
   * - Metal1 rail
     - 32.3% (top, 206.8, 1810.6)
     - 36.9% (top, 233.2, 1806.8)
   * - Via1 to Via4
     - 4.5% (top, 248, 1810)
     - 4.8% (top, 273, 1807)
   * - Metal5 strap
     - 3.1% (``u_channel0``)
     - 2.5% (``u_channel1``)
   * - TopVia1
     - 5.2% (``u_channel0``)
     - 4.2% (top)
   * - TopMetal1 strap
     - 8.7% (top, south bus)
     - 6.5% (top, north bus)
   * - TopVia2
     - 22.9% (top, 1406.5, 69.2)
     - 17.2% (top, 1582.9, 4537.6)
   * - TopMetal2 strap
     - 18.4% (top, south tap)
     - 15.7% (top, south bus)

.. list-table:: Tap currents at 1.25 x peak, mA (estimates)
   :header-rows: 1

   * - Rail
     - North (525, 4628)
     - North (1050, 4628)
     - North (1575, 4628)
     - South (701.88, 82.9)
     - South (1407.48, 82.9)
   * - VDD
     - 89.17
     - 54.40
     - 97.62
     - 86.22
     - 86.26
   * - VSS (x at 525.48, 1029.48, 1583.88 and 700, 1400)
     - 66.80
     - 64.02
     - 67.68
     - 117.25
     - 124.05

Each tap's current is summed over the grid segments that leave its square, so the five add up to
413.7 mA (VDD) and 439.8 mA (VSS) against the 433.8 mA drawn. Both edges feed each rail (north 58%
of VDD and 45% of VSS).

``peak_ir_VDD.png`` and ``peak_ir_VSS.png`` show the drop, with each partition drawn as its own drop
plus the top's drop at its pins. ``peak_current_VDD.png`` and ``peak_current_VSS.png`` show every
strap and via layer of both levels, each panel coloured up to its layer's worst share. All four are
generated by ``tests/power_grid/peak_maps.py`` from this run; the files in ``runs/`` now hold
those of ``peak_power_2``, drawn the same way on release 1.0.

Problems on the way
-------------------

The kit's own cell models failed the workload test at the register port under Verilator (every
access reported "no acknowledge"), so ``peak_activity.sh`` models the cells from the Liberty with
Yosys and the clock gate by hand (``peak_icg.sv``); the run then printed ``BENCH PASS`` with the same
FIGURE lines as sign-off. Verilator stops with an internal error (``V3Localize``) when the testbench
is traced, and with the testbench untraced the top netlist, inlined into it, lost its trace too. The
top's own activity is therefore the one that ``top_signoff_5`` measured over the same test and
window, and the partitions' comes from our run.

The first solver runs gave a VDD drop of 2.8% on a Metal1 row between ``u_channel0`` and
``u_channel1``. The database holds the flow's wire-estimate resistances (Metal1 1.367 ohm per
square, against 0.135 in the technology LEF), and the solver takes those. With the LEF's values
set, the figures above agree with sign-off's 0.70% and 0.68% at 1 times. Given 2.5 times the power,
``peak_maps.py`` fails (2.53% VDD, Metal1 at 92.1%), and a truncated SAIF stops
``peak_power.py``.

Not covered: OpenSTA keeps no window activity on the nets behind an SRAM output (645 pins at the
top, 464 in each partition), so their switching power is left out. The partitions' input ports are
charged to neither level. The top's drop at a partition's pins is the solver's single value for
that instance, so the maps draw each partition with one offset.
