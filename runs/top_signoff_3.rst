bignay_ltm third sign-off
=========================

The whole sign-off of the top after the second ECO pass and the last ECO stage, on routed run 9
(variant ``v9_eco2_last``) with the signed-off partition's views (``eco4``)::

   make eco-top TOP_VARIANT=v9 TOP_ECO_VARIANT=v9_eco2          (eco.tcl of 49bb05c)
   make eco-antenna-top TOP_VARIANT=v9 TOP_ECO_VARIANT=v9_eco2 TOP_ANTENNA_VARIANT=v9_eco2_last
                                                                  (eco_antenna.tcl, eco_buses.tcl of 4aa0e81)
   signoff run signoff/bignay_ltm.toml -D variant=v9_eco2_last --record -j 14

The second pass split clock nets before its repair and left every net that reaches a partition's
clock pin alone; the last stage redrew the edge buses as bars of at most 28 um, 4 um from the
core, put a buffer beside the SRAM input whose antenna the diode repair could not mend and a diode
at that buffer's input, and buffered every port that met logic (the ports' hold cells, and the
diodes that the antenna rounds had added on some register-port nets, counted as logic, so a few
register ports got a second buffer).

Results
-------

Slack, electrical limits and antennas now pass every item. Each of the three checks still reads
FAIL in this run, on one item only, because the pending rows written after ``top_signoff_2`` were
still in the file::

   FAIL antenna     pending/*: nothing fails under the pending row bignay_ltm:antenna: remove the row
   FAIL electrical  pending/port_buffers: nothing fails under the pending row
                    bignay_ltm:electrical:port_buffers: remove the row
   FAIL slack       pending/*: nothing fails under the pending row bignay_ltm:slack: remove the row

The rows are removed in the commit that records this run. Checks that pass: lock, design, size,
placement, bench, structure, equiv, grid, crossings, parasitics, corners, coverage, macros,
exceptions, clocks, constrained, sdc, gatesim, power, routing, rtl and lvs. Open as before::

   OPEN ir          drop/VSS: 1.6215 % (at most 1), 19.5 mV at u_channel3 (1105.08, 500.548)
                    drop/VDD: 1.5218 % (at most 1), 18.3 mV at u_channel3 (1105.08, 500.391)
   OPEN mutants     all: 73.333 % (at least 85), 22 of 30 caught

The verdict::

   SIGNOFF FAIL bignay_ltm (not signed off): 24 passed; failed: antenna, slack, electrical;
   open: mutants, ir, drc

DRC changed with the redrawn buses::

   OPEN drc         rule/Slt.c.TM2: 2 of 'Max. TopMetal2 width without requiring a slit = 30.00'
                    at (1392.14, 25.00), (1567.84, 4615.00)
                    rule/TM1.b: 581 of 'Min. TopMetal1 space or notch: 1.64 um' at (1054.68, 81.91),
                    (1678.80, 4552.38), (1628.40, 4552.38) and 578 more

The TopMetal1 slit markers are gone. The two TopMetal2 markers sit on tap pins, whose 20 x 50 um
boxes span the gap between the bus bars; the grid script draws the tap pins the same way, so it
needs the same fix (a pin on one bar). The TopMetal1 notches come from the last ECO stage only:
it removed the TopVia2 cuts whose centres fell in a new gap, but cuts just beside a gap keep
enclosures that reach into it. The grid script centres its cuts in each bar, so a fresh run would
not have them; none has been routed. Setup slack +0.099 ns, hold +0.036 ns, power 418.4 mW.

The project's own checks on the same database: scan shift passes through all 20 chains; the grid
check finds at most 61.1% of the DC limit (a Metal1 rail) and a drop of 2.03% at 1.25 x peak
with its own solver, the south edge feeding 8.1% (VDD) and 8.4% (VSS) against the 10% it asks;
flat timing across the hierarchy misses by -0.025 ns (recovery from ``u_reset_pix`` into the frame
job, func, slow) and -0.049 ns hold (fast), where the sign-off with the partition's Liberty views
passes.
