Peak workload power, IR drop and current density on release 1.1 (peak_power_3)
==============================================================================

The method and scripts of ``peak_power`` and ``peak_power_2``, run in the clone of
``make_signoff_6`` (commit 9c34760) on the databases that it rebuilt and signed off, the top
``v10_eco3`` and the partition ``b3_eco3``::

   make peak-power NUM_CORES=3      (17 minutes, beside the top's release run)

The SRAM power comes from the kit's Liberty at the typical corner only, so every figure below is
an estimate. The maps in ``runs/peak_*.png`` are this run's.

Power at the typical corner (mW)::

   mW                       Clock    Sequential Combinational         Macro         Total
   bignay_ltm own          85.991        51.717         1.912         0.461       140.076
   u_channel0              22.688        21.811         8.906        19.060        72.465
   u_channel1              22.688        21.799         8.874        19.061        72.421
   u_channel2              22.688        21.815         8.893        19.061        72.456
   u_channel3              22.688        21.809         8.884        19.061        72.441
   total                  176.741       138.950        37.471        76.703       429.860

Static drop at 1.25 x that power, both levels summed, and the worst strap or via of each rail::

   VDD: top level 11.01 mV (0.917%), partition level 1.54 mV (0.128%), summed 12.55 mV (1.046%, target 2%)
        worst Metal1 strap 30.8% of the DC limit (u_channel2), TopVia2 23.6%, TopMetal2 19.0%
        taps: north 92.36, 56.06, 100.51 mA; south 89.08, 89.00 mA (north 58.3%)
   VSS: top level 10.86 mV (0.905%), partition level 1.57 mV (0.131%), summed 12.43 mV (1.036%, target 2%)
        worst Metal1 strap 35.9% of the DC limit (top, at 222.3, 2835.0), TopVia2 17.8%, TopMetal2 16.2%
        taps: north 69.03, 66.02, 69.77 mA; south 121.29, 127.92 mA (north 45.1%)

Against ``peak_power_2`` on release 1.0 the total moves from 429.8 to 429.9 mW and the summed drop
from 1.045%/1.036% to 1.046%/1.036%.
