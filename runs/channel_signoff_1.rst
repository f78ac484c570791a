ltm_channel sign-off, first whole run
=====================================

``signoff run signoff/ltm_channel.toml -D variant=snap1 -j 4`` on a copy of the routed partition
(``channel_route``), with the top's bench as it stood at commit 8063aa6 plus the engine edits then
in progress. It took 36 minutes. The verdict was SIGNOFF FAIL with 19 checks passed.

Passed: lock, size, structure, antenna, placement, lvs, routing, equiv, grid, crossings,
parasitics, corners, power (73.4 mW), drc, macros, exceptions, constrained, rtl, ir.

Failed, with the cause and what follows:

- design: "1 macros of the RTL are missing from "macros"". The top's SRAM is used by the top's
  bench; added.
- bench: 4 of 11 runs failed (reset_pix, reset_reg, offset_overrun, geometry). The bench and the
  specification disagreed; the bench was corrected later and all runs pass.
- slack: setup -0.403 ns, curve_addr[6] to link_addr[6]; hold -0.010 ns at the odd bank's
  A_DIN[17]. Delay cells from the hold repair at global route, and an SRAM advance of 0.615 ns;
  fixed in ``channel_route_2``.
- electrical: SRAM A_DIN slew 0.70 ns (at most 0.595), SRAM A_DOUT 98 fF (at most 64), a clock
  buffer with fanout 16. The data registers lie too far from the SRAM pins and a gated clock's root
  buffer is not split; open.
- clocks: clock slew 155.3 ps at typical (at most 150) at u_banks/read_done; gone in
  ``channel_route_2``.
- sdc: test ports with [0, 0] ns budgets; fixed, every port has a budget in every mode.
- coverage, mutants, gatesim: need every bench run to pass.
- record: runs/signoff.csv has no row for ltm_channel; needs a --record run.

Figures from ``report.json``: synth_cells 25,608, die 1.444 mm2, core 1.386 mm2, cell area
445,340 um2, wire length 1.288 m, power 73.4 mW in the workload's window, setup slack -0.403 ns,
hold slack -0.010 ns, 27,384 timed endpoints.
