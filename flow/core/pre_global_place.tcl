# The clock root comes first, so that the port buffers of the centre
# channel are fixed around it.
source [file join [file dirname [info script]] clock_cells.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] clock_structure.tcl]
