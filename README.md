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

The top as rebuilt by `make signoff`, 2,100 x 4,640 um (`edge_taps_2`, variant `v10_eco3`,
commit 3dcae10): partitions 0 and 1 north of the engine band, 2 and 3 south of it, the 150 um west
corridor, the band with its five SRAMs along its edges, and the 120 um edge strips that hold the
supply buses.

## Status

**Release 1.1 is commit 9c34760** (tag `v1.1`). One `make -j2 -k signoff` from a fresh clone at
that commit, with an empty build folder and 10 threads, invoked once, built both levels and
signed them off in 4 h 42 min (`runs/make_signoff_6.rst`):

- the partition `b3_eco3`: SIGNOFF PASS, 28 checks, and 29 with `--release`;
- the top `v10_eco3` on the partition's views: SIGNOFF PASS, 29 checks, and 30 with `--release`;
- every own check that `make signoff` runs: four-state, scan shift at both levels, flat timing,
  the partition views' hold margin, the power grid at both levels, the floorplan check on the
  routed databases.

Release 1.1 differs from release 1.0 (48c8bef, `make_signoff_5`) in the hold margin at the
partition clock pins, now set for each corner from the views' measured optimism, and in the
check of that margin in `make signoff`.

**Release 1.2 candidate is commit 3dcae10** (tag `v1.2-rc1`). Every supply tap is a TopMetal2 pin
on the die edge (specification, Power grid and IR drop, Supply taps), sign-off's sources are the
taps' edge faces, and the hand-off abstract clears every pin; release 1.1 fed five of its ten taps
56 to 62 um inside the outline, behind the other rail's TopMetal2 bus, where the chip cannot reach
them. `make -j2 -k signoff NUM_CORES=10 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record` in a fresh clone at
3dcae10 built both levels and signed them off (`edge_taps_1`, `edge_taps_2`):

- the partition `b3_eco3`: SIGNOFF PASS, 29 checks, and 30 with `--release`;
- the top `v10_eco3` on the partition's views: SIGNOFF PASS, 30 checks, and 31 with `--release`;
- the own checks that `make signoff` runs, but one: four-state, scan shift at both levels, flat
  timing, the partition views' hold margin, the partition's power grid and the floorplan check on
  the routed databases pass. The top's power-grid check failed ("VDD: the south edge feeds 0.0% of
  the current"), so `make signoff` ended with exit 2. The fault was the check's: it took each
  source as a square centred on its point, half outside the die now that the points are on the
  edge, where sign-off feeds a square inside the die. Corrected to read sign-off's squares (commit
  3a328a9), it fails on a copy with a misplaced square (`edge_taps_2`). A third `make signoff` in
  the same clone, with the work tree at 86a9e6e, found both sign-offs done and ran every own check
  on that build: all pass, exit 0, south edge 34.4% of VDD and 60.7% of VSS (`edge_taps_3`);
- `make handoff` as one target in that clone (39 minutes, exit 0), its floorplan check passing on
  the top's abstract (`edge_taps_2`, 3dcae10), and `make peak-power` on its databases
  (`peak_power_4`, scripts at d703e66).

It is a candidate, not release 1.2, because that `make signoff` ran in two invocations: the first
was stopped after the top's first ECO pass when its session ended, and the second, in the same
clone at the same commit, went on from sign-off's extraction of that pass. This machine runs the
flow about twice as slowly as the one of `make_signoff_6`, so one invocation takes about nine hours,
longer than a session (stage times in `edge_taps_1` and `edge_taps_2`, 3dcae10). The second and third ECO passes gave `make_signoff_6`'s figures to the
picosecond, and the top's timing equals release 1.1's.

**Main after the candidate is not signed off.** Its RTL carries functional repairs at both
levels (ed1fced, 2c4f43e, ac0844c, 02b5dfe): each frame-end job tied to the window that its own
frame end opened and counted completed only once the partition took its `REWRITE_END`, the
engine's state cleared when `mbist_mode` cuts a readout, `status_busy` without a gap at the queue
hand-over, the BIST sequencer's acknowledge after a pixel reset, top SRAM accesses that wait for
the top's March engine, `mbist_mode` synchronised once at the top with a fixed cycle relation to
every copy, and pixels in flight at the BIST stop leaving with their frame's curves. The bench's
`repairs` run checks each of them and fails on the RTL before them (`repairs_1`, eb02f2e). The
hand-off SDC is now written for each mode and corner (545dedd), and the partition's setup repair
no longer buffers after the tree and at global route (fddc881). The first clean `make signoff`
of the repaired RTL (02b5dfe) failed the partition's setup by 0.489 ns on chains of repair
buffers and was stopped in the top's routing (`repairs_1`). With fddc881's repair moves, the partition rebuilt
from that placement passes every sign-off check but two: setup on one endpoint, -0.076 ns at
the slow corner, and the record of figures, which predates the repairs (`signoff/pending`;
`repairs_1`, fddc881's flow). The top of the repaired RTL has not been built to its
end, so the figures below remain those of the candidate.

Each figure below names its run record in `runs/` and the commit whose files made it; the README
itself is at the last commit on main.

| Target (specification) | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Pixel clock, partition (slow corner, 5% OCV, 220/50 ps) | 7.212 ns, slack >= 0 | setup +0.047 ns, hold +0.014 ns over every mode and corner | `edge_taps_1`, `edge_taps_2` (`--release`) | 3dcae10 |
| Pixel clock, top | slack >= 0 | setup +0.107 ns, hold +0.051 ns over every mode and corner | `edge_taps_2` | 3dcae10 |
| Pixels per clock, each channel | 1 | 1.000 | bench `workload` in `edge_taps_2` | 3dcae10 |
| Latency pin to pin, equal in every channel | at most 16 | 16 in all four | bench `workload` in `edge_taps_2` | 3dcae10 |
| Frame-end pass, four channels ending together | at most 64,480 cycles | 19,275 | bench `workload` in `edge_taps_2` | 3dcae10 |
| Partition outline | 1,444,000 um2 (1,900 x 760) | 1,444,000 um2, 52.6% | `edge_taps_1` | 3dcae10 |
| Top outline | 9,744,000 um2 (2,100 x 4,640) | 9,744,000 um2, 81.9% | `edge_taps_2` | 3dcae10 |
| Channels between partitions | at most 30 um | 29.2 and 29.6 um | `top_route_8` | ef475d9 |
| Static IR drop, partition share | 0.6% | 0.105% at peak | `edge_taps_1` | 3dcae10 |
| Static IR drop, top share, from the taps' edge faces | 1% | 0.875% (VDD), 0.874% (VSS) at peak | `edge_taps_2` | 3dcae10 |
| Static drop summed over both levels at 1.25 x peak | 2% per rail | 1.240% (VDD), 1.290% (VSS), estimates | `peak_power_4` (on `edge_taps_2`) | 3dcae10 |
| Strap and via current at 1.25 x peak | under 70% of the DC limit | 36.4% (Metal1 rail, top); TopMetal2 32.7%, TopVia2 23.7%, estimates | `peak_power_4` (on `edge_taps_2`) | 3dcae10 |
| Supply tap current at 1.25 x peak | under 70% of a tap's 256 mA | at most 135.1 mA (53%, VSS south at 1,382 um), estimates | `peak_power_4` (on `edge_taps_2`) | 3dcae10 |
| Power of the peak workload, typical corner | reported | 429.9 mW (top's own logic 140.1 mW, each partition 72.4 to 72.5 mW), estimates | `peak_power_4` (on `edge_taps_2`) | 3dcae10 |
| DRC, LVS, antennas, electrical limits, partition | clean | clean; worst SRAM input slew 0.512 of 0.595 ns (86%), load 56.3 of 64 fF (88%) | `edge_taps_1` | 3dcae10 |
| DRC, LVS, antennas, clocks, electrical limits, top | clean | clean; worst SRAM input slew 0.531 of 0.595 ns (89%), load 57.8 of 64 fF (90.4%), clock pins at most 116 ps | `edge_taps_2` | 3dcae10 |
| Gate-level runs | every run passes | 22 of 22 at each level | `edge_taps_1`, `edge_taps_2` | 3dcae10 |
| Mutants caught, partition | 85% of 30, 70% of 20 in control | 90% and 80% | `edge_taps_1` | 3dcae10 |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 90% | `edge_taps_2` | 3dcae10 |
| Cells, partition | 15,000 planned | 25,559 synthesised, 29,010 placed | `edge_taps_1` | 3dcae10 |
| Cells, top's own logic | 15,000 planned | 47,743 synthesised, 71,727 placed | `edge_taps_2` | 3dcae10 |
| Flat timing across the hierarchy | slack >= 0 | setup +0.047 ns, hold +0.049 ns (scan modes, fast) | `tests/flat_timing` in `edge_taps_2` | 3dcae10 |
| Partition views' hold margin at the partition clock pins (own check) | at least the views' worst optimism over flat timing, each corner | margins 0.40 / 0.25 / 0.17 ns (slow / typical / fast) against worst optimism 0.353 / 0.210 / 0.136 ns | `tests/partition_hold` in `edge_taps_2` | 3dcae10 |
| Scan shift through every chain | every chain | 20 chains of up to 2,476 flops shift | `tests/scan_shift` in `edge_taps_2` | 3dcae10 |
| Drop and current density of each level's grid at 1.25 x peak (own check) | under 70% of the DC limit, each edge feeding its share | top 1.09%/1.09%, worst 36.8% (Metal1 rail), south edge 34.4% / 60.7%; partition 0.13%, 30.8% | `tests/power_grid` in `edge_taps_3` (FAIL in `edge_taps_2` on the check's own source model) | build 3dcae10, checks 86a9e6e |

## Closed

- Specification, interface specification and review table (DR-01 to DR-17, the six cases of the
  second review, the re-review of the larger outline, and MU-1 to MU-4 for the top mutants that
  no port in specified use shows).
- RTL of both levels, one module per file, with `NODE_UNITS = 1`, frozen at commit 0183a99 for
  releases 1.0 to 1.2 (one change, 9b1e474), and repaired since at both levels (ed1fced, 2c4f43e,
  ac0844c, 02b5dfe), each repair with the bench case that failed before it (`repairs_1`).
- The self-checking top bench: eleven runs pass on the RTL and on the partition's and the top's
  synthesised and routed netlists (`make_signoff_6`, 9c34760; `edge_taps_2`, 3dcae10). Coverage runs in CI at both levels.
  The twelfth run, `repairs`, passes on the repaired RTL at `NODE_UNITS` 1 and 4 and fails in
  each of its eight cases on the RTL before the repairs (`repairs_1`, 44dbce8). Sign-off's gate-level
  runs pass on the repaired partition's routed netlist (24 of 24, `repairs_1`, fddc881's flow); no top netlist of
  the repaired RTL has been simulated.
- Own checks, each seen to fail on a damaged input: four-state run of the whole top in Icarus,
  scan shift through every chain, flat timing across the hierarchy (a damaged setup and a damaged
  hold case), the grid's drop and current density, the floorplan and scan targets (also on the
  routed databases, through delay cells), and the partition view's hold margin
  (`tests/partition_hold`).
- The recipe: `make signoff` runs a fixed sequence with file targets, from the partition's flow
  through three ECO passes and its views, the top's flow, three ECO passes with sign-off's
  extraction as a stage before the second and the third, then both sign-offs and every own check.
  Each own check is a target of its own that starts once its inputs exist (90f4cc3). Over the
  candidate's build (3dcae10) they all took 23 min under `make -j4` with the Makefile of 90f4cc3
  (`edge_taps_4`), against 46 min one after another at 86a9e6e (`edge_taps_3`). Release 1.1
  rebuilds from its tag: its partition database is byte for byte the release 1.2 candidate's, and
  its top ECO passes give `make_signoff_6`'s figures (`edge_taps_4`, 9c34760).
  The supply grid is drawn in its final form at floorplan.
- The partition's ECO passes converge: a fourth pass, run by hand on `b3_eco3`, changes nothing
  (`make_signoff_4`, 609aafe). Its worst SRAM pins are at 86% (slew) and 88% (load) of their limits
  (`make_signoff_6`, 9c34760).
- At the top, no ECO pass buffers a partition input twice: the buffer beside an input that carries
  the partition's wire to several SRAMs is sized up instead (`make_signoff_6`, 9c34760).
- One uninterrupted `make signoff` from a clean checkout at one commit signs off both levels and
  passes every own check (`make_signoff_5` at 48c8bef, and `make_signoff_6` at 9c34760), and
  `signoff run --release` passes at both levels on its databases (29 and 30 checks).
  `runs/signoff.csv` comes from `make_signoff_6`.
- The partition views' hold margin: the top's constraints give the partition clock pins a hold
  margin for each corner (0.40, 0.25 and 0.17 ns at slow, typical and fast), derived in the
  specification (Timing budgets, Partition timing views) from the views' optimism over flat
  timing on release 1.0 (`partition_hold_3`), in every mode including `scan_capture`. `make
  signoff` measures the optimism again on what it built and fails if a margin is short
  (`make_signoff_6`, 9c34760: worst optimism 0.353, 0.210 and 0.136 ns).
- Peak workload on the release 1.2 candidate: power at the typical corner by level and by part,
  static drop and current density at 1.25 times that power for both rails and every strap and via
  layer, tap currents, and the maps in `runs/` with their script (`peak_power_4`, 3dcae10, all
  estimates; `peak_power_3` on release 1.1, `peak_power_2` on release 1.0).
- The integration notes (`doc/integration.rst`) carry the release 1.2 candidate's tap positions
  and currents, clock arrivals, drop and chain lengths (`edge_taps_2` and `peak_power_4`, 3dcae10).
- Supply taps on the die edge (release 1.2 candidate, 3dcae10): ten TopMetal2 pins touching the
  edge, VDD and VSS side by side at each point, drawn by rule at floorplan and held to
  `flow/bignay_ltm/supply_taps.txt`; sign-off's sources at their edge faces, held to the same list
  by `tests/supply_sources.py` in `make ci` (fails on release 1.1's sources); the floorplan check
  on the routed top and on the hand-off abstract (fails on release 1.1's floorplan, its routed `v10`,
  its final `v10_eco3` and their abstracts, `edge_taps_1`, `edge_taps_3` and `edge_taps_4`, at
  9c34760, with 15 findings on `v10_eco3` and 31 on its abstract);
  top SIGNOFF PASS with them, drop 0.875% / 0.874% of the 1% share (`edge_taps_2`).

## Open

`signoff/pending` holds two rows. One is the partition's setup miss of -0.076 ns on one endpoint in the
interpolator (`u_pipe/u_interp/x_low9[84]` to `top10[23]`), where the capture clock comes 0.237 ns
ahead of the launch clock across the interpolator's gated stage trees (`repairs_1`, fddc881's
flow). Useful skew on that stage tree after the tree is built, or a tree that balances those
gated stages, is the next step; neither was tried. The other is the partition's `record`,
which compares with `runs/signoff.csv` from `make_signoff_6`, before the repairs, and is renewed
by the next clean `make signoff` with `--record`.

- The repaired RTL on main has no signed-off layout. Both levels need one clean `make signoff`,
  then `--release`, `make handoff` and `make peak-power`, which is also what release 1.2 still
  needs (`repairs_1`). Until then the figures above are the candidate's, from the RTL before the
  repairs.
- Weaknesses of the repaired RTL and its bench, found by reasoning and not shown failing by a
  run: the sequencer's handshake with a partition's BIST block after `rst_test_n` alone is safe
  only because an access ends within 5 `clk_pix` cycles and the TAP takes over 50 to send the
  next command; a pixel reset in the first `clk_test` cycles of a status snapshot can give one
  `BIST_STATUS` capture that mixes old and cleared bits (the next one is right); a reset of
  `rst_test_n` alone in mid-run, a toggle of `mbist_mode` and a new start together are not
  tracked; the specification says a row dropped from a full readout queue sends no
  `evt_row_end`, while `ltm_histogram` still pulses it; `mbist_mode` must stay at each level for
  at least 8 `clk_pix` cycles (integration notes); the SRAMs' Liberty gives `A_BIST_EN` no
  timing check, so no timer checks the edge at which an SRAM changes port; `CUT_COUNT` also
  counts the scene cut of a job that ends as an overrun (as the interface specification says).
  The bench does not race the configuration transfer's dropped request nor a `BIST_START` into a
  cut run, so those branches may stay uncovered; `bist_readout` raises `mbist_mode` only in
  blanking; the restarts inside `repairs` do not clear the SRAMs; sign-off runs the bench only
  with `NODE_UNITS = 1`.

- The top's ECO passes do not converge exactly: each reroute moves hold slack by tens of ps about
  the 0.05 ns margin, so the third pass still changes 8 cells, 2 of them hold buffers
  (`make_signoff_6`, 9c34760, and `edge_taps_2`, 3dcae10, with the same figures; 54 cells in
  `make_signoff_5`). A fourth pass was not run on either build. In release 1.0 the second pass's session read `u_channel3/pix_in_g[9]` (scan shift,
  fast) 0.1 ns short after its own edge repair had buffered `u_channel3/clk_test`, and stopped
  there, while the third pass's session, on sign-off's extraction of the routed result, read no
  hold worse than -0.004 ns (`make_signoff_5`, 48c8bef). The nets that a pass changes are timed
  on placement estimates with the slow corner's wire values in every scene, which is the likely
  cause; it was not shown by a run. On the pass's input database, the reference register that
  three corners in one session choose moves that path's port budget by 6 ps only, so that is not
  the cause.
- The flow does not place the SRAM capture registers and DIN drivers at the pins. The ECO passes
  aim at 90% of each SRAM pin's limits; the top's worst load is 57.8 of 64 fF (90.4%,
  `u_engine/u_global/u_sram/A_DOUT[24]`) and worst slew 0.531 of 0.595 ns (89%)
  (`make_signoff_6`, 9c34760, and `edge_taps_2`, 3dcae10).
- The flow's sessions time every corner with the fast corner's margin at the partition clock
  pins, since one set of constraints serves all corners of a mode there; sign-off judges each
  corner with its own. On release 1.1 that leaves +0.276 ns (slow) and +0.150 ns (typical) at
  the partition inputs after the margin (`tests/partition_hold` in `make_signoff_6`, 9c34760, and
  the same in `edge_taps_2`, 3dcae10),
  but the repair does not aim at those corners' margins.
- Four top mutants survive (review rows MU-1 to MU-4; 27 of 30 caught, `make_signoff_6`,
  9c34760, and 90% again in `edge_taps_2`, 3dcae10); no port in specified use shows them. The
  bench's runs take longer than the 40 s aimed for: sign-off's own note read 49 s at the partition
  and 67 s and 73 s at the top (`edge_taps_2`, 3dcae10, each beside other runs on this slower
  machine), and about 42 s in one run at 76169c3 on a loaded machine, not kept as a run record.
- Two reset cases stated in the interface specification remain as designed: a TAP `MEM_ACCESS`
  read that a pixel reset overlaps can be marked done with cleared data bits, and a count read in
  the cycle where `rst_pix_n` clears the counts can return a mixed value.
- Size: the partition has 25,559 cells and the top's own logic 47,743 (`make_signoff_6`, 9c34760, and
  `edge_taps_2`, 3dcae10) against
  the plan's 15,000 each; the specification's Size section gives the breakdown by unit.
- `make signoff` at 3dcae10 failed one own check, the top's power grid, on the check's own error
  (`edge_taps_2`). The corrected check passed inside a third `make signoff` over the same build
  (`edge_taps_3`, 86a9e6e), not inside the single invocation that the release needs.
- A stricter copy of the kit's antenna deck, which counts for each metal only diffusion joined by
  that metal and those below, finds nine gates over the cumulative ratio of 200 in the top's GDS,
  three of them over the 220 that sign-off's notes let stand: the top's SRAM inputs
  `A_ADDR[5]` of `g_sram[1].u_smooth` (266.0) and `A_BIST_ADDR[5]` of `u_global` (257.5; pins corrected in `edge_taps_4`),
  and the input of a buffer on the partition's histogram SRAM BIST address net (236.8, in each
  partition; the partition's own GDS shows it alone) (`edge_taps_3`, on `edge_taps_2`'s GDS,
  3dcae10). Release 1.1's routed `v10`, rebuilt at 9c34760, shows the same nine with the same
  ratios (`edge_taps_3`). Sign-off, the kit's deck and the flow's `check_antennas` pass them all.
  The cause found since: 20 SRAM inputs have their gate on Metal3 behind the SRAM's own Metal2, which
  the flow's check does not count. Antenna ECO trials on copies of the routed partition (repair
  against a lower cumulative ratio on the SRAM nets, with or without diodes at those inputs) leave
  no gate over 200 in the deck (`edge_taps_4`, on `b3_eco3` of 3dcae10); a trial on a copy of the
  top cleared its eight SRAM gates in a clipped band but left three Metal5 shorts, and no trial was
  timed or signed off. The flow is unchanged, since a change needs a full rebuild.
- Release 1.2 itself: its `make signoff` at 3dcae10 ran in two invocations in one clone
  (`edge_taps_1`, stopped after the top's first ECO pass when its session ended; `edge_taps_2`,
  which went on from there), not in one. At this machine's pace one invocation takes about nine
  hours (top routed at 3 h 29 min against 1 h 48 min in `make_signoff_6`), longer than a session;
  it fits on a machine like `make_signoff_6`'s. Until it runs, the build is tagged `v1.2-rc1`, not
  `v1.2`. The machine was as slow again for `edge_taps_3` (partition synthesis 34 s, 86a9e6e) and
  for `edge_taps_4` (29.9 s, 64d673f), so the single invocation was started and stopped after a few minutes
  each time. In `repairs_1` the machine was fast (22.7 s, 02b5dfe), and the run served the repaired RTL,
  which release 1.2 will now carry: its single invocation waits for the partition's last setup
  endpoint.
- The partition's abstract still puts its obstruction over its pins (`flow/common/views.tcl`);
  only the top's flow reads it.
- Release 1.1 as built: its north VSS taps and south VDD taps lie behind the other rail's
  TopMetal2 bus, so the chip can't reach them on TopMetal2 from outside the outline, and its
  abstract covers the taps with an obstruction. The release 1.2 candidate replaces it.
- Power, drop maps and tap currents rest on the SRAMs' typical-only Liberty and on sign-off's
  activity for the top's own logic; they are estimates (`peak_power_4`, on the release 1.2 candidate at 3dcae10). OpenSTA's SAIF reader does
  not take the hand-off activity file's flat net names.
- The top's LEF and Liberty from `make handoff` are not judged by sign-off, since no level above
  the block reads them; the floorplan check judges the top's LEF (taps, pins, obstructions;
  `edge_taps_2`, 3dcae10).
- `lock` is not applicable in a clone without the lock folder beside it; `signoff lock` in the
  working tree passes on the same limits files.
- CI: `make ci` passed in a fresh clone at fddc881 (exit 0, 1,240 s beside a layout run and a
  sign-off), with the bench's twelve runs, coverage and the top's mutants on the repaired RTL.
  That run has no record in `runs/`. The later commits change documents, run records, the
  pending rows and a comment. `.ci/run` with an empty HOME passed in
  a clean clone at de643ee (24 minutes on a slower machine, beside another run).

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
