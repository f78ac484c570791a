make signoff from a clean checkout, fourth run
==============================================

A fresh clone under ``/var/cache`` at 609aafe, with an empty build folder and
``make -j2 -k signoff NUM_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``, invoked once. Since
``make_signoff_3`` the recipe had changed in two places, both meant to make the ECO passes converge:

- The partition runs a third ECO pass (``b3_eco3``), since pass 2's rerouting had left two SRAM
  inputs over the session's slew limit.
- The top's pass sizes up the buffer beside a partition input instead of putting another one in
  front of it. Inputs such as ``curve_addr[5]`` carry the partition's own wire to several SRAMs
  (0.197 pF in the view), which a ``sg13g2_buf_4`` drives at 0.34 ns against the 0.3 ns that the
  pass asks for, so each pass of ``make_signoff_3`` added one more ``buf_4`` in front of the same 8
  pins. On ``v10_eco3`` with sign-off's extraction the new code sized those 8 buffers to
  ``sg13g2_buf_8`` (0.17 to 0.18 ns at the pins), and a second call changed nothing.

The partition was built, signed off and released. The top's flow stopped at global route, so make
reached neither the top's ECO passes nor its sign-off.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Pass
     - Cells added or resized
     - SRAM pins over the session's limits after rerouting
   * - 1 (``b3_eco1``)
     - 46 slew buffers at SRAM pins, clock-buffer splits, scan-out port buffers, repair
     - 8 slew, 4 load
   * - 2 (``b3_eco2``)
     - 13
     - 2 slew (``u_banks/u_even/u_sram/A_DIN[51]``, ``A_DIN[52]``)
   * - 3 (``b3_eco3``)
     - 2 (buffers at those two pins)
     - none
   * - 4 (``b3_eco3_eco1``, by hand, stopped after its repair)
     - 0
     - not routed

Pass 4 was run once by hand on ``b3_eco3`` (``make .../b3_eco3_eco1/6_final.odb
CHANNEL_VARIANT=b3_eco3 NUM_CORES=2``, outside the recipe) and printed
``FLW-0974 0 cells added or resized (), 0 nets to route again``, so the recipe's passes converge at
the third.

``signoff run signoff/ltm_channel.toml -D variant=b3_eco3 --record``: SIGNOFF PASS, 28 checks;
setup +0.047 ns, hold +0.014 ns over every mode and corner, IR drop 0.105%, 29,010 placed cells,
72.9 mW, mutants 90% (control 80%). The worst SRAM input slew is 0.512 of 0.595 ns
(``u_banks/u_even/u_sram/A_BIST_DIN[37]``, 86%, against 95% in ``make_signoff_3``) and the worst
load 56.3 of 64 fF (``u_banks/u_even/u_sram/A_DOUT[41]``, 88%). With ``--release``
(``build/signoff/release_ltm_channel``) the same database gives SIGNOFF PASS, 29 checks, ``record``
20 of 20 included.

Top flow
--------

The top's flow ``v10`` stopped at global route::

   [ERROR GRT-0116] Global routing finished with congestion.
   Total          3589607        938737           26.15%             5 /  7 / 4699

The top's files were those of ``make_signoff_3`` except the partition-input code above, which at
placement behaves as before; the only input that differed was the partition's views, whose
timing had moved by picoseconds with pass 3 (pin capacitances and the LEF are equal). Global
placement followed ``make_signoff_3`` closely for its first routability iterations (overflow
1510.2 against 1509.5) and then parted from it. Routability-driven placement never reached its
target in either run (weighted congestion about 1.34 against the router's 18% use); in
``make_signoff_3`` a divergence check reverted it at iteration 1501 with cells less spread, while
here it ran on to iteration 2337 with 14.75% of cell inflation. The spread band stretched its nets:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make_signoff_3``, ``v10``
     - this run, ``v10``
   * - Slew violations after global placement
     - 41
     - 2,239
   * - Buffers that design repair inserted after placement
     - 2,085 in 73 nets
     - 5,638 in 1,988 nets
   * - Partition inputs over 0.3 ns after placement
     - 7
     - 177
   * - Global route: wire, overflow
     - 5.89 m, 0
     - 8.38 m, 4,699 (over ``u_channel1``, y 3,000 to 3,600 um)

A flow whose routability turns on picoseconds in a view it reads can't be rebuilt with confidence,
so routability-driven placement is now off at the top (6417586). Two placements were tried on
pass 3's views, each to global route at 7 threads in the working tree: with routability-driven
placement off (``v11a``), and with timing-driven placement off (``v11b``). In ``v11b`` design repair
after placement found 2,331 slew and 544 fanout violations and inserted 12,697 buffers in 2,345
nets (27 minutes), since no placer's repair had buffered the large nets; it was stopped at the
start of the clock tree. ``v11a`` converged at iteration 427:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make_signoff_3``, ``v10``
     - routability-driven placement off (``v11a``)
   * - Slew violations after global placement
     - 41
     - 526
   * - Buffers that design repair inserted after placement
     - 2,085 in 73 nets
     - 2,919 in 543 nets
   * - Global route: wire, overflow, Metal2 use
     - 5.89 m, 0, 37.0%
     - 5.93 m, 0, 36.4%
   * - Setup / hold after global route's repair (flow constraints, slow)
     - -0.74 / -0.13 ns
     - -0.51 / -0.09 ns

The placer's worst slack, -20 ns in every run, comes from the scan-enable net, which is unbuffered
during global placement (285 ns to the divider's ``SCE`` pins at placement); design repair then
buffers it.

Top at 6417586, in the working tree
-----------------------------------

Not a rebuild from a clean checkout: ``v11a`` (routed at 14 threads after a restart at detailed
route) and its ECO passes were built in the working tree on the clone's partition views
(``b3_eco3``), by ``make top-final TOP_VARIANT=v11a NUM_CORES=14`` with the partition's abstract
marked up to date (``-o``), to try the new placement and the new partition-input code before the
next clean run. Figures are the worst over every mode and corner in each ECO session.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup before / after (ns)
     - Hold before / after (ns)
     - Cells new or resized
     - Partition inputs buffered / buffers sized up
   * - ``v11a_eco1``
     - flow's nominal extraction
     - +0.209 / +0.087
     - -0.187 / +0.051
     - 321
     - 76 / 25
   * - ``v11a_eco2``
     - sign-off's extraction of ``v11a_eco1``
     - -0.008 / +0.119
     - +0.001 / -0.098
     - 163
     - 8 / 0
   * - ``v11a_eco3``
     - sign-off's extraction of ``v11a_eco2``
     - +0.163 / +0.163
     - -0.004 / +0.050
     - 54 (27 hold buffers)
     - 3 / 0

No pass buffers a partition input twice any more: the inputs that pass 1 buffered and sized stay
within 0.3 ns, and passes 2 and 3 find a few new ones that rerouting slowed. The passes still do
not converge, since each reroute moves hold slack by some tens of ps around the 0.05 ns margin.

Pass 2's figure after repair, -0.098 ns at ``u_channel3/pix_in_g[9]`` in a scan-shift scene at the
fast corner, is the ECO session's own: OpenSTA on ``v11a_eco1`` with sign-off's extraction, one mode
and one corner at a time as sign-off times them, gives that pin +0.114 ns in ``scan_shift`` and
+0.232 ns in ``scan_capture`` at the fast corner, and pass 3, on sign-off's extraction of pass 2,
read -0.004 ns over the whole design before its repair. The repair of pass 2 stopped on that pin
(``RSZ-0064 Unable to repair all hold checks within margin``) with 106 endpoints under the margin
and one cell resized; pass 3 repaired them. Why the multi-scene session reads that port path
0.2 ns worse than sign-off has not been found.

A fourth pass by hand on ``v11a_eco3`` with sign-off's extraction (outside the recipe, stopped
after its repair) read setup +0.164 ns and hold +0.045 ns, buffered one partition input and added
one hold buffer: ``FLW-0980 2 cells new or resized``.

``signoff run -j 14 signoff/bignay_ltm.toml -D variant=v11a_eco3 -D channel_views=...b3_eco3`` in
the working tree, stopped at the session's landing with its DRC deck still running after 75
minutes, so it gives no verdict. Every other check had ended; all passed except ``lvs``, which
could not find the partition's sign-off in the working tree's build folder::

   PASS  electrical   37 of 37 items passed
   PASS  slack        78 of 78 items passed
   PASS  clocks       32 of 32 items passed
   PASS  constrained  33 of 33 items passed
   PASS  sdc          44 of 44 items passed
   PASS  ir            2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants       2 of 2 items passed
   ERROR lvs          12 of 13 items passed
           error inside/ltm_channel: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

With the clone's sign-off of ``b3_eco3`` linked into the build folder,
``--only lvs,levels`` (``build/signoff/lvs_v11a_eco3``) gave ``PASS lvs 12 of 12`` and
``PASS levels 1 of 1``. The own checks were not run on ``v11a_eco3``.

Not run or open
---------------

- No single uninterrupted ``make signoff`` at one commit signs off both levels. The next step is
  one clean run at 6417586 or later; it needs about five hours.
- The top's ECO passes do not converge exactly (pass 3 adds 27 hold buffers, a fourth 2 cells).
- The top's DRC and own checks were not run to the end on a top built with routability-driven
  placement off.
- ``runs/signoff.csv``: the partition's rows come from this run's sign-off of ``b3_eco3``; the
  top's rows are still those of ``v10_eco3`` in ``make_signoff_3``.
