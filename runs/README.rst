Runs
====

One row for each run that decided something. Setup slack is at the slow corner (1.08 V, 125 C),
hold at the fast corner unless marked, with 220/50 ps uncertainty and 5% derates. Placement rows use
ideal clocks; "repaired" rows include the setup repair after detailed placement. The record of each run is in the file named in the first column.

====================== =========== ============ ========= ========= ============== ======== ===== ==========================
record                 level       stage        WNS (ns)  TNS (ns)  hold (ns)      overflow DRC   area
====================== =========== ============ ========= ========= ============== ======== ===== ==========================
channel_outline        ltm_channel 4_cts        +0.054    0         met            -        -     1,750 x 700 um, 62%
channel_outline        ltm_channel 3_5 placed   -0.352    -0.918    -0.489         -        -     1,900 x 760 um, 49.4%
channel_sram_clock     ltm_channel 4_cts        +0.06     0         +0.05          -        -     52.3%, 177 hold buffers
channel_route          ltm_channel 5_1 grt      -0.465    -         +0.050         0        -     flow SDC
channel_route          ltm_channel 6_final      -0.362    -2.440    -0.028 (slow)  0        0     727,969 um2, 52.5%
channel_signoff_1      ltm_channel sign-off     -0.403    -         -0.010 (slow)  0        0     1.444 mm2 die
channel_route_2        ltm_channel 6_final      +0.168    0         +0.050         0        0     727,990 um2, 52.5%
channel_signoff_2      ltm_channel sign-off     +0.071    0         +0.026         0        0     1.444 mm2 die, 52.5%
top_place (1)          bignay_ltm  3_5 placed   -6.05     -2,195    -              -        -     1,900 x 3,800 um
top_place (2)          bignay_ltm  3_5 placed   -5.048    -2,991.9  -              -        -     2,050 x 4,480 um, 46.0%
top_place (3)          bignay_ltm  3_5 repaired -0.379    -2.726    -              -        -     2,050 x 4,480 um, 48.8%
top_place (4)          bignay_ltm  3_5 repaired -0.758    -1.445    -              -        -     2,050 x 4,480 um, 48.8%
top_place (4)          bignay_ltm  5_1 grt      -1.18     -         -0.11          yes      -     stopped, 12,457 gcells over
top_place (5)          bignay_ltm  3_5 repaired -0.017    -0.026    -              -        -     2,050 x 4,480 um, 50.8%
channel_eco            ltm_channel sign-off     +0.069    0         +0.027         0        0     1.444 mm2 die, 28,959 cells
channel_signoff_3      ltm_channel sign-off     +0.069    0         +0.027         0        0     SIGNOFF PASS
top_route (5)          bignay_ltm  5_1 grt      -         -         -              10,968   -     stopped, gcells over
top_route (6)          bignay_ltm  5_1 grt      -         -         -              1,396    -     stopped, gcells over
top_route (7)          bignay_ltm  5_1 grt      -0.23     -         -0.20          0        -     2,100 x 4,480 um, flow SDC
top_route (7)          bignay_ltm  5_2 route    -         -         -              0        0     0 antenna, 7.42 mm2 with partitions
top_signoff_1          bignay_ltm  sign-off     -0.972    -7.951    -0.112         0        -     19 checks pass, LVS clean
top_route_8 (8)        bignay_ltm  3_5 placed   +0.150    0         -              -        -     2,100 x 4,640 um
top_route_8 (8)        bignay_ltm  5_1 grt      -0.18     -         -0.28          0        -     flow SDC
top_route_8 (8)        bignay_ltm  sign-off     -0.063    -         -1.050 (slow)  0        -     probe; IR 1.62%
top_route_8 (9)        bignay_ltm  3_5 placed   +0.021    0         -              -        -     2,100 x 4,640 um
top_route_8 (9)        bignay_ltm  5_2 route    -         -         -              0        0     1 antenna miss at sign-off
top_route_8 (9)        bignay_ltm  sign-off     met       0         -0.012         0        -     probe, constraints of de6fc00
channel_signoff_4      ltm_channel sign-off     +0.040    0         +0.011         0        0     SIGNOFF PASS, eco4
top_signoff_2          bignay_ltm  sign-off     +0.098    0         -0.266         0        12    24 of 30 pass, LVS clean
top_signoff_3          bignay_ltm  sign-off     +0.099    0         +0.036         0        583   slack, limits, antennas, LVS pass
top_signoff_4          bignay_ltm  sign-off     +0.099    0         +0.036         0        0     IR 0.70%, DRC clean
top_signoff_5          bignay_ltm  sign-off     +0.099    0         +0.036         0        0     SIGNOFF PASS, v9_eco3
make_signoff_1         ltm_channel sign-off     +0.031    0         +0.014         0        0     27 of 28, SRAM-pin slew and load
make_signoff_1         bignay_ltm  sign-off     -0.010    -         +0.036         0        0     25 of 30, v9_eco2_last
partition_hold_1       both        view/flat    -         -         0.383 / 0.128  -        -     view optimism at partition inputs
peak_power             both        power/IR     -         -         -              -        -     416 mW typ; 1.01%/0.99% at 1.25x
make_signoff_2         ltm_channel sign-off     +0.048    0         +0.014         0        0     SIGNOFF PASS, b3_eco2
make_signoff_2 (v10t)  bignay_ltm  5_1 grt      -         -         -              6        -     stopped, channel mouth (trial)
make_signoff_2 (v10)   bignay_ltm  3_5 placed   +0.636    0         -              -        -     10 partition-pin buffers
make_signoff_2 (v10)   bignay_ltm  5_1 grt      -         -         -              328/56   -     stopped, channel mouth
make_signoff_2 (v10)   bignay_ltm  5_1 grt      -         -         -              0        -     77 channel cells moved
make_signoff_2 (v10)   bignay_ltm  6_final      -0.364    -         -0.423         0        0     flow SDC, nominal RC
make_signoff_2 (eco1)  bignay_ltm  ECO          +0.079    0         +0.050         0        -     every mode, nominal RC
make_signoff_2 (eco2)  bignay_ltm  ECO          +0.067    0         +0.052         0        -     on sign-off's extraction
make_signoff_2         bignay_ltm  sign-off     +0.063    0         +0.052         0        0     27 of 29; sdc, constrained fail
make_signoff_3         ltm_channel sign-off     +0.048    0         +0.014         0        0     SIGNOFF PASS, b3_eco2
make_signoff_3 (eco1)  bignay_ltm  ECO          +0.041    0         +0.052         0        -     every mode, nominal RC
make_signoff_3 (eco2)  bignay_ltm  ECO          +0.142    0         +0.057         0        -     on sign-off's extraction
make_signoff_3 (eco2)  bignay_ltm  sign-off     +0.151    0         +0.057         0        0     28 of 29; A_DOUT[22] 64.2 fF
make_signoff_3 (eco3)  bignay_ltm  ECO          +0.151    0         +0.057         0        -     11 cells, on sign-off's extraction
make_signoff_3         bignay_ltm  sign-off     +0.151    0         +0.057         0        0     SIGNOFF PASS, v10_eco3
make_signoff_4         ltm_channel sign-off     +0.047    0         +0.014         0        0     SIGNOFF PASS, b3_eco3 (29 release)
make_signoff_4 (v10)   bignay_ltm  5_1 grt      -         -         -              4,699    -     stopped, routability-driven spread
make_signoff_4 (v11a)  bignay_ltm  5_1 grt      -0.51     -         -0.09          0        -     routability-driven placement off
make_signoff_4 (eco1)  bignay_ltm  ECO          +0.087    0         +0.051         0        -     working tree, nominal RC
make_signoff_4 (eco2)  bignay_ltm  ECO          +0.119    0         -0.098         0        -     working tree, session's own figure
make_signoff_4 (eco3)  bignay_ltm  ECO          +0.163    0         +0.050         0        -     working tree, 54 cells
partition_hold_2       both        view/flat    -         -         0.353 / 0.137  -        -     on make_signoff_3's rebuild
make_signoff_5         ltm_channel sign-off     +0.047    0         +0.014         0        0     SIGNOFF PASS, b3_eco3 (29 release)
make_signoff_5 (v10)   bignay_ltm  5_1 grt      -0.51     -         -0.09          0        -     one invocation at 48c8bef
make_signoff_5 (eco3)  bignay_ltm  ECO          +0.163    0         +0.050         0        -     54 cells, on sign-off's extraction
make_signoff_5         bignay_ltm  sign-off     +0.164    0         +0.045         0        0     SIGNOFF PASS, v10_eco3
peak_power_2           both        power/IR     -         -         -              -        -     430 mW typ; 1.05%/1.04% at 1.25x
partition_hold_3       both        view/flat    -         -         0.345 / 0.129  -        -     release 1.0; typical 0.207
make_signoff_6         ltm_channel sign-off     +0.047    0         +0.014         0        0     SIGNOFF PASS, b3_eco3 (29 release)
make_signoff_6 (v10)   bignay_ltm  5_1 grt      -0.41     -         -0.57          0        -     per-corner pin margin, 9c34760
make_signoff_6 (eco3)  bignay_ltm  ECO          +0.107    0         +0.051         0        -     8 cells, on sign-off's extraction
make_signoff_6         bignay_ltm  sign-off     +0.107    0         +0.051         0        0     SIGNOFF PASS, v10_eco3 (30 release)
make_signoff_6         both        view/flat    -         -         0.353 / 0.136  -        -     tests/partition_hold in make signoff
peak_power_3           both        power/IR     -         -         -              -        -     430 mW typ; 1.05%/1.04% at 1.25x
edge_taps_1            ltm_channel sign-off     +0.047    0         +0.014         0        0     SIGNOFF PASS (29), 3dcae10
edge_taps_1 (v10)      bignay_ltm  5_1 grt      -0.41     -         -0.57          0        -     taps on the die edge, 3dcae10
edge_taps_1 (v10)      bignay_ltm  5_2 route    -         -         -              0        2     floorplan check passes
edge_taps_1 (eco1)     bignay_ltm  ECO          +0.134    0         +0.050         0        0     402 cells, as make_signoff_6; stopped
edge_taps_1 (probe)    bignay_ltm  IR, placed   -         -         -              -        -     1.03%/1.07% at 1.25x, area-spread
edge_taps_2 (eco2)     bignay_ltm  ECO          +0.120    0         +0.053         0        -     155 cells, as make_signoff_6
edge_taps_2 (eco3)     bignay_ltm  ECO          +0.107    0         +0.051         0        -     8 cells, as make_signoff_6
edge_taps_2            ltm_channel sign-off     +0.047    0         +0.014         0        0     SIGNOFF PASS (30 release), 3dcae10
edge_taps_2            bignay_ltm  sign-off     +0.107    0         +0.051         0        0     PASS (30; 31 release), IR 0.875%
peak_power_4           both        power/IR     -         -         -              -        -     430 mW typ; 1.24%/1.29% at 1.25x
edge_taps_3            both        own checks   +0.047    0         +0.049         -        -     all pass in make signoff, 86a9e6e
edge_taps_3 (probe)    bignay_ltm  antennas     -         -         -              -        9     stricter deck, 3 gates over 220
edge_taps_3 (1.1 v10)  bignay_ltm  5_2 route    -         -         -              0        2     9c34760; floorplan check FAIL (15)
edge_taps_4 (1.1 eco3) bignay_ltm  ECO          +0.107    0         +0.051         0        -     9c34760; floorplan FAIL (15), LEF (31)
edge_taps_4            both        own checks   -         -         -              -        -     all pass beside each other, 23 min
repairs_1 (02b5dfe)    ltm_channel sign-off     -0.489    -1.859    +0.056         0        0     rebuffer chains; only slack fails
repairs_1 (02b5dfe)    bignay_ltm  5_1 grt      -0.72     -         -0.30          0        -     flow SDC; stopped in routing
repairs_1 (chains)     ltm_channel ECO          -0.089    -         +0.045         0        -     session; chains removed, not kept
repairs_1 (fddc881)    ltm_channel sign-off     -0.076    -0.076    +0.057         0        0     no repair buffering; slack, record
make_signoff_7 (trial) ltm_channel sign-off     +0.114    0         +0.057         0        -     --only timing, repairs_1 + 336a6a1 pass
make_signoff_7         ltm_channel sign-off     +0.139    0         +0.057         0        0     SIGNOFF PASS (29; 30 release), 1301e0c
make_signoff_7 (v10)   bignay_ltm  5_1 grt      -0.73     -         -0.18          0        -     flow SDC
make_signoff_7 (eco3)  bignay_ltm  ECO          +0.139    0         +0.055         0        -     7 cells, on sign-off's extraction
make_signoff_7         bignay_ltm  sign-off     +0.139    0         +0.059         0        0     SIGNOFF PASS (30), IR 0.885%
make_signoff_7         both        flat         -0.654    -135.081  +0.055         -        -     FAIL in scan modes, slow; own check
make_signoff_8         ltm_channel sign-off     +0.139    0         +0.057         0        0     SIGNOFF PASS (29), layout of make_signoff_7, 5087a13
make_signoff_8 (v10)   bignay_ltm  5_1 grt      -0.70     -         -0.13          0        -     flow SDC, RTL of bb5181b
make_signoff_8 (eco3)  bignay_ltm  ECO          +0.275    0         +0.062         0        -     4 cells, on sign-off's extraction
make_signoff_8         bignay_ltm  sign-off     +0.275    0         +0.053         0        0     SIGNOFF PASS (30), IR 0.902%, 7eff584
make_signoff_8         both        flat         +0.139    0         +0.050         -        -     PASS, resets held at 1 in scan modes
make_signoff_9         ltm_channel sign-off     +0.139    0         +0.057         0        0     SIGNOFF PASS (29), rebuilt, aec176d
make_signoff_9 (v10)   bignay_ltm  5_1 grt      +0.01     -         -0.17          0        -     flow SDC of 8460b92
make_signoff_9 (v10)   bignay_ltm  6_final      -         -         -              0        0     routed, 0 antenna
make_signoff_9 (v10)   bignay_ltm  ECO start    +0.300    -         -0.219         -        -     sign-off modes, flow's extraction
make_signoff_9 (eco3)  bignay_ltm  ECO          +0.127    0         +0.053         0        -     48 cells, on sign-off's extraction
make_signoff_9         bignay_ltm  sign-off     +0.127    0         +0.052         0        0     SIGNOFF PASS (30), IR 0.892%, 7674c88
make_signoff_9         both        flat         +0.139    0         +0.050         -        -     PASS
====================== =========== ============ ========= ========= ============== ======== ===== ==========================

``ltm_channel.png`` is the routed partition of ``channel_route_2``, drawn from its GDS by
``klayout -zz -r flow/common/picture.py -rd gds=GDS -rd out=runs/ltm_channel.png``.

``bignay_ltm.png`` is the rebuilt top of ``make_signoff_9`` (variant ``v10_eco3``, flow of 8460b92),
drawn from its GDS by the same script.

``edge_tap_north.png`` and ``edge_tap_south.png`` are close-ups of the taps at 525 and 700 um in the
routed top of ``edge_taps_1`` (variant ``v10``, commit 3dcae10), drawn by the same script with ``-rd box=``.
