# After global placement
source [file join [file dirname [info script]] scan.tcl]

# Supply pins of the port buffers that placement added
global_connect
