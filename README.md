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

The routed partition, 1,900 x 760 um (picture of run `channel_route_2`; the signed-off database of
`channel_signoff_4` has the same floorplan). The histogram SRAM and the even curve bank lie along
the north edge, the odd bank along the south edge, and the pixels flow west to east through the
band between them.

![bignay_ltm, routed](runs/bignay_ltm.png)

The signed-off top, 2,100 x 4,640 um (`top_signoff_5`, variant `v9_eco3`): partitions 0 and 1
north of the engine band, 2 and 3 south of it, the 150 um west corridor, the band with its five
SRAMs along its edges, and the 120 um edge strips that hold the supply buses.

## Status

The partition is **signed off**: SIGNOFF PASS, 28 checks, on its database after the reset fix
(run `channel_signoff_4`, variant `eco4`, commit d457f0e, figures in `runs/signoff.csv`).

The top is **signed off**: SIGNOFF PASS, 30 checks, on routed run 9 after three ECO passes and the
last ECO stage (run `top_signoff_5`, variant `v9_eco3`, commit df07180, recorded). Flat timing
across both levels, scan shift through every chain and the grid's current density pass on the same
database.

Not closed: `make signoff` from a clean checkout rebuilds both levels to GDS, but the rebuild
misses a few limits at both levels (see Open), so it is not signed off.

Each figure below names its run record in `runs/` and the commit whose files made it. CI
(`.ci/run` in a fresh clone with an empty HOME, now with the top's early sign-off) passed on
commits 0b5c84a (20 min 41 s) and 49bb05c (15 min 16 s).

| Target (specification) | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Pixel clock, partition (slow corner, 5% OCV, 220/50 ps) | 7.212 ns, slack >= 0 | setup +0.040 ns, hold +0.011 ns over every mode and corner | `channel_signoff_4` | d457f0e |
| Pixel clock, top, after its ECO stages | slack >= 0 | setup +0.099 ns, hold +0.036 ns over every mode and corner | `top_signoff_5` | df07180 |
| Top placement within 5% of the period | WNS >= -0.36 ns | +0.021 ns (run 9, flow's slow-corner estimate) | `top_route_8` | ef475d9 |
| Pixels per clock, each channel | 1 | 1.000 | bench `workload` in `channel_signoff_4` | d457f0e |
| Latency pin to pin, equal in every channel | at most 16 | 16 in all four | bench `workload` in `channel_signoff_4` | d457f0e |
| Frame-end pass, four channels ending together | at most 64,480 cycles | 19,275 | bench `workload` in `channel_signoff_4` | d457f0e |
| Partition outline and utilisation | about 2.5:1, 53% | 1,900 x 760 um (2.50), 52.6% | `channel_signoff_4` | d457f0e |
| Channels between partitions | at most 30 um | 29.2 and 29.6 um | `top_route_8` | ef475d9 |
| Top global and detailed routing | clean | no overflow, 0 violations after three antenna rounds (run 9) | `top_route_8` | ef475d9 |
| Partition routing layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | met, no signal on TopMetal1 | `channel_signoff_4` | d457f0e |
| Static IR drop, partition share | 1% | 0.105% at peak, fed over its TopMetal1 pins | `channel_signoff_4` | d457f0e |
| Strap and via current at 1.25 x peak, partition | under 70% of the DC limit | 30.8% (Metal1 rail) | `tests/power_grid` on `channel_signoff_4` | d457f0e |
| DRC, LVS, antennas, electrical limits, partition | clean | clean | `channel_signoff_4` | d457f0e |
| Gate-level runs, top | every run passes | 22 of 22 | `top_signoff_5` | df07180 |
| Clock-pin slew and tree, top | 150 ps at typical | passes (32 of 32) | `top_signoff_5` | df07180 |
| Slew, capacitance, fanout and port buffers, top | within limits | pass | `top_signoff_5` | df07180 |
| Antennas, top | clean | clean | `top_signoff_5` | df07180 |
| LVS, top | clean | clean, partitions and SRAMs as black boxes | `top_signoff_5` | df07180 |
| Static IR drop, top | 1% | 0.70% (VDD), 0.68% (VSS) | `top_signoff_5` | df07180 |
| Clock-domain crossings, top | every crossing listed and passing | 22 of 22 | `top_signoff_5` | df07180 |
| Bench coverage, partition | 90% lines and branches | passes | `channel_signoff_4` | d457f0e |
| Mutants caught, partition | 85% of 30, 70% of 20 in control | 90% and 80% | `channel_signoff_4` | d457f0e |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 90% | `top_signoff_5` | df07180 |
| Cells, partition | 15,000 | 25,559 synthesised, 28,951 placed | `channel_signoff_4` | d457f0e |
| Cells, top's own logic | 15,000 | 47,743 synthesised | `top_signoff_5` | df07180 |
| Flat timing across the hierarchy | slack >= 0 | setup +0.040 ns (func, slow), hold +0.008 ns (scan modes, fast) | `tests/flat_timing` on `top_signoff_5` | df07180 |
| Scan shift through the top's chains | every chain | 20 chains of up to 2,476 flops shift | `tests/scan_shift` on `top_signoff_5` | df07180 |
| Strap and via current at 1.25 x peak, top | under 70% of the DC limit | 39.7% (Metal1 rail); drop 0.88%, south taps 43.9% and 54.9% | `tests/power_grid` on `top_signoff_5` | df07180 |
| Top DRC | clean | clean | `top_signoff_5` | df07180 |
| Both levels rebuilt from a clean checkout (`make signoff`) | SIGNOFF PASS at each level | GDS at both; partition 27 of 28 (electrical), top 25 of 30 (slack -0.010 ns, clocks, electrical, levels, record); own checks pass except flat timing (-0.575 ns) | `make_signoff_1` | df07180 |

## Closed

- Specification, interface specification and review table (DR-01 to DR-12, the six cases of the
  second review, and the re-review of the larger outline).
- RTL of both levels, one module per file, with `NODE_UNITS = 1`. The RTL was frozen at commit
  0183a99 (specification, RTL freeze); the one change since, 9b1e474, names its failing test.
- The gain path keeps every fraction bit (Q4.20), and the monotonic bound keeps every grey ramp
  non-decreasing. `tests/mono_limit.py` sweeps every luma value for every gain.
- The self-checking top bench: eleven runs pass on the RTL, and on the partition's and the top's
  synthesised and routed netlists from random and all-ones starts. Coverage runs in CI at both
  levels.
- Four-state run of the whole top in Icarus; scan shift through every chain and the grid's current
  density at both levels, and flat timing across the hierarchy (run 7), each with a damaged input
  that fails; the floorplan and scan targets of the placed partition and top.
- Partition: placed, clock tree with the SRAM clocks advanced 0.8 ns, routed, ECO at the SRAM pins
  and by sizing, and signed off with every check passing (`channel_signoff_4`).
- Scan capture has a sign-off mode of its own (`scan_capture`), which the partition passes.
- Top: placed timing-driven within the goal, routed clean on a 2,100 x 4,640 um die with a 150 um
  west corridor and 120 um edge strips; wire capacitance of the flow fitted to the extraction
  (`flow/common/layer_caps.py`); an ECO stage that repairs in every sign-off mode and corner at
  once; its gate-level runs and crossings pass.
- CI runs the early sign-off of the placed partition and of the top's netlist.
- Top signed off (`top_signoff_5`). The IR drop came down from 1.62% to 0.70% once the TopVia2
  arrays where straps cross the edge buses sat on each strap's centre line: the IR solver joins a
  strap's nodes greedily, and full-width arrays had left every strap joined to the south bus only
  through its far end (`runs/top_signoff_4.rst`). The bus bars, their cuts and the taps are now
  drawn by shared procedures (`flow/bignay_ltm/grid_procs.tcl`), and DRC is clean.

## Open

Open items of the sign-off stand in `signoff/pending` with their figures.

- `make -k signoff` from a clean checkout (commit df07180, resumed once after its last ECO stage
  stopped at the GDS merge on an empty supply wire, fixed in that commit) rebuilt both levels to
  GDS. Its partition (one ECO pass, `eco4` of the rebuild) fails electrical limits only: slew
  0.600 ns at two SRAM `A_DIN[12]` pins against 0.595 ns, and 65.4 fF on one SRAM `A_DOUT[36]`
  against 64 fF; setup +0.031 ns and hold +0.014 ns pass. The rebuilt top misses setup by
  0.010 ns, and SRAM-pin slew and capacitance and one clock pin's slew by a few percent; its flat
  timing misses by 0.575 ns from `rst_pix_n` into a partition's reset tree in the scan modes. The
  signed-off databases came from two (partition) and three (top) ECO passes, which the recipe does
  not repeat (`runs/make_signoff_1.rst`).
- The signed-off top database took a third ECO pass (on `v9_eco2_last2`, with sign-off's
  extraction) that `make signoff` does not run; the rebuild's single pass already has the
  constraints that called for it.
- The partitions' timing views have an ideal clock edge and no derates. The top's constraints add
  0.1 ns of hold uncertainty at the partition clock pins for it, sized on `u_channel3` at the fast
  corner; the flat check's hold margin in the scan modes is 8 ps.
- Three top mutants survive (an idle raw-curve SRAM read, a flag that the geometry reload always
  clears before `GEOM_DONE`, the node unit's clock-gate test term); none changes a port in
  specified use.
- Two reset cases found by reading the crossings, both stated in the interface specification:
  a TAP `MEM_ACCESS` read that a pixel reset overlaps can be marked done with cleared data bits,
  and a count read in the cycle where `rst_pix_n` clears the counts can return a mixed value.
- Size: the partition has 25,559 cells and the top's own logic 47,743, against the plan's 15,000
  each.
- The flat check's damaged-input case damages setup only, so no bad input has yet been seen to
  fail its hold judgement.
- `tests/check_floorplan.tcl` follows scan chains only through buffers, so it is run on globally
  placed databases, before hold repair adds delay cells.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog 13, KLayout and Python 3 with
NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and coverage at both levels and mutants at the top, partition through global placement with its checks, floorplan check on a good and a damaged database, early sign-off of the placed partition and of the top's netlist (the partition a black box of its RTL ports) |
| `make channel-final` | partition to GDS, its ECO, then its timing views, one corner a session |
| `make eco-top` | ECO on the routed top in every mode and corner, as variant `v9_eco2` (the signed-off `v9_eco3` is a third pass: `TOP_VARIANT=v9_eco2_last2 TOP_ECO_VARIANT=v9_eco3`) |
| `make eco-antenna-top` | last ECO on that: edge buses in bars, SRAM-input antennas, port buffers (`v9_eco2_last`) |
| `make top` | top to GDS on the partition's views |
| `make -k signoff` | every level from a clean checkout, then `signoff run` at both levels and the project's own checks |
| `tests/run_bench.sh [TEST ...]` | the top-level bench in Verilator |

Builds go to `build/`, which is not committed.
