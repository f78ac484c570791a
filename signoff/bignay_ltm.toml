# bignay_ltm: the top with its four ltm_channel partitions
include = "signoff/bignay_ltm.limits.toml"
design = "design.json"
patience = 6

[vars]
variant = "v10_eco3"
channel_views = "build/ltm_channel/results/ihp-sg13g2/ltm_channel/b3_eco3"

[files]
synth = "build/bignay_ltm/results/ihp-sg13g2/bignay_ltm/$variant/1_2_yosys.v"
odb = "build/bignay_ltm/results/ihp-sg13g2/bignay_ltm/$variant/6_final.odb"
gds = "build/bignay_ltm/results/ihp-sg13g2/bignay_ltm/$variant/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/bignay_ltm.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/bignay_ltm.scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bignay_ltm.mbist.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/bignay_ltm.scan_capture.sdc"]

# The test clock in capture, at the specification's period and uncertainty
[[timing.clock]]
name = "clk_test"
modes = ["scan_capture"]
period_ns = 40.0                   # capture at the scan shift rate, 25 MHz
uncertainty_ns = [0.05, 0.22]

# Test ports, budgets of the tester in the specification (Timing budgets)

# Outside scan test the scan ports carry nothing and are bounded as crossings to clk_test. tdo leaves
# on the falling edge, so the tester gets it a quarter period before its next rising edge.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tdo"
modes = ["func", "scan_shift", "mbist"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tdi"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tms"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks, resets and mode pins
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# In capture the tester drives and strobes every port, tdo a quarter period after its falling edge
[[timing.port]]
name = "tdo"
modes = ["scan_capture"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan_capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Memories and partitions

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "ltm_channel"
lef = "$channel_views/ltm_channel.lef"
gds = "$channel_views/6_final.gds"
lib = { slow = "$channel_views/ltm_channel_slow.lib", typical = "$channel_views/ltm_channel_typ.lib", fast = "$channel_views/ltm_channel_fast.lib" }

# Crossings

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
to = ["u_reset_pix.stage*"]
reason = "asserted asynchronously and released through the clk_pix reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_pix_n"]
to = ["u_channel*.rst_pix_n"]
reason = "each partition releases it through its own ltm_reset_sync, which the partition's sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reset_reg.stage*"]
reason = "asserted asynchronously and released through the clk_reg reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_test_n"]
to = ["u_reset_test.stage*"]
reason = "asserted asynchronously and released through the clk_test reset synchroniser, which resets the TAP alone"

# BIST mode
[[crossing]]
scheme = "synchroniser"
from = ["mbist_mode"]
to = ["u_mbist_pix.stage1"]
reason = "the chip's test controller changes the pin with clk_pix running; a two-flop ltm_sync takes it into clk_pix, and that copy drives the engine, the sequencer and the partitions' registered mbist_mode ports"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_pix.q"]
to = ["u_mbist_test.stage1"]
reason = "the clk_pix copy of mbist_mode taken into clk_test for the TAP through a two-flop ltm_sync, so that the TAP sees the mode after the clk_pix logic"

# Configuration transfer, clk_reg and clk_pix
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.xfer_req", "u_cfg_pix.xfer_ack", "u_cfg_pix.reload_req", "u_regfile.reload_ack"]
reason = "request and acknowledge levels of the four-phase transfer and reload handshakes, each through a two-flop ltm_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.alive"]
reason = "a register that rst_reg_n clears, taken into clk_pix as a level through a two-flop ltm_sync, so that the pixel side ignores transfers while the register side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.xfer_index", "u_regfile.xfer_data"]
to = ["u_cfg_pix.staged_index", "u_cfg_pix.staged_data"]
reason = "held in clk_reg while xfer_req is up, and staged once the synchronised request is seen"

# Status into clk_reg
[[crossing]]
scheme = "synchroniser"
from = ["u_status.status_curves_valid", "u_status.status_busy", "u_status.status_bist_done", "u_status.status_bist_fail", "u_cfg_pix.busy"]
reason = "status levels, each through a two-flop ltm_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.gen_count[*].gray"]
reason = "8-bit Gray event counts, through a two-flop ltm_sync a bit and converted to binary in clk_reg"

# BIST command and status, clk_test and clk_pix
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.cmd_req", "u_bist_seq.cmd_ack", "u_bist_seq.status_req", "u_tap.status_ack"]
reason = "request and acknowledge levels of the four-phase command and status handshakes, each through a two-flop ltm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_tap.cmd_start", "u_tap.cmd_we", "u_tap.cmd_index", "u_tap.cmd_addr", "u_tap.cmd_half", "u_tap.cmd_wdata"]
to = ["u_bist_seq.captured_start", "u_bist_seq.captured_index", "u_bist_seq.access_we", "u_bist_seq.access_addr", "u_bist_seq.access_half", "u_bist_seq.access_wdata"]
reason = "command held in clk_test while cmd_req is up, and captured by the idle sequencer once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bist_seq.cmd_rdata"]
to = ["u_tap.mem_rdata"]
reason = "read data loaded before cmd_ack rises and held until the next command, taken once the synchronised acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bist_seq.status_data"]
to = ["u_tap.status_copy"]
reason = "snapshot held while status_req is up, and copied once the synchronised request is seen"

# Scan ports outside scan test
[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["scan_in"]
to = ["u_channel*.scan_in"]
reason = "the partitions' scan muxes take scan data only with scan_en at 1, and scan_en is held at 0 here"

[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["*"]
to = ["scan_out"]
reason = "only the last flop of a scan chain or a partition's scan output drives a scan_out port, and the tester reads it only in shift, when clk_test clocks every chain"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops replace the flops after synthesis and are stitched after global placement"

# Power: the workload run's window, fed only at the ten taps' edge faces on TopMetal2
# tests/supply_sources.py holds these points to the grid script's list of taps.
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
sources.VDD = [["TopMetal2", 500.28, 4639.00], ["TopMetal2", 1054.68, 4639.00], ["TopMetal2", 1558.68, 4639.00], ["TopMetal2", 701.88, 1.00], ["TopMetal2", 1407.48, 1.00]]
sources.VSS = [["TopMetal2", 525.48, 4639.00], ["TopMetal2", 1029.48, 4639.00], ["TopMetal2", 1583.88, 4639.00], ["TopMetal2", 676.68, 1.00], ["TopMetal2", 1382.28, 1.00]]
