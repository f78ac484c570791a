# ltm_channel, implementation: mode pins free, clk_pix and clk_test both timed
set mode flow
source constraints/ltm_channel.sdc
