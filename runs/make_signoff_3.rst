make signoff from a clean checkout, third run
=============================================

A fresh clone under ``/var/cache`` with an empty build folder, on a replaced machine, with
``make -j2 -k signoff NUM_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``. It started at d9fe6c2,
whose only change since ``make_signoff_2`` is the top's scan-port budget (below). Make was invoked
three times in the clone, each time after a fix at its cause that the clone then pulled:

- The first invocation built the partition (flow ``b3``, ECO passes ``b3_eco1`` and ``b3_eco2``,
  views) and signed it off, then built the top's flow ``v10``. The top's first ECO pass stopped
  while reading the ``func`` constraints (``STA-2204 get_property NULL is not an object``): the new
  scan-port walk met an unconnected buffer output, whose net OpenROAD gives as ``NULL``. The walk
  now skips it (d415275). The walk is called only in ``func`` and ``mbist``, so the flow ``v10``,
  which reads the constraints in their ``flow`` mode, is what d415275 would have built.
- The second invocation (d415275) ran ECO passes 1 and 2, sign-off's extraction between them, and
  the top's sign-off of ``v10_eco2``. That failed one electrical item, ``u_engine/u_global/u_sram/A_DOUT[22]``
  at 64.2 fF against 64 fF (below). A third ECO pass on sign-off's extraction of pass 2 joined the
  recipe (b83a995), and the second invocation was stopped before its own checks.
- The third invocation (b83a995) ran that extraction, pass 3 (``v10_eco3``), the top's sign-off and
  the own checks.

None of the three commits touches a file that the partition's stages read. The partition and the
top's flow were built once.

Partition
---------

The partition repeats ``make_signoff_2`` exactly, at 8 threads where that run used 12: the same ECO
log lines (8 slew and 4 load pins over the session's limits after pass 1, 2 slew pins after pass 2)
and the same figures. ``signoff run signoff/ltm_channel.toml -D variant=b3_eco2``: SIGNOFF PASS, 28
checks, setup +0.048 ns, hold +0.014 ns, IR 0.105%, 29,008 placed cells, 72.9 mW. With
``--release`` (``build/signoff/release_ltm_channel``) the same database gives SIGNOFF PASS with 29
checks, ``record`` included.

The ECO passes were run twice more by hand on a copy of ``b3_eco2`` (``make eco-channel
CHANNEL_VARIANT=b3_eco2 NUM_CORES=2``, outside the recipe):

.. list-table::
   :header-rows: 1

   * - Pass
     - Cells added or resized
     - SRAM pins over the session's limits after rerouting
   * - 3 (``b3_eco2_eco1``)
     - 2 (slew buffers at ``u_banks/u_even/u_sram/A_DIN[51]``, ``A_DIN[52]``)
     - none
   * - 4 (``b3_eco2_eco2``)
     - 0
     - none

So the partition's passes converge at the third; the recipe still runs two.

Scan ports of the top
---------------------

In ``make_signoff_2`` the top failed ``sdc`` and ``constrained`` because its scan chain 18 began
and ended on TAP flops, which run on ``clk_test`` in ``func`` and ``mbist``, while the constraints
budgeted every scan port as a crossing with hold cut. The constraints now walk from the
``clk_test`` port through buffers and inverters to the flops that it clocks without a mux, and
from those flops' ``SCD`` and ``Q`` pins through buffers and delay cells to the scan ports. A port
found so is budgeted at the tester clock's mean arrival and timed for hold; the others stay
crossings. The walk reads the netlist, not the clock network, so that it gives the same ports in
every mode of the ECO's multi-mode session. In this run chain 18 starts on
``u_tap/cmd_wdata[11]`` and ends on a functional flop, so only ``scan_in[18]`` is a tester port
(hold +0.06 ns at the slow corner before repair, on ``v10``). ``sdc`` (44 of 44) and
``constrained`` (33 of 33) pass on ``v10_eco2``.

Top ECO passes
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup before / after (ns)
     - Hold before / after (ns)
     - Cells new or resized
     - SRAM and partition-pin load buffers
     - Partition inputs buffered
   * - ``v10_eco1``
     - flow's nominal extraction
     - -0.269 / +0.041
     - -0.309 / +0.052
     - 345 (203 hold buffers)
     - 32
     - 47
   * - ``v10_eco2``
     - sign-off's extraction of ``v10_eco1``
     - -0.039 / +0.142
     - +0.004 / +0.057
     - 57 (7 hold buffers)
     - 9
     - 22
   * - ``v10_eco3``
     - sign-off's extraction of ``v10_eco2``
     - +0.151 / +0.151
     - +0.057 / +0.057
     - 11
     - 1
     - 8

Figures are the worst over every mode and corner in the ECO session. Pass 1 repaired more hold
than in ``make_signoff_2`` (203 buffers against 129), among them the tester path from
``scan_in[18]``.

Pass 2 left ``u_engine/global_dout[22]``, the net from the global-curve SRAM's ``A_DOUT[22]`` to
its capture register, alone, since it read under 90% of the pin's limit. Its rerouting of
neighbouring nets then lengthened that net: sign-off's extraction gives it 42.6 fF of wire after
pass 1 and 55.0 fF after pass 2, so the pin saw 64.2 fF::

   FAIL  electrical   33 of 37 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_engine/u_global/u_sram/A_DOUT[22] 64.2 fF (at most 64)

Every other check of ``v10_eco2`` that had finished passed (slack 78 of 78, clocks, sdc,
constrained, IR, LVS, gate-level runs, crossings, equivalence). Pass 3 put a buffer beside that
pin.

Passes 3 and 4 do not converge either. Pass 4 was run once by hand on ``v10_eco3`` with sign-off's
extraction of it (outside the recipe, stopped after its repair): it changed 8 cells, all of them
buffers beside partition inputs, and no timing or electrical figure moved (setup +0.151 ns, hold
+0.057 ns). Every pass buffers the same few inputs again, so chains of buffers grow in front of
``u_channel2/rst_pix_n``, ``u_channel2/bist_half`` and ``u_channel1/curve_valid``. These inputs
fan out widely inside the partition, and a ``sg13g2_buf_4`` beside the pin does not bring their
slew under the 0.3 ns that the pass asks for. The pass should size such a buffer up rather than
add another one in front of it.

Top sign-off
------------

``signoff run signoff/bignay_ltm.toml -D variant=v10_eco3 -D channel_views=...b3_eco2 --record``
(8 jobs, commit 58a586b)::

   PASS  electrical   37 of 37 items passed, 381 s
   PASS  slack        78 of 78 items passed, 387 s
   PASS  constrained  33 of 33 items passed, 649 s
   PASS  sdc          44 of 44 items passed, 649 s
   PASS  drc          3 of 3 items passed, 2774 s
   SIGNOFF PASS bignay_ltm: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Setup +0.151 ns and hold +0.057 ns over every mode and corner; worst SRAM input slew 0.526 of
0.595 ns (``u_engine/u_global/u_sram/A_WEN``, 88%) and load 56.6 of 64 fF
(``u_engine/g_sram[1].u_raw/u_sram/A_DOUT[13]``, 88%); clock pins at most 122 ps at typical; IR
drop 0.761% (VDD) and 0.729% (VSS); 70,361 placed cells; 431 mW; mutants 90%, control 90%. ``lock``
is not applicable in the clone, which has no lock folder beside it.

Own checks
----------

``make signoff`` ended with ``make signoff: both levels and the own checks pass`` (exit 0):

- four-state: PASS.
- Scan shift: PASS at both levels (partition 4 chains, longest 693; top 20 chains, longest 2,476).
- Flat timing across both levels, from both sign-off runs' netlists and extractions::

     mode         corner            setup_wns    setup_tns   hold_wns     hold_tns
     func         slow_1p08V_125C       0.048        0.000      0.107        0.000
     scan_shift   slow_1p08V_125C       0.047        0.000      0.107        0.000
     func         fast_1p32V_m40C       2.363        0.000      0.057        0.000
     scan_shift   fast_1p32V_m40C       4.490        0.000      0.054        0.000

  (``scan_capture`` and ``mbist`` equal ``scan_shift`` and ``func``; no endpoint unconstrained.)
  Flat hold is +0.054 ns or more in every mode.
- Power grid at 1.25 x peak: partition drop 0.13%, worst Metal1 rail at 30.8% of the DC limit;
  top drop 0.95% (VDD) and 0.91% (VSS), worst Metal1 rail at 43.6% (VSS), north taps 56.1% and
  south taps 43.9% of VDD's current.
- Floorplan and scan targets on the routed databases: PASS.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make_signoff_1``
     - ``make_signoff_2``
     - ``make_signoff_3``
   * - Partition verdict
     - FAIL, 27 of 28 (electrical)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks (29 with ``--release``)
   * - Partition setup / hold
     - +0.031 / +0.014 ns
     - +0.048 / +0.014 ns
     - +0.048 / +0.014 ns
   * - Partition worst SRAM slew / load
     - 0.600 ns / 65.4 fF (fail)
     - 0.563 ns / 56.3 fF
     - 0.563 ns / 56.3 fF
   * - Top variant
     - ``v9_eco2_last``
     - ``v10_eco2``
     - ``v10_eco3``
   * - Top verdict
     - FAIL, 25 of 30
     - FAIL, 27 of 29 (sdc, constrained)
     - SIGNOFF PASS, 29 checks
   * - Top setup / hold
     - -0.010 / +0.036 ns
     - +0.063 / +0.052 ns
     - +0.151 / +0.057 ns
   * - Top worst SRAM slew / load
     - 0.656 ns / 70.9 fF (fail)
     - within limits
     - 0.526 ns / 56.6 fF
   * - Top clock-pin slew at typical
     - 170 ps (fail)
     - 116 ps
     - 122 ps
   * - Top IR drop (VDD / VSS)
     - passed
     - 0.73%
     - 0.761% / 0.729%
   * - Flat timing
     - FAIL (-0.575 ns)
     - not run
     - PASS (setup +0.047, hold +0.054 ns)


Not run or open
---------------

- No single uninterrupted ``make signoff`` at one commit: this run took four invocations of make
  in one clone (the third went straight to the own checks and was stopped within a minute, since
  the top's sign-off mark of ``v10_eco2`` was newer than pass 3's database; the marks now name
  their variants, 58a586b).
- The ECO passes converge at neither level in the recipe (partition: a third pass changes two
  cells; top: every pass buffers the same partition inputs again).
- ``v10_eco2``'s own checks did not run past four-state, both scan shifts (pass) and the start of
  flat timing, since the invocation was stopped for pass 3.
- ``signoff run --release`` ran on the partition only; the top's release run was stopped when
  ``v10_eco2`` failed, and was not repeated on ``v10_eco3``.

``runs/signoff.csv`` comes from this run: the partition's rows from its sign-off in the first
invocation, the top's from the sign-off of ``v10_eco3`` (both with ``--record``). The
configurations default to ``b3_eco2`` and ``v10_eco3``, the variants that ``make`` builds.
