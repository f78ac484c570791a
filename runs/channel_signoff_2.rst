ltm_channel sign-off, second whole run
======================================

``signoff run signoff/ltm_channel.toml -D variant=snap2 -j 6`` on a copy of the partition of
``channel_route_2``, with the RTL of commit 0183a99 and the bench of commit a223897, which made all
eleven runs pass. It took 25 minutes. Apart from pending rows that no longer had a failure under them,
which are now removed, the misses were mutants, electrical and record, and gate-level simulation.

Passed: lock, design, size, structure, placement, equiv, grid, crossings, routing, coverage (lines
99.2%, branches 96.5%), antenna, parasitics, corners, slack (setup +0.071 ns, hold +0.026 ns over
every mode and corner), macros, lvs, exceptions, clocks, constrained, sdc, bench, rtl, power
(73.4 mW), ir (0.115% at peak), drc.

- mutants: "all: 70 % (at least 85), 21 of 30 caught"; control: 70 % (at least 70), 14 of 20.
  The survivors sit in registers without reset and in the BIST; better tests are open.
- electrical: SRAM A_DIN slew 0.656 ns (at most 0.595), A_DOUT 98.39 fF (at most 64), clock buffer
  fanout 16. The data registers and their drivers lie too far from the SRAM pins; the flow fix is
  open.
- gatesim: every run from all ones stopped at 13.3 ns on "reg_ack rose without a request held for
  two edges", because the bench judged reg_ack before rst_reg_n had acted. Fixed in the bench at
  995fda1; a gatesim-only rerun then passed 22 of 22.
- record: runs/signoff.csv has no row for ltm_channel; needs a --record run.

The first run's setup miss on the curve-link inputs, its SRAM data-in hold miss and its clock slew
miss are gone with ``channel_route_2``.
