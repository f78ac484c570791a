# bignay_ltm, implementation: mode pins free, all three clocks timed
set mode flow
source constraints/bignay_ltm.sdc
