bignay_ltm second sign-off
==========================

The whole sign-off of the top after its first multi-mode ECO, on routed run 9 (variant ``v9_eco``,
flow of commit 34ff6f6, constraints of de6fc00) with the signed-off partition's views (``eco4``)::

   signoff run signoff/bignay_ltm.toml -D variant=v9_eco --record -j 12

Against the first run (``top_signoff_1``, run 7), crossings, gate-level runs and clocks now pass,
and 22 of the 27 checks that had ended pass, LVS among them. Lines from the rest::

   FAIL antenna     nets: 1 nets break an antenna rule: u_engine/net23786 on Metal2 at
                    u_engine/g_sram[0].u_smooth/u_sram/A_DIN[62] (ratio 392.96, at most 200.00)
   FAIL electrical  port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[18],
                    scan_in[19], scan_out[16], scan_out[19]
   FAIL slack       hold/func/fast_1p32V_m40C: -0.21501 ns, pix_in3_r[10] to u_channel3/pix_in_r[10];
                    34 of 20717 endpoints miss
                    hold/scan_shift/fast_1p32V_m40C: -0.26607 ns, pix_in3_r[10] to u_channel3/pix_in_r[10];
                    127 of 21400 endpoints miss
   OPEN ir          drop/VSS: 1.6062 % (at most 1), 19.3 mV at u_channel3 (1105.08, 500.548)
                    drop/VDD: 1.7967 % (at most 1), 21.6 mV at eco_clkbuf_slew_1 (1106.16, 3745.47)
   OPEN mutants     all: 73.333 % (at least 85), 22 of 30 caught
   FAIL drc         rule/Slt.c.TM1: 4 of 'Max. TopMetal1 width without requiring a slit = 30.00'
                    at (1054.68, 25.00), (1054.68, 83.90), (1054.68, 4550.38) and 1 more
                    rule/Slt.c.TM2: 2 of 'Max. TopMetal2 width without requiring a slit = 30.00'
                    rule/TM1.b: 8 of 'Min. TopMetal1 space or notch: 1.64 um' at (21.48, 112.09),
                    (71.88, 112.09), (122.28, 112.09) and 5 more

   SIGNOFF FAIL bignay_ltm (not signed off): 24 passed; failed: antenna, drc, slack, electrical;
   open: mutants, ir

Setup passes in every mode and corner (+0.098 ns), and the slew, capacitance and clock-pin misses
of run 9 are gone. This is the top's first finished DRC: the partitions and SRAMs pass at their own
level, and the top's own layout misses only on its edge buses.

Diagnosis. The hold misses are new: before the ECO run 9 missed hold by 12 ps at one pin. The
ECO gives slow clock pins a copy of their tree buffer after its hold repair, and two of the nets it
split are trunk nets of ``clk_pix`` above the partitions, so the partitions' clock arrived earlier
than the repair had timed. The ECO also keeps every port net as it is, so ports that meet logic
directly (four scan ports, where hold cells had been put) could not get a buffer. The antenna
violation is a long wire into an SRAM data input that the diode repair can't mend at the macro pin.

Fixes, for the next pass (variant ``v9_eco2``): the clock-pin step runs before the repair and
leaves every net that reaches a partition's clock pin alone; ports that meet logic get a buffer at
the port; and a short antenna stage (``make eco-antenna-top``) puts a buffer beside an SRAM input
that still breaks the rule, then repairs the buffer's own input with a diode where needed. A trial
of that stage on ``v9_eco`` moved the violation from the SRAM pin to the new buffer's input (ratio
358.9), which the diode repair, missing from the trial, now handles.

The DRC misses are all in the edge strips of ``top_route_8``. The 50 um and 55 um buses are wider
than the 30 um that TopMetal1 and TopMetal2 allow without slits, and the TopMetal1 bus ends 2 um
from the core, where the core's TopMetal1 straps reach within 1.37 um of it. The grid script now
builds each bus from bars of at most 28 um, 2 um apart, that the straps join, and keeps the
TopMetal1 bus 4 um from the core (commit after this record). A floorplan with it builds, but no
routed run has it yet, and its tap points move by 1 um, which the sign-off configuration will have
to follow.

The IR drop is the weak south feed of ``top_route_8``, plus a local 21.6 mV at a clock buffer
that the ECO placed in the channel between partitions 0 and 1, whose cell rails reach the grid
only near the channel's end, as the project's grid check found for the channel between partitions
2 and 3.
