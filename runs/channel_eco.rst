ltm_channel electrical ECO
==========================

The second sign-off of the routed partition (``channel_signoff_2``) passed everything but a few
electrical limits at the SRAM pins and in the clock tree. Two bank data inputs (``A_DIN[0]`` of both
banks) shared one net of about 290 fF, driven by a single ``sg13g2_buf_4`` beside the odd bank, so
their edges reached 0.656 and 0.648 ns against the SRAM's 0.595 ns. Six bank data outputs drove
250 um or more of wire to their data registers, up to 98.4 fF against 64 fF. The root buffer under
the clock gate ``u_pipe/g_front_gate[2]`` (``clkbuf_0_u_pipe/front_clk[2]``, ``sg13g2_buf_16``)
drove 16 leaf buffers, where the kit allows 8. The same check also listed the four ``scan_out``
ports, driven straight from the last flop of each chain with no buffer between.

We fixed these with a script on the routed database, ``flow/ltm_channel/eco.tcl``, which writes
``6_1_fill.odb`` of a new variant ``eco`` (``flow/ltm_channel/eco.mk``, target ``eco-channel``).
It reads ``base/6_final.odb`` with the flow's nominal SPEF and finds the pins by query. SRAM pins
are held to the data pins' limits less 12% (0.53 ns, 56 fF), since sign-off's slow corner has about
12% more wire capacitance than the nominal extraction. Each slow SRAM input gets an
``sg13g2_buf_2`` beside the pin, each loaded SRAM output an ``sg13g2_buf_4`` beside the pin, and
each output port driven by logic an ``sg13g2_buf_4`` at the port. A clock buffer over the fanout
limit keeps the half of its loads nearest to it, and the other half moves to a second buffer of the
same cell, driven from the same gated clock net and placed at the centre of its loads. Every other
cell is locked while the new ones are legalised. The touched nets lose their wires and are routed
again by incremental global route and detailed route, fill goes back in, and ORFS then writes the
final database, SPEF and GDS (``do-6_report do-gds``).

::

   make -f Makefile -f flow/ltm_channel/eco.mk eco-channel    (ORFS FLOW_VARIANT=eco, NUM_CORES=4)
   make views-channel CHANNEL_VARIANT=eco
   signoff run signoff/ltm_channel.toml -D variant=eco -j 4 --out build/pe/signoff

   [INFO FLW-0970] u_banks/u_even/u_sram/A_DIN[0]: slew, buffer beside the pin
   [INFO FLW-0971] u_banks/u_even/u_sram/A_DOUT[48]: load, buffer beside the pin
   [INFO FLW-0972] clkbuf_0_u_pipe/front_clk[2]/X: 8 of 16 loads on eco_clkbuf_11
   [INFO FLW-0973] scan_out[0]: buffer at the port
   [INFO FLW-0974] 16 cells added (...), 31 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The query picked four SRAM inputs (both banks' ``A_DIN[0]`` and the histogram SRAM's ``A_BIST_EN``
and ``B_BIST_EN``, whose own limit is 1 ns), seven bank outputs (the six over the limit and the odd
bank's ``A_DOUT[60]``), one clock buffer and four ports: 16 cells in all. Legalisation moved a new
cell by at most 17 um. The ECO session took about 6 minutes, most of it in pin access and detailed
routing. The timing views changed by under 1 ps.

Sign-off figures, slow corner unless stated (before: ``channel_signoff_2`` on ``snap2``, a copy of
``base``; after: the run above on ``eco``). The two clock arrival rows come from our own timing
session on each run's slow SPEF with the functional constraints.

============================================ ================== ==================
item                                         before             after
============================================ ================== ==================
SRAM ``A_DIN[0]`` slew, even and odd bank    0.656, 0.648 ns    0.068, 0.069 ns
SRAM outputs over 64 fF                      6 (worst 98.4 fF)  0 (worst 63.1 fF)
clock fanout, worst                          16                 8
output ports without a buffer                4                  0
setup slack                                  +0.071 ns          +0.069 ns
worst SRAM input slew                        0.656 ns           0.581 ns (``A_DIN[14]``)
hold slack, all modes and corners            +0.026 ns          +0.027 ns
``front_clk[2]`` leaf clock pins             3.196 to 3.246 ns  3.295 to 3.312 ns
mean clock arrival, all registers            3.199 ns           3.202 ns
router violations, antenna violations        0, 0               0, 0
cells (placed, without fill)                 28,943             28,959
============================================ ================== ==================

The run ends in ``SIGNOFF FAIL`` with 26 checks passed, and electrical and mutants failing only on
their pending rows, under which nothing fails any more (``ltm_channel:electrical``, and
``*:mutants:all`` now that the bench catches 27 of 30 mutants, 90%). Record stays open, since
``runs/signoff.csv`` has no row for the partition. The run used the configuration of commit
8defc19, which adds the scan capture mode, so that mode has no figure before the ECO here. Its hold
(+0.027 ns at the fast corner) is the lowest of all modes.

::

   FAIL  electrical   37 of 38 items passed, 854 s
           fail pending/*: nothing fails under the pending row ltm_channel:electrical: remove the row
   PASS  slack        78 of 78 items passed, 854 s
   SIGNOFF FAIL ltm_channel (not signed off): 26 passed; failed: mutants, electrical; open: record

Setup lost 1.6 ps. The worst path is still ``x_high9[81]`` to ``top10[4]`` in the interpolator, its
data path is the same to the picosecond, and its launch clock arrives 1.6 ps later and its capture
clock 1 ps earlier. The ECO did not touch that tree, so we read this as the router moving clock
wires near the changed nets. We left it, because that path carries 23 buffers in a row (2.6 ns)
from the flow's timing repair, which is the better place to win slack back.

The clock gate's branch now clocks its registers later: the earliest by 99 ps and the latest by
66 ps at the slow corner (47 and 3 ps at the fast corner), because the gate (``sg13g2_slgcp_1``) drives two ``sg13g2_buf_16`` inputs and the wire to
the second one. Its spread fell from 50 to 17 ps, and the clocks check still passes. Placing the
second buffer beside the first, near the gate, would take part of that delay off the gate's net.

The first ECO run closed with a timing report that still read the base SPEF, so its figures there
were stale (the timer keeps a read SPEF until another is read). The script now writes and reads
the new extraction before reporting, and its messages no longer name the buffers, which the tool
numbers itself. Run again into a scratch variant, it wrote the same final DEF and reported no SRAM pin over the
session's limits, with +0.168 ns setup and +0.051 ns hold on the flow's nominal extraction.

Not checked here: the top has not been rebuilt on the new views, so the partition's effect on the
top's timing is not measured. Two SRAM pins were left alone and now stand closest to their limits
at the slow corner: the even bank's ``A_DOUT[42]`` at 63.1 fF (limit 64) and ``A_DIN[14]`` at
0.581 ns (limit 0.595). The bench in this run was the working copy's, which had changes not yet
committed.
