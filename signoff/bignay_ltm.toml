# bignay_ltm: the top with its four ltm_channel partitions
include = "signoff/bignay_ltm.limits.toml"
design = "design.json"
patience = 6

[vars]
variant = "base"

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
lef = "build/ltm_channel/results/ihp-sg13g2/ltm_channel/eco/ltm_channel.lef"
gds = "build/ltm_channel/results/ihp-sg13g2/ltm_channel/eco/6_final.gds"
lib = { slow = "build/ltm_channel/results/ihp-sg13g2/ltm_channel/eco/ltm_channel_slow.lib", typical = "build/ltm_channel/results/ihp-sg13g2/ltm_channel/eco/ltm_channel_typ.lib", fast = "build/ltm_channel/results/ihp-sg13g2/ltm_channel/eco/ltm_channel_fast.lib" }

# Crossings

[[crossing]]
scheme = "other"
modes = ["scan_capture"]
from = ["rst_pix_n", "rst_reg_n", "rst_test_n"]
reason = "the tester holds the resets high through capture, and test mode bypasses their synchronisers"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops replace the flops after synthesis and are stitched after global placement"

# Power: the workload run's window, fed only at the ten taps on TopMetal2
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
sources.VDD = [["TopMetal2", 525.00, 4474.00], ["TopMetal2", 1050.00, 4474.00], ["TopMetal2", 1575.00, 4474.00], ["TopMetal2", 701.88, 26.80], ["TopMetal2", 1407.48, 26.80]]
sources.VSS = [["TopMetal2", 525.48, 4452.50], ["TopMetal2", 1029.48, 4452.50], ["TopMetal2", 1583.88, 4452.50], ["TopMetal2", 700.00, 6.00], ["TopMetal2", 1400.00, 6.00]]
