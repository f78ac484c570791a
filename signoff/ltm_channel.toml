# ltm_channel: one hardened partition, tested where it stands in the top's bench
include = "signoff/ltm_channel.limits.toml"
design = "designs/ltm_channel.json"
patience = 3

[vars]
variant = "b3_eco3"

[files]
synth = "build/ltm_channel/results/ihp-sg13g2/ltm_channel/$variant/1_2_yosys.v"
odb = "build/ltm_channel/results/ihp-sg13g2/ltm_channel/$variant/6_final.odb"
gds = "build/ltm_channel/results/ihp-sg13g2/ltm_channel/$variant/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/ltm_channel.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ltm_channel.scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ltm_channel.mbist.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/ltm_channel.scan_capture.sdc"]

# The test clock in capture, at the specification's period and uncertainty
[[timing.clock]]
name = "clk_test"
modes = ["scan_capture"]
period_ns = 40.0                   # capture at the scan shift rate, 25 MHz
uncertainty_ns = [0.05, 0.22]

# Port budgets, derived from the top's in the specification (Timing budgets)

[[timing.port]]
name = "pix_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pix_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# Test ports carry nothing in the functional modes, where scan_en and test_mode are held at 0 and
# clk_test stops at the partition's clock mux. They keep the test budget so that no path goes untimed.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "clk_test"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Every other port is held still by the tester while the chains shift.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

# In capture the functional ports keep their budgets on clk_test, and the scan ports and the held
# clk_pix keep the test budget.
[[timing.port]]
name = "pix_in_*"
modes = ["scan_capture"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pix_out_*"
modes = ["scan_capture"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["scan_capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "clk_pix"
modes = ["scan_capture"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan_capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Memories

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The top's global-histogram SRAM, for the top's bench only
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Crossings
# mbist_mode has no entry: it is a registered clk_pix port with the link ports' budget, driven by the
# top's synchroniser (specification, BIST mode crossing).

[[crossing]]
scheme = "other"
modes = ["scan_shift"]
from = ["rst_pix_n"]
reason = "in test mode the tester drives the reset directly, the synchroniser is bypassed"

[[crossing]]
scheme = "other"
modes = ["scan_capture"]
from = ["rst_pix_n"]
reason = "the tester holds the reset high through capture, and test mode bypasses the synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
reason = "asserted asynchronously, released through the partition's own synchroniser"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops replace the flops after synthesis and are stitched after global placement"

# Power: the top's workload run, channel 0
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
