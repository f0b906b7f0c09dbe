# Metal-only fix on the top's final database: spare pins move from their tie
# nets onto the fix's nets, and every net whose pins changed loses its wires.
# Nothing is placed, moved, sized or buffered here.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_PLAN)

set block [ord::get_db_block]

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "ECO: no instance $name"
  }
  return $inst
}

proc eco_pin_net {inst_name pin} {
  set net [[[eco_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 961 "ECO: $inst_name/$pin has no net"
  }
  return [$net getName]
}

# The plan's names for nets of the base
set select [$block findNet $eco_status_select]
if {$select eq "NULL"} {
  utl::error FLW 962 "ECO: no net $eco_status_select"
}
set net_alias [dict create \
  eco_status_select $eco_status_select \
  eco_queue_full [eco_pin_net $eco_queue_flop QN] \
  eco_read_data_old [eco_pin_net $eco_read_flop D] \
  eco_queue_full_buffered [eco_pin_net [lindex $eco_queue_hold_buffers 0] Y]]

# The two hold buffers must be the first two after space_q's QN
set first [lindex $eco_queue_hold_buffers 0]
set second [lindex $eco_queue_hold_buffers 1]
if {[eco_pin_net $first A] ne [dict get $net_alias eco_queue_full] || [eco_pin_net $second A] ne [eco_pin_net $first Y]} {
  utl::error FLW 966 "ECO: $first and $second are not the hold buffers after $eco_queue_flop/QN"
}
set inst_alias [dict create eco_read_flop $eco_read_flop]

# Spare and register pins onto the fix's nets
set changed {}
foreach {inst_name pin net_name} $eco_connections {
  if {[dict exists $inst_alias $inst_name]} {
    set inst_name [dict get $inst_alias $inst_name]
  }
  if {[dict exists $net_alias $net_name]} {
    set net_name [dict get $net_alias $net_name]
  }
  set inst [eco_inst $inst_name]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set changed $net_name 1
  utl::info FLW 963 "ECO: $inst_name/$pin -> $net_name"
}

# Revision bits: each load of the low tie moves to the high tie
foreach bit $eco_revision_bits {
  set prefix "u_axi_slave.g_revision\[$bit\].u_revision"
  set low [[[eco_inst $prefix.u_tie_low] findITerm L] getNet]
  set high [[[eco_inst $prefix.u_tie_high] findITerm H] getNet]
  $low setDoNotTouch 0
  $high setDoNotTouch 0
  foreach iterm [$low getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    [$iterm getInst] setDoNotTouch 0
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $high
    utl::info FLW 964 "ECO: revision bit $bit: $name -> [$high getName]"
  }
  dict set changed [$low getName] 1
  dict set changed [$high getName] 1
}

# Spares keep dont_touch, used or not
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Wires of every changed net go; the scratch routing session lays them again
set names [lsort [dict keys $changed]]
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 965 "ECO: [llength $names] nets to route: $names"
set stream [open $::env(ECO_NETS) w]
puts $stream [join $names \n]
close $stream

# New paths, timed before any routing in one mode (ECO_SDC): placement
# estimates for every net, since the changed nets have no extracted wires yet
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  foreach through {eco_read_data_n job_ready} {
    report_checks -corner $corner -path_delay max -through [get_nets $through] -digits 1 -fields {cap slew}
    report_checks -corner $corner -path_delay min -through [get_nets $through] -digits 1
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_eco_edit.odb
write_def $::env(ECO_EDIT_DEF)
