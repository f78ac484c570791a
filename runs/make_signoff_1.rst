make signoff from a clean checkout
==================================

``make -k signoff NUM_CORES=6 SIGNOFF_JOBS=6`` in a fresh clone under ``/var/cache`` (started at
28c61b1; the clone took 6c8a40b before its top was synthesised, and 90d6d1c for the bench). It
built the partition (``b3``, one ECO pass ``eco4``, views) and the top (run ``v9``, ECO ``v9_eco2``,
last stage ``v9_eco2_last``) to GDS in about 2.5 hours, and stopped in the last stage's GDS merge::

   ERROR: RuntimeError: Not a floating-point value: TopMetal2 (line=239601, cell=, file=6_final.def) in Layout.read

The grid script of a fresh run keeps the edge buses' TopVia2 in a wire of their own. The last
stage removes and redraws those cuts, which left that wire empty, and OpenROAD wrote it as a bare
``+ ROUTED``. The redraw now removes empty wires (df07180). The last stage was then run again in the
clone (``make eco-antenna-top``), and the remaining steps of the ``signoff`` recipe were run by hand
with the same commands.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff`` ltm_channel (``eco4`` of the rebuild)
     - FAIL, 27 passed; electrical only: slew 0.600 ns at two SRAM ``A_DIN[12]`` pins (at most
       0.595), 65.4 fF on ``u_banks/u_even/u_sram/A_DOUT[36]`` (at most 64); setup +0.031 ns,
       hold +0.014 ns
   * - ``signoff`` bignay_ltm (``v9_eco2_last`` of the rebuild)
     - FAIL: setup -0.010 ns (func and mbist, slow, ``u_bist_seq/captured_index[2]`` to
       ``cmd_rdata[14]``); slew 0.656 ns at ``u_engine/u_global/u_sram/A_DIN[7]`` and up to
       70.9 fF on six of its ``A_DOUT`` pins; one clock pin at 170 ps at typical (at most 150);
       also ``levels`` (the rebuilt partition fails) and ``record`` (18,088 excepted endpoints
       against the recorded 18,248); DRC, IR, mutants, gate-level runs, LVS, crossings and the
       rest pass (25 of 30)
   * - ``tests/four_state``, ``tests/scan_shift`` at both levels
     - PASS
   * - ``tests/power_grid`` at both levels
     - PASS: partition 0.13%, top 0.87% at 1.25 x peak, south taps 54.8%
   * - ``tests/flat_timing``
     - FAIL: setup -0.575 ns in the scan modes (slow) from ``rst_pix_n`` into ``u_channel3``'s
       reset tree, and -0.010 ns in func; hold passes (+0.011 ns)

The signed-off databases came from longer chains: the partition's ``eco4`` from two ECO passes, and
the top's ``v9_eco3`` from three ECO passes, the later ones on sign-off's extraction of their
source. The rebuild's single passes read the flow's own extraction and leave the misses above.
In the rebuild's top, ``rst_pix_n`` reaches ``u_channel3`` through a ``sg13g2_buf_2`` that drives
0.373 pF with a 1.18 ns slew, which the partition's view does not carry into its reset pins.

Next work: a second partition ECO pass in ``make channel-final``, an ECO pass on sign-off's
extraction in the top's recipe, and a buffered ``rst_pix_n`` tree to the partitions.
