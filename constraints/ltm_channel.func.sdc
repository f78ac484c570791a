# ltm_channel, functional mode
set mode func
source constraints/ltm_channel.sdc
