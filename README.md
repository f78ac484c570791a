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

Both levels are **signed off** on databases that `make signoff` rebuilt from a clean checkout,
but not yet in one uninterrupted run at one commit, so release 1.0 is not made:

- The partition `b3_eco3` (`make_signoff_4`, a fresh clone at 609aafe, one invocation): SIGNOFF
  PASS, 28 checks, and 29 with `--release`. Its three ECO passes converge (a fourth, run by hand,
  changes nothing).
- The top `v10_eco3` of `make_signoff_3` (commit 58a586b), built on the partition's earlier variant
  `b3_eco2`: SIGNOFF PASS, 29 checks, with every own check that `make signoff` runs passing on it
  (four-state, scan shift at both levels, flat timing, the power grid at both levels, the
  floorplan check on the routed databases). That run took four invocations of make, with a fix
  between each (`runs/make_signoff_3.rst`).
- In `make_signoff_4` (609aafe) the top's flow stopped at global route with 4,699 overflows: routability-driven
  placement spread the band when it read `b3_eco3`'s views, whose timing differs from `b3_eco2`'s by
  picoseconds. It is off since 6417586 (`runs/make_signoff_4.rst`); the top at that commit has been
  built in the working tree, not yet by `make signoff` from a clean checkout.

Each figure below names its run record in `runs/` and the commit whose files made it; the README
itself is at the last commit on main.

| Target (specification) | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Pixel clock, partition (slow corner, 5% OCV, 220/50 ps) | 7.212 ns, slack >= 0 | setup +0.047 ns, hold +0.014 ns over every mode and corner | `make_signoff_4` | 609aafe |
| Pixel clock, top | slack >= 0 | setup +0.151 ns, hold +0.057 ns over every mode and corner | `make_signoff_3` | 58a586b |
| Pixels per clock, each channel | 1 | 1.000 | bench `workload` in `make_signoff_4` | 609aafe |
| Latency pin to pin, equal in every channel | at most 16 | 16 in all four | bench `workload` in `make_signoff_4` | 609aafe |
| Frame-end pass, four channels ending together | at most 64,480 cycles | 19,275 | bench `workload` in `make_signoff_4` | 609aafe |
| Partition outline | 1,444,000 um2 (1,900 x 760) | 1,444,000 um2, 53% | `make_signoff_4` | 609aafe |
| Top outline | 9,744,000 um2 (2,100 x 4,640) | 9,744,000 um2 | `make_signoff_3` | 58a586b |
| Channels between partitions | at most 30 um | 29.2 and 29.6 um | `top_route_8` | ef475d9 |
| Static IR drop, partition share | 0.6% | 0.105% at peak | `make_signoff_4` | 609aafe |
| Static IR drop, top share | 1% | 0.761% (VDD), 0.729% (VSS) at peak | `make_signoff_3` | 58a586b |
| Static drop summed over both levels at 1.25 x peak | 2% per rail | 1.01% (VDD), 0.99% (VSS), estimates | `peak_power` (on `v9_eco3`) | 3fc91ae |
| Strap and via current at 1.25 x peak | under 70% of the DC limit | 36.9% (Metal1 rail, top), estimates | `peak_power` (on `v9_eco3`) | 3fc91ae |
| Power of the peak workload, typical corner | reported | 416 mW (top's own logic 127 mW, each partition 72 mW), estimates | `peak_power` (on `v9_eco3`) | 3fc91ae |
| DRC, LVS, antennas, electrical limits, partition | clean | clean; worst SRAM input slew 0.512 of 0.595 ns (86%), load 56.3 of 64 fF (88%) | `make_signoff_4` | 609aafe |
| DRC, LVS, antennas, clocks, electrical limits, top | clean | clean; worst SRAM input slew 0.526 of 0.595 ns, load 56.6 of 64 fF, clock pins at most 122 ps | `make_signoff_3` | 58a586b |
| Gate-level runs | every run passes | 22 of 22 at each level | `make_signoff_4` (partition), `make_signoff_3` (top) | 609aafe, 58a586b |
| Mutants caught, partition | 85% of 30, 70% of 20 in control | 90% and 80% | `make_signoff_4` | 609aafe |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 90% | `make_signoff_3` | 58a586b |
| Cells, partition | 15,000 planned | 25,559 synthesised, 29,010 placed | `make_signoff_4` | 609aafe |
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
  through three ECO passes and its views, the top's flow, three ECO passes with sign-off's
  extraction as a stage before the second and the third, then both sign-offs and every own check.
  The supply grid is drawn in its final form at floorplan.
- The partition's ECO passes converge: a fourth pass, run by hand on `b3_eco3`, changes nothing
  (`make_signoff_4`, 609aafe). Its worst SRAM pins are at 86% (slew) and 88% (load) of their limits.
- At the top, no ECO pass buffers a partition input twice: the buffer beside an input that carries
  the partition's wire to several SRAMs is sized up instead (`make_signoff_4`, working tree at 6417586).

## Open

Open items of the sign-off stand in `signoff/pending` with their figures.

- No single uninterrupted `make signoff` at one commit. `make_signoff_3` needed four invocations.
  `make_signoff_4` ran once at 609aafe: the partition signed off and released, but the top's flow
  stopped at global route (4,699 overflows), since routability-driven placement spread the band on
  the partition's new views. It is off since 6417586. At that commit the top was built in the
  working tree only (`v11a` in `make_signoff_4`, its three ECO passes to +0.163 ns setup and +0.050 ns hold in the last
  ECO session); its sign-off there passed every check that ended before the session stopped it in DRC (`runs/make_signoff_4.rst`). Release 1.0 waits for one clean
  run at 6417586 or later.
- The top's ECO passes do not converge: each reroute moves hold slack by tens of ps about the
  0.05 ns margin, so the third pass still adds 27 hold buffers (`make_signoff_4`, working tree at 6417586).
  The second pass's session also reads one port path (`u_channel3/pix_in_g[9]`, scan shift, fast)
  0.2 ns worse than sign-off does, and its hold repair stops there; the cause is not found.
- The flow does not place the SRAM capture registers and DIN drivers at the pins; the ECO passes
  bring the SRAM pins under 90% of their limits.
- The partitions' timing views read hold at the partition inputs up to 0.353 ns (slow) and
  0.137 ns (fast) better than flat timing on the rebuild (`partition_hold_2`, on `make_signoff_3`'s
  databases at 58a586b; 0.383 and 0.128 ns in `partition_hold_1`). Every pin keeps positive view
  slack with those margins (+0.252 and +0.030 ns), but the top's constraints cover 0.1 ns, and
  none in `scan_capture`; flat timing is the check that stands in. The views start at an ideal
  edge at the clock pin and leave out the 5% derates; the top's ECO reads one set of constraints
  for all corners of a mode, so a per-corner margin needs a session per mode and corner.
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
- `signoff run --release` passed on the rebuilt partition (`b3_eco3`, `make_signoff_4`, 609aafe); it was not run on a top.
- CI has not yet run on this session's commits.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog 13, KLayout and Python 3 with
NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and coverage at both levels and mutants at the top, partition through global placement with its checks, floorplan check on a good and a damaged database, early sign-off of the placed partition and of the top's netlist |
| `make channel-final` | partition to GDS, its three ECO passes, then its timing views, one corner a session |
| `make top-final` | the top to GDS on the partition's views, then its three ECO passes, the second and third on sign-off's extraction of the pass before |
| `make -j2 -k signoff SIGNOFF_FLAGS=--record` | every level from a clean checkout, `signoff run` at both levels, then the project's own checks; the partition's sign-off runs beside the top's flow |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF per corner, SDC per mode at both levels, and the peak workload's activity |
| `tests/run_bench.sh [TEST ...]` | the top-level bench in Verilator |

Builds go to `build/`, which is not committed.
