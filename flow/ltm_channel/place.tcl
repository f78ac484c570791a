# Legalisation
# Global placement leaves the buffers and tie cells of the SRAM pins on the macros' keep-outs. Cells
# are legalised here, so that they leave them and the scan chains follow the rows.
detailed_placement

source $::env(LEVEL_FLOW)/scan.tcl

# Supply pins of the port buffers that placement added
global_connect
