# Timing ECO on the routed top: repair against extracted parasitics, then
# route only what the repair changed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(TOP_SDC)

# Parasitics, one read for each corner
proc read_routed_parasitics {} {
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

read_routed_parasitics
source $::env(TOP_SDC)
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Snapshot of every instance and the pins of every net, so that we can tell
# what the repair touched
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  dict set connections [$net getName] [net_pins $net]
}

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

# Only new and resized cells move: every other cell is locked while the
# gaps are legalized
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed] || [$inst isBlock]} { continue }
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    dict set moved $name 1
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 991 "new or resized cells: [dict size $moved]"

# A net whose pins changed, or whose cells moved, loses its wires and is
# routed afresh
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set name [$net getName]
  set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} { set touched 1; break }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 992 "nets routed again: $rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_routed_parasitics
source $::env(TOP_SDC)
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
