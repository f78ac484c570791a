bignay_ltm routed runs 8 and 9
==============================

The first sign-off run of the top (``top_signoff_1``, run 7) left three physical causes behind its
misses: the flow's wire estimates were well below sign-off's extraction, the 12 um and 18 um edge
buses set most of the IR drop, and the scan inputs' constraints put a 4.4 ns hold miss at the first
flop of each chain. Runs 8 and 9 start from synthesis with the fixes of commits ef475d9 and
180741f. Run 8 uses the signed-off partition views (``eco``); run 9 uses the views of the partition
after its reset fix (commit 9b1e474), whose abstract is the same for ``eco2`` to ``eco4``.

Wire capacitance
----------------

``flow/common/net_layers.tcl`` and ``flow/common/layer_caps.py`` fitted run 7's extraction for the
4,682 nets over 200 um (median error 10%)::

   Metal2 1.703E-04  Metal3 1.666E-04  Metal4 1.737E-04  Metal5 1.405E-04  TopMetal1 1.310E-04 pF/um

The kit's Metal5 value is 0.857E-04, so a 711 um Metal5 net that fails sign-off at 138.9 fF was
estimated at about 61 fF and never repaired. ``flow/bignay_ltm/parasitics.tcl`` now sets the fitted
values times sign-off's 1.12 for the slow corner. A first version gave only capacitances, and
``set_layer_rc`` then cleared the resistance of Metal2 to Metal5 (PSM-0020 in run 8's final
report), so run 8's global-route repair saw no wire resistance on those layers. Run 9 has both.

Placement
---------

Timing-driven global placement no longer stops on ``rst_pix_n`` and is on again. Run 8 was placed
both ways from the same netlist:

====== ========================= ============ ============ ============= ==========
run    global placement          placed WNS   tree WNS     global route  overflow
====== ========================= ============ ============ ============= ==========
8      timing-driven             +0.150       -0.37        -0.18         0
8w     wire length only          -0.010       -0.29        +0.02         0
9      timing-driven             +0.021       -0.44        -0.92         0
====== ========================= ============ ============ ============= ==========

Figures are the flow's own (slow corner, merged flow constraints). Run 8w was stopped in detailed
routing once run 8 had routed. Run 9's global-route figure is the scan inputs under an
intermediate form of their constraints (both delays from the test clock's mean arrival, which puts
4.98 ns of clock latency under the crossings' 7.212 ns bound); commit 180741f keeps the maximum on
the ideal clock. Both runs route with no detailed-route violation after three antenna rounds.

Edge buses
----------

The strips grew from 40 to 120 um (die 2,100 x 4,640 um). Each holds a 50 um TopMetal2 bus over a
TopMetal1 copy and a 55 um TopMetal1 bus of the other rail. Sign-off's IR check on run 8::

   run 7: drop/VSS 1.9454 %, drop/VDD 1.8018 %
   run 8: drop/VSS 1.62 %,   drop/VDD 1.48 %

The edges now sit at 3.5 to 6 mV, but the die's middle is still 15 to 19 mV. The extraction of the
currents shows why: almost all of the current arrives from the north taps. The project's own grid
check (``tests/power_grid``) on run 8 finds the same split with its own solver::

   VDD: source TopMetal2 (701.88, 83.9) south: 11.005 mA, (1407.48, 83.9) south: 8.788 mA
        north 94.4%, south 5.6%
   VSS: source TopMetal2 (700, 25) south: 14.207 mA, (1400, 25) south: 14.455 mA
        north 91.9%, south 8.1%

So the north-south straps carry the whole die's current from one edge, and they, not the buses, now
set the drop. The cause of the weak south feed is not found yet. Trial analyses with OpenROAD's
default activity, with the straps' ends overlapping the south bus by 2 um and with the north or the
south taps removed, were inconclusive: with only the south taps kept, the cells nearest them still
showed the largest drop.

What was not run
----------------

Run 8w was not routed to the end. The cause of the weak south feed is open.
