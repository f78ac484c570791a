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

The top as rebuilt by `make signoff`, 2,100 x 4,640 um (`make_signoff_9`, variant `v10_eco3`,
flow of 8460b92, signed off at 7674c88): partitions 0 and 1 north of the engine band, 2 and 3 south of it, the 150 um west
corridor, the band with its five SRAMs along its edges, and the 120 um edge strips that hold the
supply buses.

## Status

**Release 1.1 is commit 9c34760** (tag `v1.1`, `make_signoff_6`). **Release 1.2 is not yet
released**: its `--release` runs, `make peak-power` and the full `make handoff` have not been run
on the current build (`make_signoff_9`), and there is no tag `v1.2`.

The current layout is run `make_signoff_9` (`runs/make_signoff_9.rst`), both levels rebuilt from
an empty build folder on constraints that give the partition clock pins the clock's 0.22 ns setup
uncertainty beside their hold figure (aec176d), with the flow's constraints not timing the pixel
inputs against the partitions' `clk_test` pins (8460b92). The run took two invocations in one
clone, the second from the top's first ECO pass on, after the clone moved to 7674c88, which adds
run records alone:

- the partition `b3_eco3`: SIGNOFF PASS, 29 checks, at aec176d (setup +0.139 ns, hold +0.057 ns,
  the same figures as `make_signoff_8`);
- the top `v10_eco3` on the partition's views: SIGNOFF PASS, 30 checks, at 7674c88 (setup
  +0.127 ns, hold +0.052 ns);
- own checks at 7674c88 on these databases: four-state, scan shift at both levels, flat timing
  (+0.139 ns setup, +0.050 ns hold), the power grid at both levels, the floorplan check and the
  partition views' hold margin (worst optimism 0.338, 0.214 and 0.140 ns against 0.40, 0.25 and
  0.17 ns at slow, typical and fast) pass; the second invocation ended with exit 0 and `make
  signoff: both levels and the own checks pass`.

The release 1.2 candidate 3dcae10 (tag `v1.2-rc1`) stays the last build whose every check passed
on the taps, with `--release` at both levels.

Main carries two changes over release 1.1 (9c34760, `make_signoff_6`):

- Every supply tap is a TopMetal2 pin on the die edge (specification, Power grid and IR drop,
  Supply taps), sign-off's sources are the taps' edge faces, and the hand-off abstract clears
  every pin; release 1.1 fed five of its ten taps 56 to 62 um inside the outline, behind the
  other rail's TopMetal2 bus, where the chip cannot reach them. This part was built first as the
  candidate 3dcae10 (tag `v1.2-rc1`, `edge_taps_1` to `edge_taps_4`), whose `make signoff` ran
  in two invocations.
- Functional repairs at both levels (ed1fced, 2c4f43e, ac0844c, 02b5dfe, bb5181b): each
  frame-end job is tied to the window that its own frame end opened and counts as completed only
  once the partition took its `REWRITE_END`; the engine's state is cleared when `mbist_mode` cuts
  a readout; `status_busy` has no gap at the queue hand-over; the BIST sequencer acknowledges
  correctly after a pixel reset; top SRAM accesses wait for the top's March engine; `mbist_mode`
  is synchronised once at the top with a fixed cycle relation to every copy; pixels in flight at
  the BIST stop leave with their frame's curves; and the BIST sequencer and the top's March
  engine take `rst_pix_n` alone, so that `rst_test_n` resets the TAP alone and a cut run is
  never reported. The bench's `repairs` run checks each of them in ten cases, each of which fails
  on the RTL before its repair (`repairs_1`, eb02f2e; `bist_cut` and `bist_reset_test`, 5087a13).
  The hand-off SDC is written for each mode and corner (545dedd). The partition's setup repair
  does not buffer after the tree and at global route (fddc881), and its ECO passes give the last
  setup misses useful skew at their registers' clock pins (336a6a1). The top's scan-mode
  constraints hold the resets at 1, since the tester holds them high (bb5181b). The partition
  clock pins carry the clock's setup uncertainty beside their hold margin (aec176d).

Each figure below names its run record in `runs/` and the commit whose files made it; the README
itself is at the last commit on main.

| Target (specification) | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Pixel clock, partition (slow corner, 5% OCV, 220/50 ps) | 7.212 ns, slack >= 0 | setup +0.139 ns, hold +0.057 ns over every mode and corner | `make_signoff_9` | aec176d |
| Pixel clock, top | slack >= 0 | setup +0.127 ns, hold +0.052 ns over every mode and corner | `make_signoff_9` | 7674c88 |
| Pixels per clock, each channel | 1 | 1.000 | bench `workload` in `make_signoff_9` | 7674c88 |
| Latency pin to pin, equal in every channel | at most 16 | 16 in all four | bench `workload` in `make_signoff_9` | 7674c88 |
| Frame-end pass, four channels ending together | at most 64,480 cycles | 19,283 | bench `workload` in `make_signoff_9` | 7674c88 |
| Partition outline | 1,444,000 um2 (1,900 x 760) | 1,444,000 um2, 52.6% | `make_signoff_9` | aec176d |
| Top outline | 9,744,000 um2 (2,100 x 4,640) | 9,744,000 um2, 82.0% | `make_signoff_9` | 7674c88 |
| Channels between partitions | at most 30 um | 29.2 and 29.6 um | `top_route_8` | ef475d9 |
| Static IR drop, partition share | 0.6% | 0.121% at peak | `make_signoff_9` | aec176d |
| Static IR drop, top share, from the taps' edge faces | 1% | 0.864% (VDD), 0.892% (VSS) at peak | `make_signoff_9` | 7674c88 |
| Static drop summed over both levels at 1.25 x peak | 2% per rail | not run on this build; 1.240% (VDD), 1.290% (VSS) on the candidate (`peak_power_4`, 3dcae10), estimates | `peak_power_4` | 3dcae10 |
| Strap and via current at 1.25 x peak | under 70% of the DC limit | not run on this build; 36.4% on the candidate (`peak_power_4`), estimates | `peak_power_4` | 3dcae10 |
| Supply tap current at 1.25 x peak | under 70% of a tap's 256 mA | not run on this build; at most 135.1 mA (53%) on the candidate (`peak_power_4`), estimates | `peak_power_4` | 3dcae10 |
| Power of the peak workload, typical corner | reported | not run on this build; 429.9 mW on the candidate (`peak_power_4`), estimates | `peak_power_4` | 3dcae10 |
| DRC, LVS, antennas, electrical limits, partition | clean | clean; worst SRAM input slew 0.516 of 0.595 ns (87%), load 55.2 of 64 fF (86%) | `make_signoff_9` | aec176d |
| DRC, LVS, antennas, clocks, electrical limits, top | clean | clean; worst SRAM input slew 0.533 of 0.595 ns (89.5%), load 58.6 of 64 fF (91.6%), clock pins at most 119 ps | `make_signoff_9` | 7674c88 |
| Gate-level runs | every run passes | 24 of 24 at the partition, 24 of 24 at the top | `make_signoff_9` | aec176d, 7674c88 |
| Mutants caught, partition | 85% of 30, 70% of 20 in control | 93% and 80% | `make_signoff_9` | aec176d |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 90% | `make_signoff_9` | 7674c88 |
| Cells, partition | 15,000 planned | 25,797 synthesised, 29,056 placed | `make_signoff_9` | aec176d |
| Cells, top's own logic | 15,000 planned | 48,124 synthesised, 72,444 placed | `make_signoff_9` | 7674c88 |
| Flat timing across the hierarchy | slack >= 0 | setup +0.139 ns (func and mbist, slow), +8.135 ns in the scan modes; hold +0.050 ns (fast) | `tests/flat_timing` in `make_signoff_9` | 7674c88 |
| Partition views' hold margin at the partition clock pins (own check) | at least the views' worst optimism over flat timing, each corner | margins 0.40 / 0.25 / 0.17 ns (slow / typical / fast) against worst optimism 0.338 / 0.214 / 0.140 ns | `tests/partition_hold` in `make_signoff_9` | 7674c88 |
| Scan shift through every chain | every chain | 20 chains of up to 2,481 flops shift; partition 4 chains of up to 695 | `tests/scan_shift` in `make_signoff_9` | 7674c88 |
| Drop and current density of each level's grid at 1.25 x peak (own check) | under 70% of the DC limit, each edge feeding its share | top 1.08% (VDD) / 1.11% (VSS), worst 38.6% (Metal1 rail, VSS), south edge 34.4% / 60.7%; partition 0.15% / 0.14%, 25.6% | `tests/power_grid` in `make_signoff_9` | 7674c88 |

## Closed

- Specification, interface specification and review table (DR-01 to DR-17, the six cases of the
  second review, the re-review of the larger outline, and MU-1 to MU-4 for the top mutants that
  no port in specified use shows).
- RTL of both levels, one module per file, with `NODE_UNITS = 1`, frozen at commit 0183a99 for
  releases 1.0 and 1.1 and the release 1.2 candidate (one change, 9b1e474), and repaired for
  release 1.2 at both levels (ed1fced, 2c4f43e, ac0844c, 02b5dfe, and bb5181b at the top), each
  repair with the bench case that failed before it (`repairs_1`, eb02f2e; `bist_cut` and
  `bist_reset_test` for bb5181b, 5087a13).
- The self-checking top bench: twelve runs, `repairs` among them, pass on the RTL (5087a13, at
  `NODE_UNITS` 1; `repairs`, `reset_test` and `mbist` also at 4) and, in sign-off's gate-level
  runs, on the partition's and the top's synthesised and routed netlists (24 of 24 at each level,
  `make_signoff_9` at aec176d and 7674c88). `repairs` has ten cases, each of which fails on the RTL before its repair
  (`repairs_1` at eb02f2e for eight; `bist_cut` and `bist_reset_test` on de0dbbb's RTL). Coverage runs in
  CI at both levels.
- Own checks, each seen to fail on a damaged input: four-state run of the whole top in Icarus,
  scan shift through every chain, flat timing across the hierarchy (a damaged setup and a damaged
  hold case), the grid's drop and current density, the floorplan and scan targets (also on the
  routed databases, through delay cells), and the partition view's hold margin
  (`tests/partition_hold`).
- The recipe: `make signoff` runs a fixed sequence with file targets, from the partition's flow
  through three ECO passes and its views, the top's flow, three ECO passes with sign-off's
  extraction as a stage before the second and the third, then both sign-offs and every own check.
  Each own check is a target of its own that starts once its inputs exist (90f4cc3). Release 1.1
  rebuilds from its tag: its partition database is byte for byte the release 1.2 candidate's, and
  its top ECO passes give `make_signoff_6`'s figures (`edge_taps_4`, 9c34760).
  The supply grid is drawn in its final form at floorplan.
- The partition's setup closes without repair buffering after the tree and at global route
  (fddc881) and with useful skew in its ECO passes: four buffers on the clock pins of two
  interpolator registers take its worst endpoint from -0.076 ns (`repairs_1`, eb02f2e) to +0.139 ns
  (`make_signoff_7`, 1301e0c; the same layout signs off at +0.139 ns in `make_signoff_8`, 5087a13,
  and, rebuilt from an empty build folder, in `make_signoff_9`, aec176d).
- One uninterrupted `make signoff` from a clean checkout at one commit signs off both levels and
  passes every own check (`make_signoff_5` at 48c8bef for release 1.0, `make_signoff_6` at
  9c34760 for release 1.1), and `signoff run --release` passes at both levels on its databases.
  `make_signoff_7` at 1301e0c signed off both levels but failed flat timing in the scan modes.
  `make_signoff_8` (the top rebuilt from bb5181b, the partition's layout reused, three
  invocations) signed off both levels at 5087a13 and 7eff584, on constraints that gave the
  partition clock pins no setup uncertainty. `make_signoff_9` (both levels rebuilt, two
  invocations) is in Status. `runs/signoff.csv` comes from `make_signoff_9` (aec176d and
  7674c88).
- The partition views' hold margin: the top's constraints give the partition clock pins a hold
  margin for each corner (0.40, 0.25 and 0.17 ns at slow, typical and fast), derived in the
  specification (Timing budgets, Partition timing views) from the views' optimism over flat
  timing on release 1.0 (`partition_hold_3`), in every mode including `scan_capture`. `make
  signoff` measures the optimism again on what it built and fails if a margin is short
  (`make_signoff_9`, 7674c88: worst optimism 0.338, 0.214 and 0.140 ns).
- Peak workload on the release 1.2 candidate: power at the typical corner by level and by part,
  static drop and current density at 1.25 times that power for both rails and every strap and via
  layer, tap currents, and the maps in `runs/` with their script (`peak_power_4`, 3dcae10, all
  estimates; `peak_power_3` on release 1.1, `peak_power_2` on release 1.0).
- The hand-off views of the `make_signoff_7` build from `make handoff` in its clone, with an SDC for each
  mode and corner, so that each corner keeps its own hold margin at the partition clock pins and
  its own partition source latency (`make_signoff_7`, a1575b0: 0.45, 0.30 and 0.22 ns of hold uncertainty at those pins at slow, typical and fast).
- The integration notes (`doc/integration.rst`) carry `make_signoff_9`'s clock arrivals, drop
  and chain lengths (7674c88) and the candidate's tap currents (`peak_power_4`).
- Setup and hold uncertainty at the partition clock pins: `u_channel*/clk_pix` and `clk_test`
  carry the clock's 0.22 ns for setup beside each corner's hold figure in every mode and in the
  flow (aec176d), and the top signs off on them (`make_signoff_9`, 7674c88: setup +0.127 ns, hold
  +0.052 ns). The top's hand-off SDCs written from that build carry both (`make handoff-top` in
  `make_signoff_9`, 7674c88).
- Supply taps on the die edge (since the candidate 3dcae10): ten TopMetal2 pins touching the
  edge, VDD and VSS side by side at each point, drawn by rule at floorplan and held to
  `flow/bignay_ltm/supply_taps.txt`; sign-off's sources at their edge faces, held to the same list
  by `tests/supply_sources.py` in `make ci` (fails on release 1.1's sources); the floorplan check
  on the routed top and on the hand-off abstract (fails on release 1.1's floorplan, its routed `v10`,
  its final `v10_eco3` and their abstracts, `edge_taps_1`, `edge_taps_3` and `edge_taps_4`, at
  9c34760, with 15 findings on `v10_eco3` and 31 on its abstract).
- CI: `make ci` through `.ci/run` with an empty HOME passed in fresh clones at 7674c88 (exit 0,
  1,870 s, beside the top's sign-off at lower priority) and at 1585b84 (exit 0, 1,617 s), both
  recorded in `make_signoff_9`. Later commits change the README and run records alone.

## Open

- Release 1.2: `signoff run --release` at the top, `make peak-power` with its record and the
  before-and-after table against `make_signoff_6` have not been run on `make_signoff_9`'s
  databases, and there is no tag `v1.2`. The candidate's peak figures (`peak_power_4`) stand in
  the table. On `make_signoff_9` only the top's hand-off views and SDCs were written
  (`make handoff-top`); the partition's hand-off and the activity file were last written on
  `make_signoff_7` (a1575b0).
- Weaknesses of the repaired RTL and its bench, found by reasoning and not shown failing by a
  run: a pixel reset in the first `clk_test` cycles of a status snapshot can give one
  `BIST_STATUS` capture that mixes old and cleared bits (the next one is right); a command that the sequencer took before
  a TAP reset is made after it without an acknowledge (as the interface specification says);
  the top's scan-mode constraints hold the resets at 1, so the direct reset paths through the
  test-mode bypass are timed only inside each partition, whose reset tree takes 3.46 ns (`tests/flat_timing` in `make_signoff_7`, 1301e0c); the specification says a row dropped from a full readout queue sends no
  `evt_row_end`, while `ltm_histogram` still pulses it; `mbist_mode` must stay at each level for
  at least 8 `clk_pix` cycles (integration notes); the SRAMs' Liberty gives `A_BIST_EN` no
  timing check, so no timer checks the edge at which an SRAM changes port; `CUT_COUNT` also
  counts the scene cut of a job that ends as an overrun (as the interface specification says).
  The bench does not race the configuration transfer's dropped request, so that branch may stay
  uncovered; `bist_readout` raises `mbist_mode` only in
  blanking; the restarts inside `repairs` do not clear the SRAMs; sign-off runs the bench only
  with `NODE_UNITS = 1`.
- The useful skew in the partition's ECO is judged in the ECO session, which reads the flow's
  nominal extraction, about 0.14 ns kinder than sign-off's slow corner on the interpolator's
  paths; its 0.25 ns margin rests on that one comparison (`repairs_1` at eb02f2e with fddc881's flow, `make_signoff_7` at 1301e0c).
- The top's ECO passes do not converge exactly: each reroute moves hold slack by tens of ps about
  the 0.05 ns margin, so the third pass still changes cells (48, 44 of them hold buffers, in
  `make_signoff_9` at 7674c88; 4 in `make_signoff_8` at 7eff584, 7 in `make_signoff_7` at 1301e0c,
  8 in `make_signoff_6` at 9c34760). A fourth pass was not run. The nets that a pass changes are
  timed on placement estimates with the slow corner's wire values in every scene, which is the
  likely cause; it was not shown by a run. In `make_signoff_8` the first pass's session read the
  top's `scan_out[15]` path at -0.42 ns after its repair, on those estimates, where the second
  pass read +0.275 ns on sign-off's extraction of the routed result (7eff584).
- The flow does not place the SRAM capture registers and DIN drivers at the pins. The ECO passes
  aim at 90% of each SRAM pin's limits; the top's worst load is 58.6 of 64 fF (91.6%,
  `u_engine/g_sram[0].u_raw/u_sram/A_DOUT[9]`) and worst slew 0.533 of 0.595 ns (89.5%,
  `u_engine/g_sram[1].u_smooth/u_sram/A_BIST_DIN[28]`) (`make_signoff_9`, 7674c88).
- The flow's sessions time every corner with the fast corner's margin at the partition clock
  pins, since one set of constraints serves all corners of a mode there; sign-off judges each
  corner with its own. That leaves +0.372 ns (slow) and +0.180 ns (typical) at the partition
  inputs after the margin, and +0.053 ns at fast (`tests/partition_hold` in `make_signoff_9`,
  7674c88), but the repair does not aim at those corners' margins. The fast corner's worst
  optimism, 0.140 ns at `u_channel0/curve_addr[4]` (same run), leaves 0.030 ns of the 0.17 ns
  margin, no more than the 0.03 ns of drift that the specification's derivation allows for
  (0.025 ns in `make_signoff_8`).
- Three top mutants survive, and two in control (27 of 30 and 18 of 20 caught, `make_signoff_9`,
  7674c88); in `make_signoff_7` each survivor was one of the review rows MU-1 to MU-4, which no
  port in specified use shows, and the survivors of `make_signoff_8` and `make_signoff_9` were not
  compared with them. The bench's runs take longer than the 40 s aimed for: sign-off's own note
  read 77 s at the partition and 86 s at the top (`make_signoff_9` at aec176d and 7674c88, each
  beside other runs).
- Two reset cases stated in the interface specification remain as designed: a TAP `MEM_ACCESS`
  read that a pixel reset overlaps can be marked done with cleared data bits, and a count read in
  the cycle where `rst_pix_n` clears the counts can return a mixed value.
- Size: the partition has 25,797 cells and the top's own logic 48,124 (`make_signoff_9`,
  aec176d and 7674c88) against the plan's 15,000 each; the specification's Size section gives the breakdown
  by unit.
- A stricter copy of the kit's antenna deck, which counts for each metal only diffusion joined by
  that metal and those below, found nine gates over the cumulative ratio of 200 in the
  candidate's top GDS, three of them over the 220 that sign-off's notes let stand: the top's SRAM
  inputs `A_ADDR[5]` of `g_sram[1].u_smooth` (266.0) and `A_BIST_ADDR[5]` of `u_global` (257.5),
  and the input of a buffer on the partition's histogram SRAM BIST address net (236.8, in each
  partition) (`edge_taps_3`, on `edge_taps_2`'s GDS, 3dcae10). The cause: 20 SRAM inputs have
  their gate on Metal3 behind the SRAM's own Metal2, which the flow's check does not count.
  Antenna ECO trials on copies cleared them but were not timed or signed off (`edge_taps_4`).
  The stricter deck was not run on release 1.2's GDS. Sign-off, the kit's deck and the flow's
  `check_antennas` pass it.
- The partition's abstract still puts its obstruction over its pins (`flow/common/views.tcl`);
  only the top's flow reads it.
- Release 1.1 as built: its north VSS taps and south VDD taps lie behind the other rail's
  TopMetal2 bus, so the chip can't reach them on TopMetal2 from outside the outline, and its
  abstract covers the taps with an obstruction. Release 1.2 replaces it.
- Power, drop maps and tap currents rest on the SRAMs' typical-only Liberty and on sign-off's
  activity for the top's own logic; they are estimates (`peak_power_4`, on the candidate). OpenSTA's SAIF reader
  does not take the hand-off activity file's flat net names.
- The top's LEF and Liberty from `make handoff` are not judged by sign-off, since no level above
  the block reads them; the floorplan check judges the top's LEF (taps, pins, obstructions;
  passed in `make handoff-top` of `make_signoff_9`, 7674c88).
- OpenROAD crashed (signal 11 in the router's pin-access update inside `repair_timing`) at the
  top's global route while the repair chased false violators that 8460b92 removed from the
  flow's constraints (`make_signoff_9`, 8460b92). The tool bug was not reduced to a test case or
  reported, and the database that crashed was not kept, so it may recur.
## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog 13, KLayout and Python 3 with
NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the top's sign-off sources against the drawn taps (and a stale copy that must fail), bench and coverage at both levels and mutants at the top, partition through global placement with its checks, floorplan check on a good and a damaged database, early sign-off of the placed partition and of the top's netlist |
| `make channel-final` | partition to GDS, its three ECO passes, then its timing views, one corner a session |
| `make top-final` | the top to GDS on the partition's views, then its three ECO passes, the second and third on sign-off's extraction of the pass before |
| `make -j4 -k signoff SIGNOFF_FLAGS=--record` | every level from a clean checkout, `signoff run` at both levels and the project's own checks; the partition's sign-off and its own checks run beside the top's flow, and each own check starts once its inputs exist |
| `make release` | `signoff run --release` at both levels, each in a folder of its own under `build/signoff`; each level can start once its final database exists |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF per corner, SDC per mode and corner at both levels, and the peak workload's activity; the floorplan check on the top's LEF |
| `tests/run_bench.sh [TEST ...]` | the top-level bench in Verilator |

Builds go to `build/`, which is not committed.
