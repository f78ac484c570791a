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

The routed partition, 1,900 x 760 um (run `channel_route_2`). The histogram SRAM and the even curve
bank lie along the north edge, the odd bank along the south edge, and the pixels flow west to east
through the band between them.

## Status

The design is **not signed off**. The partition is routed to GDS, and its second whole sign-off run
passes 25 checks; mutants, two SRAM pin limits and the recorded figures are open. The top is placed
but misses the placement goal, and has no clock tree, routing or sign-off run yet. Figures come from
the runs recorded in `runs/`, made on the commits that those records name. The bench figures
(pixels per clock, latency, frame-end cycles) come from the `workload` run at commit 995fda1, the
top's mutant figure from the CI run on that commit.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Pixel clock at the slow corner, 5% OCV, 220/50 ps | 7.212 ns, slack >= 0 | partition setup +0.071 ns, hold +0.026 ns over every mode and corner (sign-off); top -5.05 ns after placement, before repair | `channel_signoff_2`, `top_place` |
| Pixels per clock, each channel | 1 | 1.000 | bench `workload` |
| Latency pin to pin, equal in every channel | at most 16 | 16 in all four | bench `workload` |
| Frame-end pass, four channels ending together | at most 64,480 cycles | 19,275 | bench `workload` |
| Partition outline and utilisation | about 2.5:1, 53% | 1,900 x 760 um (2.50), 52.5% | `channel_signoff_2` |
| Channels between partitions | at most 30 um | 29.2 and 29.6 um (placed) | `top_place` |
| Partition routing layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | met, no signal on TopMetal1 | `channel_signoff_2` |
| Static IR drop, partition share | 0.6% at peak | 0.115% at peak, fed over its TopMetal1 pins | `channel_signoff_2` |
| Strap and via current at 1.25 x peak, partition | under 70% of the DC limit | 25.0% (Metal1 rail) | `tests/power_grid` on `channel_signoff_1` |
| DRC, LVS, antennas, partition | clean | clean | `channel_signoff_2` |
| Bench coverage, partition | 90% lines and branches | 99.2% lines, 96.5% branches | `channel_signoff_2` |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 70% and 70%; top 66.7% | `channel_signoff_2`, CI |
| Cells | 15,000 each level, about 75,000 placed | partition 25,608 synthesised, 28,943 placed; top's own logic about 47,700 synthesised | `channel_signoff_2`, `top_place` |
| Top IR drop, current density, DRC, LVS, flat timing | 1.0% share, 70%, clean, slack >= 0 | not run (top not routed) | |

## Closed

- Specification, interface specification and review table (DR-01 to DR-12, the six cases of the
  second review, and the re-review of the larger outline).
- RTL of both levels, one module per file, with `NODE_UNITS = 1` (the value nearest the top's
  planned size).
- The gain path keeps every fraction bit (Q4.20), and the monotonic bound keeps every grey ramp
  non-decreasing. `tests/mono_limit.py` sweeps every luma value for every gain.
- The self-checking top bench: all eleven runs pass on the RTL in 28 s, and on the partition's
  synthesised and routed netlists from random and all-ones starts.
- Four-state run of the whole top in Icarus (`tests/four_state/run.sh`), scan shift through every
  chain of the partition (`tests/scan_shift/scan_shift.py ltm_channel`), current density of the
  partition's grid, and the floorplan and scan targets of the placed partition
  (`tests/check_floorplan.tcl`). Each has a damaged input that fails.
- Partition: placed, clock tree with the SRAM clocks advanced 0.8 ns (hold buffers 354 to 183),
  routed with no DRC or antenna violation; timing, clocks, crossings, equivalence, LVS, DRC, IR and
  coverage pass in sign-off.

## Open

Every open item stands in `signoff/pending` with its figure.

- Mutants: the partition's draw catches 70% of 30 and the top's 66.7%, against 85%. The survivors
  need tests that reach them.
- Partition electrical limits: SRAM data-in slew 0.656 ns (limit 0.595) and data-out load 98 fF
  (limit 64) on both banks, and one clock-gate root buffer with fanout 16.
- Top: placement misses by -5.05 ns before repair (fanout trees of the smallest buffer, the
  engine's `rewrite_channel` fanout and the reset release); no clock tree, routing, sign-off, flat
  timing, scan shift or current-density run.
- Size: the partition has 25,608 cells and the top's own logic about 47,700, against the plan's
  15,000 each.
- Scan capture timing is checked only by the flow's own constraints.
- `runs/signoff.csv` has no recorded row yet.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog 13, KLayout and Python 3 with
NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench at both levels and mutants at the top, partition through global placement with its checks, floorplan check on a good and a damaged database, early sign-off of the partition |
| `make channel views-channel` | partition to GDS, then its timing views, one corner a session |
| `make top` | top to GDS on the partition's views |
| `make -k signoff` | every level from a clean checkout, then `signoff run` at both levels and the project's own checks |
| `tests/run_bench.sh [TEST ...]` | the top-level bench in Verilator |

Builds go to `build/`, which is not committed.
