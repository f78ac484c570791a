# ltm_channel, scan shift on clk_test
set mode scan_shift
source constraints/ltm_channel.sdc
