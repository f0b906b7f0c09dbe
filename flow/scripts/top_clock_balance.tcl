# core_clk trunk balance at SS: delay buffers ahead of taps and partition pins

# Arrival at a clock pin at one corner, midway between early and late
proc trunk_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Register clock pins below a net, through buffers and clock gates
proc trunk_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} {
        continue
      }
      set through 0
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend nets [get_nets -of_objects $output]
          set through 1
        }
      }
      if {!$through} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Insertion delay of the partition's view at a clock pin slew, midway between
# its min and max clock tree paths
proc view_insertion {lib pin slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set body [string range $text $start [string first "pin(" $text [expr {$start + 5}]]]
  set found {}
  foreach {-> template values} [regexp -all -inline \
      {_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $body] {
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*?index_1\("([^"]+)"\)}]
    regexp $pattern $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
    for {set low 0} {$low < [llength $index] - 1} {incr low} {
      set x0 [lindex $index $low]
      set x1 [lindex $index [expr {$low + 1}]]
      if {$slew <= $x1} {
        set y0 [lindex $values $low]
        set y1 [lindex $values [expr {$low + 1}]]
        lappend found [expr {$y0 + ($slew - $x0) / ($x1 - $x0) * ($y1 - $y0)}]
        break
      }
    }
  }
  expr {[tcl::mathop::+ {*}$found] / [llength $found]}
}

# Mean arrival of a clock's registers at one corner; macros and clock gates
# are no sinks
proc clock_mean {clock scene} {
  set times {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {[llength [lmap output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} { set output } else continue }]]} {
      continue
    }
    lappend times [trunk_arrival $pin $scene]
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc trunk_pad {driven} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$block findInst $driven] getLocation] x y
  unset_dont_touch [get_cells $driven]
  set pad [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $driven/A] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clktrunk_pad -net_name clktrunk_pad]
  return $pad
}

# Mean arrival of a tap's registers, or a partition's pin plus its view
proc trunk_time {element {parasitics -placement}} {
  estimate_parasitics $parasitics
  lassign $element kind name sinks
  if {$kind eq "tap"} {
    set times [lmap pin $sinks { trunk_arrival $pin slow }]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  expr {[trunk_arrival $sinks slow] + [view_insertion $::env(TOP_PARTITION_LIB) \
    [get_property $sinks lib_pin_name] [get_property $sinks slew_max_rise]]}
}

# Taps by their registers, partitions by their pins
proc trunk_elements {} {
  set elements {}
  foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]] {
    if {[string match clktrunk_tap_* $inst]} {
      lappend elements [list tap $inst [trunk_sinks [get_nets -of_objects [get_pins $inst/Y]]]]
    } elseif {[string match clktrunk_pin_* $inst]} {
      set pin [get_pins -of_objects [get_nets -of_objects [get_pins $inst/Y]] -filter "direction == input"]
      lappend elements [list partition $inst $pin]
    }
  }
  return $elements
}

# Every tap's registers to the mean arrival of the latest element, and every
# partition's pin to that mean less the insertion delay of its view. Delay
# buffers go in while a whole one is missing, then one more of the size that
# brings the element nearest the target, if any does. The taps keep their
# strong drivers: a weaker one slows the edges at their clock gates. Each
# element's offset is added to its time on placement wires.
proc trunk_balance {elements offsets} {
  set times [lmap element $elements offset $offsets { expr {[trunk_time $element] + $offset} }]
  set target [tcl::mathfunc::max {*}$times]
  utl::info FLW 986 [format "trunk before balance: %.1f to %.1f ps at SS" [tcl::mathfunc::min {*}$times] $target]
  set pads 0
  foreach element $elements time $times offset $offsets {
    set name [lindex $element 1]
    set pad_delay 25.0
    while {$target - $time > $pad_delay} {
      trunk_pad $name
      incr pads
      set before $time
      set time [expr {[trunk_time $element] + $offset}]
      set pad_delay [expr {max($time - $before, 15.0)}]
    }
    if {$target - $time > 4.0} {
      set bare $time
      set last [trunk_pad $name]
      incr pads
      set best ""
      set best_time $bare
      foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f} {
        replace_cell $last ${size}_ASAP7_75t_R
        set trial [expr {[trunk_time $element] + $offset}]
        if {abs($target - $trial) < abs($target - $best_time)} {
          set best ${size}_ASAP7_75t_R
          set best_time $trial
        }
      }
      if {$best eq ""} {
        remove_buffers $last
        incr pads -1
      } else {
        replace_cell $last $best
      }
      set time $best_time
    }
    utl::info FLW 987 [format "%s %s: %.1f ps" [lindex $element 0] $name $time]
  }
  utl::info FLW 989 "trunk delay buffers added: $pads"
  estimate_parasitics -placement

  # Repair leaves the trunk as it is
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clktrunk_* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}
