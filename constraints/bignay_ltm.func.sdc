# bignay_ltm, functional mode
set mode func
source constraints/bignay_ltm.sdc
