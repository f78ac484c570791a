bignay_ltm fourth sign-off: the weak south feed
===============================================

The whole sign-off of the top after the last ECO stage was run again with the new edge-bus
procedures (variant ``v9_eco2_last2``)::

   make eco-antenna-top TOP_ANTENNA_VARIANT=v9_eco2_last2 NUM_CORES=8      (24a504e)
   signoff run signoff/bignay_ltm.toml -D variant=v9_eco2_last2 --record -j 8 --out build/signoff/top_signoff_4

Cause of the IR drop
--------------------

In ``top_signoff_3`` the south taps fed about 8% of the current and the drop was 1.62%. Feeding
the VSS grid from the south taps alone gave 4.60%, and every cell voltage was the north-only
solution plus a constant 35 mV, even next to the south taps. So the south bus reached the rest of
the grid only through the north end. We wrote the solver's network with ``write_pg_spice`` and
followed one strap (x = 668.68 to 684.68 um) from the south bus upwards::

   TopMetal2 (676.68, 45.0)  -> TM1 nodes, (669.54, 44.6), (683.26, 44.6)      bus cluster
   TopMetal2 (676.68, 55.0)  -> (676.68, 65.0) only                             strap chain
   TopMetal2 (683.54, 4572.92) -> (684.68, 38.0)  4.11 ohm                       one edge, south to north

The solver joins the nodes inside a shape greedily, each to its nearest node not yet visited
(``Shape::connectNodes`` in OpenROAD's PSM). Where a strap crosses a bus bar, its TopVia2 array
spanned the whole 16 um strap and made a cluster of nodes across it; the last node of that
cluster went sideways instead of on to the strap's next node, and the cluster was left joined to
the strap only by the edge to its far end. Every strap of both rails had this break at its south
end, the VDD straps at 113.4 um and the VSS straps at 50 um. The north ends happened to chain
through.

Fix
---

Where a strap crosses a bus bar its TopVia2 array is now two cuts wide, on the strap's centre
line, and between the straps a TopMetal2 bar joins its TopMetal1 copy by full arrays 1 um clear of
the straps (``flow/bignay_ltm/grid_procs.tcl``, used by the grid script and the last ECO stage).
The tap pins on a TopMetal2 bus now sit on the bar along the die edge, and the taps at a strap's
end span the TopMetal1 bus below. The buses' TopVia2 are drawn per bar, which also removes the
TopMetal1 notches of ``top_signoff_3``.

Trials on the same database, each with the sign-off's solver script and one change:

.. list-table::
   :header-rows: 1

   * - Sources, geometry
     - VSS drop
   * - south taps only, as routed
     - 4.60%
   * - south taps only, straps merged into one box each
     - 4.60%
   * - south taps only, strap cuts kept within 2.5 um of the centre
     - 1.20%
   * - all taps, strap cuts within 2.5 um of the centre at both ends
     - 0.68% (VDD 0.70%)

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - ``top_signoff_3``
     - ``top_signoff_4``
   * - IR drop VDD / VSS
     - 1.52% / 1.62%
     - 0.70% / 0.68%
   * - DRC
     - 2 Slt.c.TM2, 581 TM1.b
     - clean
   * - Setup / hold slack
     - +0.099 / +0.036 ns
     - +0.099 / +0.036 ns

The project's grid check on the same run (``tests/power_grid``) finds a drop of 0.88% (VDD) and
0.85% (VSS) at 1.25 x peak, the south taps feeding 43.9% and 54.9%, and at most 39.8% of the DC
limit (a Metal1 rail; TopVia2 22.8%, at the narrow arrays).

The verdict was SIGNOFF FAIL, 26 passed, and none of the four failures was a miss in the layout.
IR, DRC and mutants failed only on their pending rows, which nothing failed under any more. The
mutants run read the bench while the new tests were being added, and caught 27 of 30 against 26. The exceptions check
read the top constraints while they were being edited, and reported two exceptions without a
reason at lines that did not hold them. ``--only exceptions`` on the committed file passes.
