# ltm_channel, memory BIST
set mode mbist
source constraints/ltm_channel.sdc
