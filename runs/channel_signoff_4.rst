ltm_channel sign-off after the reset fix
========================================

The top's gate-level runs failed because a register behind a closed clock gate kept its start value
through a reset that was low from power-up: with no falling edge on the channel's ``rst_n``, the
gated register only takes the reset at a clock edge, and its gate stayed closed. Commit 9b1e474
keeps every clock gate in the partition open while the channel is in reset. The partition was then
built again (variants ``b2``, ``b3``, ``eco3`` and ``eco4``) and signed off::

   signoff run signoff/ltm_channel.toml -D variant=eco4 --record -j 4

   SIGNOFF PASS ltm_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Path to the pass
----------------

=========== ============================================ ================ =====================
variant     what changed                                 slow setup (ns)  other misses
=========== ============================================ ================ =====================
``b2/eco2`` RTL of 9b1e474, flow as before               -0.080           none
``b3/eco3`` setup repair margin 0.2 ns from 3_4 on       -0.029 (SCD)     SRAM A_DIN slew 0.600,
                                                                          A_DOUT 65.4 fF
``eco4``    second ECO pass: SRAM pins, sizing only      -0.025 (SCD)     none
``eco4``    SCD pins false in func and mbist             +0.040           none
=========== ============================================ ================ =====================

``b3`` reuses ``b2``'s results up to global placement, which only the margin's later stages
change, so its pins and abstract are the same as ``b2``'s and the top's run 9 could proceed on
``eco2``'s views. The worst path of ``eco2`` was 30 levels of interpolator arithmetic
(``y_low_top11[8]`` to ``gain[20]``); the margin fixed it. What remained was a scan path, from
``y_low_top11[8]`` to the SCD pin of ``y_high_top11[4]`` through 20 hold buffers, timed in
``func`` although ``scan_en`` is 0 there. The SCD checks of the kit's scan flops do not depend on
SCE, so the constraints now make paths into SCD pins false in ``func`` and ``mbist``. The proof is
the equivalence check of the same run, which compares the netlist with ``scan_en`` at 0 against
the RTL and passes.

The ECO's sizing step found two endpoints within its margin and sized three cells. Buffering on
the routed database stops in the resizer (RSZ-0074, no tree from global routes), and pin swapping
crashed it, so the step only sizes up.

Figures (``runs/signoff.csv``)
------------------------------

================================== =========================
setup, slow corner                 +0.040 ns (func, mbist)
hold, fast corner                  +0.011 ns (scan_capture)
static IR drop                     0.105% (1.26 mV)
power                              72.9 mW
mutants                            90%, control 80%
cells                              25,559 synthesised, 28,951 placed
================================== =========================

Not redone here: the floorplan check (``tests/check_floorplan.tcl``), which CI runs on the placed
partition.
