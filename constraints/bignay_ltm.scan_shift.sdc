# bignay_ltm, scan shift on clk_test
set mode scan_shift
source constraints/bignay_ltm.sdc
