bignay_ltm first sign-off
=========================

The first whole sign-off run of the top, on the routed database of ``top_route`` run 7 (variant
``v7``; flow of commit 55582f4, configuration and constraints of commit 24fd498) and the signed-off
partition's views::

   signoff run signoff/bignay_ltm.toml -D variant=v7 -j 12 --out build/signoff/bignay_ltm

Checks that passed: lock, design, size, placement, antenna, structure, equiv, bench, grid,
parasitics, corners, coverage, exceptions, constrained, macros, routing, power, rtl and lvs
(with the partitions and SRAMs as black boxes, each passed at its own level). Mutants are open at
24 of 30. Lines from the checks that failed::

   FAIL crossings   unlisted/func: 294 crossings with no [[crossing]] entry
   FAIL electrical  slew/func/slow_1p08V_125C: 69 pins over; worst u_engine/u_raw_curve/_10108_/B2 3.422 ns
                    capacitance/func/slow_1p08V_125C: 39 pins over; worst u_engine/u_curve_tx/curve_data[11]$_DFFE_PN0P_/Q 410.7 fF
   FAIL slack       setup/func/slow_1p08V_125C: -0.97197 ns, u_engine/g_rx[3].u_hist_rx/read_pointer[0] to u_engine/u_raw_curve/s1_count[11]
                    recovery/func/slow_1p08V_125C: -0.13999 ns, u_reset_pix/stage2 to u_bist_seq/access_addr[0]/RESET_B
                    hold/func/fast_1p32V_m40C: -0.043573 ns, pix_in2_valid to u_channel2/pix_in_valid
                    hold/scan_shift/fast_1p32V_m40C: -0.11229 ns, pix_in0_r[8] to u_channel0/pix_in_r[8]
   FAIL clocks      slew/func/typ_1p20V_25C: 253.09 ps (at most 150), u_regfile/wdata_q[20]/CLK; 4 of 9902 pins over
   FAIL gatesim     synth/test=workload: ERROR 180.300 ns: channel 0 cycle 25: colours (2681, 2681, 2681) with valid low, expected (0, 0, 0) since reset
   FAIL sdc         limits/func: set_max_delay: 40 (at most 7.212)
   FAIL ir          drop/VSS: 1.9454 % (at most 1), 23.3 mV at u_channel3 (1105.08, 420.328)

Diagnosis so far. The ``sdc`` miss came from a 40 ns bound on the scan ports in ``func`` and
``mbist``; commit b6201d6 replaces it with the partitions' 2 ns scan budget, and an early run on the
same placement then passes sdc, constrained and exceptions. The slack, slew and capacitance misses
are on long nets of the engine (the curve-link registers drive the partitions' link pins across the
band) and are what the timing ECO stage (``make eco-top``) is for; its first attempt stopped in
``repair_timing`` with RSZ-0074 (no tree from global routes on a routed net) and has to estimate
parasitics differently. The top's configuration has no ``[[crossing]]`` entries yet. The
gate-level failure is not diagnosed: every run of both netlists fails at the same cycle with the
colours of the idle input, as if the partition's clock gates were open after reset, while the
partition's own gate-level runs with the same bench pass. The IR drop is worst inside partition 3,
fed only at the five taps. DRC had not finished when this record was written.
