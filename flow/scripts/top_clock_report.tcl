# Clock arrivals of krg_top at one corner, for scripts/clock_report.py

read_db $::env(TOP_ODB)
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics of a routed stage, else the estimate of the flow at
# that stage
if {[file exists $::env(TOP_SPEF)]} {
  read_spef $::env(TOP_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics [expr {[string match 5_* $::env(TOP_STAGE)] ? "-global_routing" : "-placement"}]
}

set block [ord::get_db_block]
set out [open $::env(TOP_OUT) w]
puts $out [join {kind clock name x y arrival slew port} "\t"]
foreach clock [all_clocks] {
  puts $out [join [list clock [get_name $clock] - - - [get_property $clock period] - -] "\t"]
}

proc pin_place {pin} {
  set block [ord::get_db_block]
  set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Arrival midway between early and late, as the port budgets take it
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Port registers: those that capture from an input through logic, and those
# that launch towards an output. Exceptions count as the timer reads them, so
# scan and reset pins drop out.
set port_registers {}
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin_error port $port]]} {
    lappend inputs $port
  }
}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {![$end is_path_delay] && [$end is_check]} {
    dict set port_registers [get_full_name [[$end target_clk_path] pin]] 1
  }
}
set outputs {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[$end is_output_delay] && ![$end is_path_delay]} {
    lappend outputs [$end pin]
  }
}
if {[llength $outputs]} {
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    dict set port_registers [get_full_name $pin] 1
  }
}

# Register clock pins by clock; macros and clock gates are no sinks
set macros {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} {
      dict set macros [get_full_name $pin] $name
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    set full [get_full_name $pin]
    lassign [pin_place $pin] x y
    puts $out [join [list register $name $full [format %.2f $x] [format %.2f $y] \
      [format %.2f [arrival $pin]] [format %.2f [slew $pin]] [dict exists $port_registers $full]] "\t"]
  }
}

# Macro clock pins: partitions and SRAMs
dict for {full name} $macros {
  set pin [get_pins $full]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  lassign [pin_place $pin] x y
  puts $out [join [list $master $name $full [format %.2f $x] [format %.2f $y] \
    [format %.2f [arrival $pin]] [format %.2f [slew $pin]] 0] "\t"]
}
close $out
