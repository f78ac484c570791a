# Bignay-LTM

Bignay-LTM is the four-channel local tone-mapping block of a surround-view camera processor, in IHP
SG13G2 at 138.65 MHz. Each of four 1920x1080 cameras at 60 frames per second feeds one hardened
partition, `ltm_channel`, which computes luma, counts 32-bin histograms for an 8x4 tile grid and
scales R, G and B by a gain blended bilinearly from the four surrounding tile curves. The top,
`bignay_ltm`, holds the shared curve engine that turns each tile row's histograms into clipped,
slope-bounded curves and rewrites the partitions' curve banks in vertical blanking, the register
file on its own clock, an IEEE 1149.1 test access port and the memory BIST sequencer. There are 17
SRAMs. The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their tests are in `doc/design_review.rst`.

![ltm_channel, routed](runs/ltm_channel.png)

The routed partition, 1,900 x 760 um (run `channel_route_2`; the ECO of `channel_eco` added 16 cells). The histogram SRAM and the even curve
bank lie along the north edge, the odd bank along the south edge, and the pixels flow west to east
through the band between them.

![bignay_ltm, routed](runs/bignay_ltm.png)

The routed top, 2,100 x 4,480 um (run `top_route` 7): partitions 0 and 1 north of the engine band,
2 and 3 south of it, the 150 um west corridor, and the band with its five SRAMs along its edges.

## Status

The partition is **signed off** (SIGNOFF PASS, all 29 checks, on commit 70ea4bf with the partition
flow of ae37297, run `channel_signoff_3`). The top is **not signed off**: it is placed within the
goal, and on a 2,100 x 4,480 um die it routes with no global-route overflow and no detailed-route
or antenna violation (run `top_route`, flow of commit 55582f4). Its first sign-off run
(`top_signoff_1`, before any timing ECO) passes 19 checks, LVS, routing and antennas among them,
and misses crossings, electrical limits, slack, clock slew, gate-level runs and IR drop (see Open). Each figure below names its run
record in `runs/` and the commit whose files made it. The bench figures come from the
`workload` run of the recorded partition sign-off (`runs/signoff.csv`). CI (`.ci/run` in a fresh
clone with an empty HOME) passed on commit 55582f4 in 14 min 47 s.

| Target (specification) | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Pixel clock, partition (slow corner, 5% OCV, 220/50 ps) | 7.212 ns, slack >= 0 | setup +0.069 ns, hold +0.027 ns over every mode and corner | `channel_signoff_3` | 70ea4bf |
| Pixel clock, top, after routing | slack >= 0 | setup -0.972 ns, recovery -0.140 ns, hold -0.112 ns (no timing ECO yet) | `top_signoff_1` | 24fd498 (database of run 7) |
| Top placement within 5% of the period | WNS >= -0.36 ns | -0.017 ns (func, slow, ideal clocks) | `top_place` (5) | a6a83af |
| Pixels per clock, each channel | 1 | 1.000 | bench `workload` in `channel_signoff_3` | 70ea4bf |
| Latency pin to pin, equal in every channel | at most 16 | 16 in all four | bench `workload` in `channel_signoff_3` | 70ea4bf |
| Frame-end pass, four channels ending together | at most 64,480 cycles | 19,275 | bench `workload` in `channel_signoff_3` | 70ea4bf |
| Partition outline and utilisation | about 2.5:1, 53% | 1,900 x 760 um (2.50), 52.6% | `channel_signoff_3` | 70ea4bf |
| Channels between partitions | at most 30 um | 29.2 and 29.6 um | `top_route` (7) | bd4db4e |
| Top global routing | no overflow | 0 (corridor 150 um) | `top_route` (7) | bd4db4e |
| Top detailed routing and antennas | clean | 0 violations, 0 antenna violations | `top_route` (7) | 55582f4 |
| Partition routing layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | met, no signal on TopMetal1 | `channel_signoff_3` | 70ea4bf |
| Static IR drop, partition share | 0.6% at peak | 0.115% at peak, fed over its TopMetal1 pins | `channel_signoff_3` | 70ea4bf |
| Static IR drop, top | 1.0% | 1.95% (VSS), fed at the five taps | `top_signoff_1` | 24fd498 |
| Strap and via current at 1.25 x peak, partition | under 70% of the DC limit | 26.4% (Metal1 rail, VDD) | `tests/power_grid` on `channel_signoff_3` | 086f6fa |
| DRC, LVS, antennas, electrical limits, partition | clean | clean | `channel_signoff_3` | 70ea4bf |
| LVS, top | clean | clean, partitions and SRAMs as black boxes | `top_signoff_1` | 24fd498 |
| Bench coverage, partition | 90% lines and branches | 99.2% lines, 96.8% branches | `channel_signoff_3` | 70ea4bf |
| Bench coverage, top | 90% lines and branches | passes | CI | 55582f4 |
| Mutants caught, partition | 85% of 30, 70% of 20 in control | 90% and 80% | `channel_signoff_3` | 70ea4bf |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 80% (24 of 30); control passes | CI | 55582f4 |
| Cells, partition | 15,000 | 25,608 synthesised, 28,959 placed | `channel_signoff_3`, `channel_eco` | 70ea4bf, ae37297 |
| Cells, top's own logic | 15,000 | about 47,700 synthesised | `top_place` (2) | before 0183a99, as its record says |
| Top DRC, flat timing, top current density, top scan shift | clean, slack >= 0, 70%, every chain | not run to the end | | |

## Closed

- Specification, interface specification and review table (DR-01 to DR-12, the six cases of the
  second review, and the re-review of the larger outline).
- RTL of both levels, one module per file, with `NODE_UNITS = 1`. The RTL is frozen at commit
  0183a99 (specification, RTL freeze); a later RTL change names its reason in the commit.
- The gain path keeps every fraction bit (Q4.20), and the monotonic bound keeps every grey ramp
  non-decreasing. `tests/mono_limit.py` sweeps every luma value for every gain.
- The self-checking top bench: eleven runs pass on the RTL in about 33 s, and on the partition's
  synthesised and routed netlists from random and all-ones starts. Coverage runs in CI at both
  levels.
- Four-state run of the whole top in Icarus, scan shift through every chain of the partition,
  current density of the partition's grid, and the floorplan and scan targets of the placed
  partition and top. Each check has a damaged input that fails.
- Partition: placed, clock tree with the SRAM clocks advanced 0.8 ns, routed, electrical ECO at the
  SRAM pins and one clock buffer, and signed off with every check passing (`channel_signoff_3`).
- Scan capture has a sign-off mode of its own (`scan_capture`), which the partition passes.
- Top: placed within the goal (-0.017 ns) after setup repair on the placed database, with the west
  corridor and east margin kept free of cells; global route with no overflow after the corridor
  grew to 150 um.

## Open

Every open item stands in `signoff/pending` with its figure.

- Top sign-off (`top_signoff_1`, each miss in `signoff/pending`): setup -0.972 ns, recovery
  -0.140 ns and hold -0.112 ns before any ECO; 69 slew and 39 capacitance misses on long engine
  nets; clock slew 253 ps on four register-file flops; 294 crossings unlisted (now listed, and
  `signoff run --only crossings` passes on the same database, run `h_cross`); static IR drop 1.95% against 1%; every gate-level run fails at 180 ns with channel 0's colours
  following the idle input (not diagnosed). DRC had not finished at this commit. The timing ECO
  stage (`make eco-top`) stopped in `repair_timing` with RSZ-0074 on its first attempt. The routed database comes from run 7, whose floorplan predates the fix to the
  partition keep-outs in `flow/bignay_ltm/pdn.tcl`; a hook before detailed routing removed the
  misdrawn keep-out, and a fresh `make top` draws the fixed one, which has not been routed yet.
- Two reset cases found by reading the crossings, both stated in the interface specification:
  a TAP `MEM_ACCESS` read that a pixel reset overlaps can be marked done with cleared data bits,
  and a count read in the cycle where `rst_pix_n` clears the counts can return a mixed value.
- Flat timing across the hierarchy and the scan shift through the top's chains have not been run
  (no routed top netlist yet).
- Mutants at the top: 24 of 30 (80%), against 85%. Four survivors change nothing at the block's
  ports in specified use, and two need runs longer than the 40 s bench allows.
- Size: the partition has 25,608 cells and the top's own logic about 47,700, against the plan's
  15,000 each.
- `tests/check_floorplan.tcl` follows scan chains only through buffers, so it is run on globally
  placed databases, before hold repair adds delay cells.
- The die and core outlines at 53% are stated for the partition in the specification; the top's
  come with its routed run.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog 13, KLayout and Python 3 with
NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and coverage at both levels and mutants at the top, partition through global placement with its checks, floorplan check on a good and a damaged database, early sign-off of the placed partition and of the top's netlist (the partition a black box of its RTL ports) |
| `make channel-final` | partition to GDS, its electrical ECO, then its timing views, one corner a session |
| `make eco-top` | timing ECO on the routed top, as variant `base_eco` |
| `make top` | top to GDS on the partition's views |
| `make -k signoff` | every level from a clean checkout, then `signoff run` at both levels and the project's own checks |
| `tests/run_bench.sh [TEST ...]` | the top-level bench in Verilator |

Builds go to `build/`, which is not committed.
