ltm_channel SRAM clock advance
==============================

Two clock trees were built from the same ``3_place.odb``. The stock tree put the SRAM clock pins
on the tree builder's macro tree. The second run takes the eight SRAM clock pins off the net
before ``clock_tree_synthesis`` (``flow/common/pre_cts.tcl``) and hangs each SRAM on its own
``sg13g2_buf_8`` after it (``flow/common/sram_clock.tcl``), driven from the free-running tree net
that times closest to 0.7 ns before the registers' mean arrival.

::

   stock:    SRAM A_CLK arrivals 3.627 to 3.708 ns, registers mean 3.624 (func SDC, slow)
             [INFO RSZ-0032] Inserted 354 hold buffers.
   advance:  [INFO FLW-0961] u_banks/u_even/u_sram: ... advance 0.625 ns
             [INFO FLW-0961] u_banks/u_odd/u_sram: ... advance 0.615 ns
             [INFO FLW-0961] u_histogram/u_sram/u_sram: ... advance 0.717 ns
             [INFO RSZ-0032] Inserted 177 hold buffers.

With the stock tree the SRAMs were clocked with the registers, so the SRAM input hold of 0.85 to
1.05 ns at the slow corner fell on the repair.

======== ============= ========== ========= ====== =============
run      hold buffers  setup WNS  hold WNS  util   tree step
======== ============= ========== ========= ====== =============
stock    354           +0.06      +0.05     52.6%  0:34
advance  177           +0.06      +0.05     52.3%  4:40
======== ============= ========== ========= ====== =============

Not checked: the remaining 177 hold buffers were not sorted by endpoint kind (scan shift paths,
with ``scan_en`` free in the flow, and link inputs take part of them). The odd bank got 0.615 ns,
which leaves its data-in hold 0.03 ns short after routing (see the routed run).
