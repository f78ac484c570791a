# Bignay-LTM

Bignay-LTM is the four-channel local tone-mapping block of a surround-view camera processor, in IHP
SG13G2 at 138.65 MHz. Each of four 1920x1080 cameras at 60 frames per second feeds one hardened
partition, `ltm_channel`, which computes luma, counts 32-bin histograms for an 8x4 tile grid and
scales R, G and B by a gain blended bilinearly from the four surrounding tile curves. The top,
`bignay_ltm`, holds the shared curve engine that turns each tile row's histograms into clipped,
slope-bounded curves and rewrites the partitions' curve banks in vertical blanking, the register
file on its own clock, an IEEE 1149.1 test access port and the memory BIST sequencer. There are 17
SRAMs. The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review findings with their tests are in `doc/design_review.rst`, and
`doc/integration.rst` tells a chip team how to use the block.

![bignay_ltm, routed](runs/bignay_ltm.png)

The top as rebuilt by `make signoff`, 2,100 x 4,640 um (`make_signoff_3`, variant `v10_eco3`,
commit 58a586b): partitions 0 and 1 north of the engine band, 2 and 3 south of it, the 150 um west
corridor, the band with its five SRAMs along its edges, and the 120 um edge strips that hold the
supply buses.

## Status

Both levels are **signed off** on the databases that `make signoff` rebuilds from a clean
checkout (`make_signoff_3`, a fresh clone with an empty build folder): the partition `b3_eco2`
(SIGNOFF PASS, 28 checks, and 29 with `--release`) and the top `v10_eco3` (SIGNOFF PASS, 29
checks). Every own check that `make signoff` runs passes on them: four-state, scan shift at both levels, flat timing, the power grid at both levels and the floorplan check on the routed databases. The rebuild took four invocations of make in one clone, with a fix at its
cause between them (`runs/make_signoff_3.rst`), so a single uninterrupted run at one commit, and
with it release 1.0, is still to be made.

Each figure below names its run record in `runs/` and the commit whose files made it; the README
itself is at the last commit on main. In `make_signoff_3` the partition's stages ran at d9fe6c2 and
the top's sign-off at 58a586b; the commits between them change no file that an earlier stage read.

| Target (specification) | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Pixel clock, partition (slow corner, 5% OCV, 220/50 ps) | 7.212 ns, slack >= 0 | setup +0.048 ns, hold +0.014 ns over every mode and corner | `make_signoff_3` | d9fe6c2 |
| Pixel clock, top | slack >= 0 | setup +0.151 ns, hold +0.057 ns over every mode and corner | `make_signoff_3` | 58a586b |
| Pixels per clock, each channel | 1 | 1.000 | bench `workload` in `make_signoff_3` | d9fe6c2 |
| Latency pin to pin, equal in every channel | at most 16 | 16 in all four | bench `workload` in `make_signoff_3` | d9fe6c2 |
| Frame-end pass, four channels ending together | at most 64,480 cycles | 19,275 | bench `workload` in `make_signoff_3` | d9fe6c2 |
| Partition outline | 1,444,000 um2 (1,900 x 760) | 1,444,000 um2, 53% | `make_signoff_3` | d9fe6c2 |
| Top outline | 9,744,000 um2 (2,100 x 4,640) | 9,744,000 um2 | `make_signoff_3` | 58a586b |
| Channels between partitions | at most 30 um | 29.2 and 29.6 um | `top_route_8` | ef475d9 |
| Static IR drop, partition share | 0.6% | 0.105% at peak | `make_signoff_3` | d9fe6c2 |
| Static IR drop, top share | 1% | 0.761% (VDD), 0.729% (VSS) at peak | `make_signoff_3` | 58a586b |
| Static drop summed over both levels at 1.25 x peak | 2% per rail | 1.01% (VDD), 0.99% (VSS), estimates | `peak_power` (on `v9_eco3`) | 3fc91ae |
| Strap and via current at 1.25 x peak | under 70% of the DC limit | 36.9% (Metal1 rail, top), estimates | `peak_power` (on `v9_eco3`) | 3fc91ae |
| Power of the peak workload, typical corner | reported | 416 mW (top's own logic 127 mW, each partition 72 mW), estimates | `peak_power` (on `v9_eco3`) | 3fc91ae |
| DRC, LVS, antennas, electrical limits, partition | clean | clean; worst SRAM input slew 0.563 of 0.595 ns, load 56.3 of 64 fF | `make_signoff_3` | d9fe6c2 |
| DRC, LVS, antennas, clocks, electrical limits, top | clean | clean; worst SRAM input slew 0.526 of 0.595 ns, load 56.6 of 64 fF, clock pins at most 122 ps | `make_signoff_3` | 58a586b |
| Gate-level runs | every run passes | 22 of 22 at each level | `make_signoff_3` | d9fe6c2 (partition), 58a586b (top) |
| Mutants caught, partition | 85% of 30, 70% of 20 in control | 90% and 80% | `make_signoff_3` | d9fe6c2 |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 90% | `make_signoff_3` | 58a586b |
| Cells, partition | 15,000 planned | 25,559 synthesised, 29,008 placed | `make_signoff_3` | d9fe6c2 |
| Cells, top's own logic | 15,000 planned | 47,743 synthesised, 70,361 placed | `make_signoff_3` | 58a586b |
| Flat timing across the hierarchy | slack >= 0 | setup +0.047 ns, hold +0.054 ns (scan modes, fast) | `tests/flat_timing` in `make_signoff_3` | 58a586b |
| Scan shift through every chain | every chain | 20 chains of up to 2,476 flops shift | `tests/scan_shift` in `make_signoff_3` | 58a586b |
| Drop and current density of each level's grid at 1.25 x peak (own check) | under 70% of the DC limit | top 0.95%/0.91%, worst 43.6% (Metal1 rail); partition 0.13%, 30.8% | `tests/power_grid` in `make_signoff_3` | 58a586b |

## Closed

- Specification, interface specification and review table (DR-01 to DR-12, the six cases of the
  second review, the re-review of the larger outline, and MU-1 to MU-4 for the top mutants that
  no port in specified use shows).
- RTL of both levels, one module per file, with `NODE_UNITS = 1`, frozen at commit 0183a99; the
  one change since, 9b1e474, names its failing test.
- The self-checking top bench: eleven runs pass on the RTL and on the partition's and the top's
  synthesised and routed netlists. Coverage runs in CI at both levels.
- Own checks, each seen to fail on a damaged input: four-state run of the whole top in Icarus,
  scan shift through every chain, flat timing across the hierarchy (a damaged setup and a damaged
  hold case), the grid's drop and current density, the floorplan and scan targets (also on the
  routed databases, through delay cells), and the partition view's hold margin
  (`tests/partition_hold`).
- The recipe: `make signoff` runs a fixed sequence with file targets, from the partition's flow
  through two ECO passes and its views, the top's flow, three ECO passes with sign-off's
  extraction as a stage before the second and the third, then both sign-offs and every own check.
  The supply grid is drawn in its final form at floorplan.
- Both levels rebuilt by that recipe sign off (`make_signoff_3`). The top's scan ports follow the
  clock of each chain's end flops, which cleared `make_signoff_2`'s `sdc` and `constrained` misses.

## Open

Open items of the sign-off stand in `signoff/pending` with their figures.

- No single uninterrupted `make signoff` at one commit. `make_signoff_3` needed four invocations:
  the top's first ECO pass stopped on an unconnected pin in the new scan-port walk, the second
  pass left one SRAM output at 64.2 against 64 fF (`v10_eco2` at d415275, so a third pass joined the recipe), and a stale
  sign-off mark made make skip the sign-off of the new pass (the marks now name their variants).
  Release 1.0 waits for that run.
- The ECO passes converge at neither level. The partition's third pass, run by hand on `b3_eco2` at d9fe6c2, still
  changes two cells and a fourth none, but the recipe runs two. At the top every pass buffers the
  same partition inputs again (`u_channel2/rst_pix_n`, `u_channel2/bist_half`,
  `u_channel1/curve_valid`), since a `sg13g2_buf_4` beside such a widely fanned-out pin does not
  bring it under 0.3 ns; pass 4, run by hand on `v10_eco3` at 58a586b, changed only those 8 buffers (all in `make_signoff_3`). The partition's worst
  SRAM input is at 95% of its slew limit (`make_signoff_3`, d9fe6c2), above the 90% aimed for, and the flow does not yet
  place the SRAM capture registers and DIN drivers at the pins.
- The partitions' timing views read hold at the partition inputs up to 0.383 ns (slow) and
  0.128 ns (fast) better than flat timing (`partition_hold_1`, on `v9_eco3`/`eco4` at 56c9662).
  The top's constraints cover 0.1 ns, and none in `scan_capture`. The derived per-corner margins
  are in the specification but not in the constraints; flat timing is the check that stands in.
- Four top mutants survive (review rows MU-1 to MU-4); no port in specified use shows them. The
  bench's eleven runs take about 42 s against the 40 s aimed for (one run at 76169c3 on a loaded
  machine, not kept as a run record).
- Two reset cases stated in the interface specification remain as designed: a TAP `MEM_ACCESS`
  read that a pixel reset overlaps can be marked done with cleared data bits, and a count read in
  the cycle where `rst_pix_n` clears the counts can return a mixed value.
- Size: the partition has 25,559 cells and the top's own logic 47,743 (`make_signoff_3`, d9fe6c2 and 58a586b) against
  the plan's 15,000 each; the specification's Size section gives the breakdown by unit.
- The north VSS taps and south VDD taps lie behind the other rail's TopMetal2 bus, so the chip
  can't reach them on TopMetal2 from outside the outline.
- Power, drop maps and tap currents come from the earlier signed-off databases (`peak_power`, on
  `v9_eco3`/`eco4` at 3fc91ae), not from the rebuild, and rest on the SRAMs' typical-only Liberty
  and on sign-off's activity for the top's own logic; they are estimates. OpenSTA's SAIF reader
  does not take the hand-off activity file's flat net names. The integration notes' figures are
  those of `v9_eco3`.
- The top's LEF and Liberty from `make handoff` are not judged by sign-off, since no level above
  the block reads them. `make handoff` was tried on `v9_eco3`/`eco4`, not on the rebuild.
- `signoff run --release` passed on the rebuilt partition (`make_signoff_3`, d9fe6c2); it was not run on `v10_eco3`.
- CI has not yet run on this session's commits.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog 13, KLayout and Python 3 with
NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and coverage at both levels and mutants at the top, partition through global placement with its checks, floorplan check on a good and a damaged database, early sign-off of the placed partition and of the top's netlist |
| `make channel-final` | partition to GDS, its two ECO passes, then its timing views, one corner a session |
| `make top-final` | the top to GDS on the partition's views, then its three ECO passes, the second and third on sign-off's extraction of the pass before |
| `make -j2 -k signoff SIGNOFF_FLAGS=--record` | every level from a clean checkout, `signoff run` at both levels, then the project's own checks; the partition's sign-off runs beside the top's flow |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF per corner, SDC per mode at both levels, and the peak workload's activity |
| `tests/run_bench.sh [TEST ...]` | the top-level bench in Verilator |

Builds go to `build/`, which is not committed.
