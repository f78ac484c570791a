Peak workload power, IR drop and current density with the taps on the die edge (peak_power_4)
=============================================================================================

The method and scripts of ``peak_power_3``, on the databases that ``make signoff`` rebuilt and
signed off at 3dcae10 (runs ``edge_taps_1`` and ``edge_taps_2``), the top ``v10_eco3`` and the
partition ``b3_eco3``. ``make peak-power`` has no file prerequisites, so it ran from a second
clone at d703e66, whose build folder was a link to that run's; the scripts it runs differ from
3dcae10's only in ``tests/power_grid/peak_grid.tcl``, which cuts each tap's source square off at
the die edge::

   make peak-power NUM_CORES=3 ECO_VARIANT=b3_eco3 TOP_FINAL_VARIANT=v10_eco3
      (21 minutes, beside the top's own checks; exit 0)

A first start, beside the top's sign-off, stopped with ``FAIL peak_power: [Errno 2] No such file
or directory: .../build/signoff/bignay_ltm/report.json``, since the top's activity comes from its
sign-off run, which had not yet written its report.

The SRAM power comes from the kit's Liberty at the typical corner only, so every figure below is
an estimate. The maps in ``runs/peak_*.png`` are this run's.

Power at the typical corner (mW), as in ``peak_power_3``, since the cells are the same::

   mW                       Clock    Sequential Combinational         Macro         Total
   bignay_ltm own          85.991        51.717         1.912         0.461       140.076
   u_channel0              22.688        21.811         8.906        19.060        72.465
   u_channel1              22.688        21.799         8.874        19.061        72.421
   u_channel2              22.688        21.815         8.893        19.061        72.456
   u_channel3              22.688        21.809         8.884        19.061        72.441
   total                  176.741       138.950        37.471        76.703       429.860

Static drop at 1.25 x that power, both levels summed, the worst strap or via of the three layers
that carry the most, and each tap's current (sources at the taps' edge faces)::

   VDD: top level 13.34 mV (1.112%), partition level 1.54 mV (0.128%), summed 14.88 mV (1.240%, target 2%)
        worst Metal1 strap 30.8% of the DC limit (u_channel2), TopMetal2 29.2% (at the tap at 1,407.5),
        TopVia2 23.7%
        taps: north 108.32, 88.35, 101.71 mA; south 74.69, 74.71 mA (north 66.6%)
   VSS: top level 13.91 mV (1.159%), partition level 1.57 mV (0.131%), summed 15.48 mV (1.290%, target 2%)
        worst Metal1 strap 36.4% of the DC limit (top, at 222.3, 2,835.0), TopMetal2 32.7% (at the tap
        at 1,382.3), TopVia2 17.5%
        taps: north 60.68, 59.61, 62.05 mA; south 130.28, 135.13 mA (north 40.7%)

Every other layer stays under 6% (``build/peak_power``, the script's full listing). The worst tap,
VSS south at 1,382.3 um, carries 135.1 mA, 53% of the 256 mA that the specification gives a 16 um
TopMetal2 tap (Power grid and IR drop, Supply taps, where up to about 145 mA was expected).

Against ``peak_power_3`` (release 1.1, 9c34760) the summed drop moves from 1.046% to 1.240% on
VDD and from 1.036% to 1.290% on VSS, TopMetal2's worst share from 19.0% to 29.2% and from 16.2%
to 32.7%, and the worst Metal1 strap from 35.9% to 36.4%. The north edge now takes 66.6% of the
VDD current (58.3% before) and 40.7% of the VSS current (45.1%); the cause of that shift was not
analysed.
