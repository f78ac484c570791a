ltm_channel routed again with hold repair after the tree only
=============================================================

The first routed partition (``channel_route``) missed setup on 11 curve-link inputs through delay
cells that the hold repair at global route had added, and the odd bank's data-in missed hold at
the slow corner. Global-route parasitics made the input registers' hold look short, so the flow now
repairs hold only after the tree, and global route repairs setup only, followed by antenna repair
(``flow/common/post_global_route.tcl``). The SRAM clock advance target went from 0.7 to 0.8 ns, and
all three SRAMs were measured 0.77 to 0.78 ns early. RTL of commit 0183a99, flow of commit
4e10021 (plus a comment in ``flow/common/rows.tcl``).

::

   5_1_grt:   GRT-0096 Total 826642 177075 21.42% 0 / 0 / 0
              [INFO RSZ-0040] Inserted 297 buffers.  [INFO GRT-0015] Inserted 83 diodes.
   5_2_route: [INFO DRT-0199] Number of violations = 0.  ANT-0002 Found 0 net violations.
   6_final:   func worst slack max +0.168, min +0.050; scan_shift +3.650 / +0.046

=== ======= ====== ========= ========= ============== ======== ==== ======= ==========
run stage   util   WNS (ns)  TNS (ns)  hold (ns)      overflow DRC  antenna hold cells
=== ======= ====== ========= ========= ============== ======== ==== ======= ==========
1   6_final 52.5%  -0.362    -2.440    -0.028 (slow)  0        0    0       201
2   4_cts   52.3%  +0.02     0         +0.050         -        -    -       183
2   5_1_grt -      -0.450    -         not repaired   0        -    0       +0
2   6_final 52.5%  +0.168    0         +0.050         0        0    0       183
=== ======= ====== ========= ========= ============== ======== ==== ======= ==========

Design area 727,990 um2, 91 antenna diodes. Views: clk_pix insertion 0.940 ns fast, 1.305 ns
typical, 1.995 ns slow; LEF 1,900 x 760 um.

Not checked here: these figures come from the flow's single nominal SPEF; sign-off's minimum RC at
the fast corner may take the +0.050 ns of hold. The partition's insertion delay (about 2.0 ns at
slow, 1.1 ns of it from the clock pin at the south-west edge through the clock mux to the tree's
root) was not reduced. ``tests/check_floorplan.tcl`` follows scan chains only through buffers, so
it fails on databases after hold repair, where chains pass delay cells; CI runs it on
``3_3_place_gp``, where it passes.
