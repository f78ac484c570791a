source $::env(LEVEL_FLOW)/scan.tcl

# Supply pins of the port buffers that placement added
global_connect
