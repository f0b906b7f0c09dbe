# Before detailed placement
source $::env(PROJECT_ROOT)/flow/scripts/spare_cells.tcl
source $::env(PROJECT_ROOT)/flow/scripts/port_ties.tcl
source $::env(PROJECT_ROOT)/flow/scripts/group_buffers.tcl
