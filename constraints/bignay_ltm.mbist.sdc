# bignay_ltm, memory BIST
set mode mbist
source constraints/bignay_ltm.sdc
