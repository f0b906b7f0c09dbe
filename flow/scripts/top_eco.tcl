# Timing ECO on the routed top: repair against extracted parasitics, then
# route only what the repair changed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(TOP_SDC)

source [file join [file dirname [info script]] eco_steps.tcl]

read_routed_parasitics 5_4_eco
source $::env(TOP_SDC)
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

eco_snapshot
remove_fillers
global_route -start_incremental

# Clock slew. Two leaf buffers in the north strip drive registers on both
# sides of the job queue, and sign-off read 89 ps at TT on 50 of their pins
# against a limit of 60. Every leaf buffer with a register pin over 60 ps at
# SS takes the strongest buffer of its kind. The core_clk trunk's own
# buffers are left alone: they are dont_touch, and their taps are the
# strongest already.
set weak_leaves {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] > 60} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict set weak_leaves [get_full_name [get_cells -of_objects $driver]] 1
  }
}
foreach leaf [dict keys $weak_leaves] {
  set master [get_property [get_cells $leaf] ref_name]
  if {![string match clktrunk_* $leaf] && [regexp {^BUFx\d+f?_ASAP7_75t_(\w+)$} $master -> flavour]} {
    replace_cell $leaf BUFx16f_ASAP7_75t_$flavour
    utl::info FLW 993 "$leaf: $master to BUFx16f_ASAP7_75t_$flavour"
  }
}

set ::env(SETUP_SLACK_MARGIN) $::env(ROUTED_SETUP_SLACK_MARGIN)
repair_timing_helper -setup
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTED_HOLD_SLACK_MARGIN)
repair_timing_helper -hold

eco_place_and_route $::env(REPORTS_DIR)/5_4_eco_drc.rpt

read_routed_parasitics 5_4_eco
source $::env(TOP_SDC)
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
