# One mode's constraints on a routed level, written back by write_sdc

# Design, from the DEF (openroad) or the final netlist (sta)
if {[info exists ::env(HANDOFF_DEF)]} {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
}

define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

if {[info exists ::env(HANDOFF_DEF)]} {
  read_def $::env(HANDOFF_DEF)
} else {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_TOP)
}

# Parasitics before the SDC, because the port budgets count from the mean
# clock arrival of the registers. With every corner loaded, that picks the
# register nearest the mean at all three.
foreach corner $::env(HANDOFF_CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC_OUT)
