# krg_top before detailed placement
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] revision_place.tcl]
source [file join [file dirname [info script]] group_buffers.tcl]
