bignay_ltm global routing
=========================

The placed top of ``top_place`` run 5 overflowed at global route, and two more placements
followed before it routed. Every run here uses the RTL of commit 0183a99 and the partition's
views. Run 7 was placed and globally routed with the flow of commit bd4db4e, and detailed-routed
with the hook of commit 55582f4. Run 5 had the partition's routing reserve (Metal2 0.65, Metal3 0.5, 0.15 above), and its
congestion sat in the west corridor beside partition 1 and over partition 1 itself, which has
no capacity on any layer::

   5_1_grt (run 5): [INFO GRT-0101] Running extra iterations to remove overflow.
                    congestion-10.rpt: 10,968 gcells over (10,000 vertical), mostly y 2,900 to
                    3,400 um across the whole partition; nets mostly u_regfile and u_engine

The floorplan stage stores the layer reserve in the database, so a changed ``FASTROUTE_TCL``
only took effect once ``pre_global_route.tcl`` applied it again. With the top's own reserve
(Metal2 and Metal3 0.3, 0.1 above), the same placement went down to 2,379 gcells over, now at
the corridor's south end (x 0 to 300 um, y 2,800 to 3,200 um), where partition 1's links join
partition 0's and the north-edge signals on their way into the band. The extra iterations did
not converge (4,286 gcells after the second round), so we stopped the run.

Run 6 also kept placement out of the 50 um east margin beside the partitions, where about 700
engine and status cells had been placed. It came down to 1,396 gcells and went back up to 2,067
in the extra iterations, all at the corridor's south end again. The corridor therefore had too
few tracks for the nets that must pass the partitions on the west. Run 7 widens it from 100 to
150 um (die 2,100 x 4,480 um) and routes with no overflow::

   5_1_grt (run 7): [INFO GRT-0096] Final congestion report:
                    Total  3172057  670109  21.13%  0 / 0 / 0
                    [INFO GRT-0015] Inserted 138 diodes.
                    [INFO ANT-0002] Found 0 net violations.

===== ================================ ============ ================ ====================
run   change                           die (um)     gcells over      setup / hold (ns)
===== ================================ ============ ================ ====================
5     partition's reserve              2,050        10,968 (it. 10)  -
5a    top's reserve                    2,050        2,379 (it. 25)   -
6     east margin kept free            2,050        1,396 (it. 20)   -
7     corridor 150 um                  2,100        0                -0.23 / -0.20
===== ================================ ============ ================ ====================

Slack in the last row is the flow's own figure after the setup repair at global route, with the
flow SDC and global-route parasitics (hold at the fast corner). Run 7 placed at -0.327 ns and
took 1,375 hold buffers after the tree (runs 4 and 5 took 2,392 and 2,245, most of them on scan
shift paths). Runs 5a and 6 were stopped in global routing, so they have no timing figure.

Detailed routing
----------------

The first detailed route of run 7 stopped improving at 156 Metal3 shorts after six iterations and
kept them through all 64::

   5_2_route: [INFO DRT-0199]   Number of violations = 156.
              Viol/Layer Metal3 / Short 156
   5_route_drc.rpt-50.rpt: srcs: obstruction ... net:net6831
              bbox = (2050.0000, 450.9800) - (2050.5000, 451.1800) on Layer Metal3

Every marker sat at x = 2,050.0 to 2,050.5 um, the east edge of a partition, where the
``pix_out`` pins are. ``flow/bignay_ltm/pdn.tcl`` covers each partition with a routing blockage
that leaves the pins free, but it measured the pins' depth from the west edge only. The east pins
gave a depth of the whole partition width, and the blockage came out as a 0.5 um strip across
the east pins, with nothing over the rest of the outline. The blockage now leaves both edges clear.
The blockage is not drawn in the GDS, so these were router conflicts, not shorts in the layout.
The routing of run 7 was started again from its global route, with a hook before detailed routing
(``pin_keepouts.tcl``) that removes any top blockage touching a partition pin::

   [INFO FLW-0981] 24 blockages over partition pins removed

The second detailed route converged, and three rounds of antenna repair followed::

   5_2_route: [INFO DRT-0199]   Number of violations = 30625.   (iteration 0)
              [INFO DRT-0199]   Number of violations = 0.       (iteration 8)
              [INFO GRT-0015] Inserted 120 diodes. ... Inserted 13 diodes. ... Inserted 1 diodes.
              [INFO DRT-0199]   Number of violations = 0.
              [INFO ANT-0002] Found 0 net violations.
              Design area 7417863 um^2 81% utilization.

Detailed routing took 38 minutes on 12 threads, antenna rounds included. The final report, GDS,
timing ECO and sign-off of this database had not finished when this record was written.
