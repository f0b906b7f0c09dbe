# core_clk trunk from the west entry to the taps and the partitions' pins

source $::env(TOP_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

lassign $::top_plan(core) core_x0 core_y0 core_x1 core_y1
set halo $::top_plan(partition.halo)
set column_x0 [expr {$::top_plan(partition.x) - $halo}]
set column_x1 [expr {$::top_plan(partition.x) + $::top_plan(partition.width) + $halo}]
set column_y1 [expr {[tcl::mathfunc::max {*}$::top_plan(partition.y)] + $::top_plan(partition.height) + $halo}]
set west_x [expr {($core_x0 + $column_x0) / 2}]
set east_x [expr {($column_x1 + $core_x1) / 2}]
set north_y [expr {($column_y1 + $core_y1) / 2}]
set north_split [expr {$::top_plan(macros.fakeram7_64x256.x) + $::top_plan(macros.fakeram7_64x256.width) / 2}]

# Partition rows, south to north, and the channels between them
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "krg_partition"} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set partitions [lsort -real -index 1 $partitions]
set channels {}
foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
  lappend channels [list [lindex $upper 0]_[lindex $lower 0] [expr {([lindex $lower 3] + [lindex $upper 2]) / 2}]]
}
set column_y0 [expr {[lindex $partitions 0 2] - $halo}]

set root_net [[$block findBTerm core_clk] getNet]
set entry [[$block findBTerm core_clk] getBBox]
set entry_y [expr {([$entry yMin] + [$entry yMax]) / 2.0 / $dbu}]

# A long clock wire keeps its edges sharp and its delay that of the estimate
# only with a repeater every 120 um or so. At 150 to 400 um a buffer, slews
# reached 130 ps and the west strip's registers spread by 90 ps on the global
# route.
set ::clock_trunk(step) 120.0
set ::clock_trunk(buffer) BUFx16f_ASAP7_75t_R
set ::clock_trunk(pin_buffer) BUFx6f_ASAP7_75t_R
set ::clock_trunk(insts) {}
set ::clock_trunk(taps) {}

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clktrunk_$name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # A net may not share its buffer's name: the parasitics' reader then
  # leaves the net's wires out, and the trunk reads 25 ps a stage too fast
  set net [odb::dbNet_create $block clktrunk_${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::clock_trunk(insts) $inst
  return $net
}

# Repeaters along a path of points: one at its start, so that a branch point
# drives only the short wires to the lines that leave it, then one a step and
# the last at its end. Returns {net x y} of each, in order.
proc trunk_line {name input points} {
  set stops [lrange $points 0 1]
  set run 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set at [expr {$::clock_trunk(step) - $run}]
    while {$at < $length - $::clock_trunk(step) / 3} {
      lappend stops [expr {$x0 + ($x1 - $x0) * $at / $length}] [expr {$y0 + ($y1 - $y0) * $at / $length}]
      set at [expr {$at + $::clock_trunk(step)}]
    }
    set run [expr {$length - ($at - $::clock_trunk(step))}]
  }
  lappend stops {*}[lrange $points end-1 end]
  set line {}
  set index 0
  foreach {x y} $stops {
    set input [trunk_buffer ${name}_$index $::clock_trunk(buffer) $x $y $input]
    lappend line [list $input $x $y]
    incr index
  }
  return $line
}

# The repeater of some lines nearest a point
proc trunk_nearest {lines x y} {
  set best ""
  foreach stop [concat {*}$lines] {
    lassign $stop net stop_x stop_y
    set distance [expr {abs($stop_x - $x) + abs($stop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Sinks of the port: partitions apart, every other one to the tap of its
# strip and row, or of its channel. On a tap of the west strip, registers in
# a channel had come last, at the end of its leaves.
set partition_pins {}
set tap_sinks {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "krg_partition"} {
    lappend partition_pins $iterm
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y > $column_y1} {
    set tap north_[expr {$x < $north_split ? "west" : "east"}]
  } elseif {$x > $column_x0 && $x < $column_x1 && $y > $column_y0} {
    set channel [lindex $channels 0]
    foreach candidate $channels {
      if {abs($y - [lindex $candidate 1]) < abs($y - [lindex $channel 1])} {
        set channel $candidate
      }
    }
    set tap channel_[lindex $channel 0]
  } else {
    set row [lindex $partitions 0]
    foreach partition $partitions {
      if {abs($y - [lindex $partition 1]) < abs($y - [lindex $row 1])} {
        set row $partition
      }
    }
    set tap [expr {$x < ($column_x0 + $column_x1) / 2 ? "west" : "east"}]_[lindex $row 0]
  }
  dict lappend tap_sinks $tap [list $iterm $x $y]
}

# Each tap sits at the middle of its sinks, within its strip
set taps {}
dict for {tap sinks} $tap_sinks {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / [llength $sinks]}]
  switch -glob $tap {
    west_* { set x [expr {min($x, $column_x0 - 2.0)}] }
    east_* { set x [expr {max($x, $column_x1 + 2.0)}] }
    north_* { set y [expr {max($y, $column_y1 + 2.0)}] }
  }
  dict set taps $tap [list $x $y]
}
set west_ys [lmap {tap place} $taps { if {[string match west_* $tap]} { lindex $place 1 } else continue }]
set east_ys [lmap {tap place} $taps { if {[string match east_* $tap]} { lindex $place 1 } else continue }]
# Without core_clk registers east of the seed table the north-east line
# still ends there, at the strip's middle
set north_east_x [expr {[dict exists $taps north_east] ? [lindex [dict get $taps north_east] 0] : ($north_split + $core_x1) / 2}]

set entry_net [trunk_buffer entry $::clock_trunk(buffer) $west_x $entry_y $root_net]

# Partitions: a spine of their own up and down the west strip, and a buffer
# beside each clock pin
set pin_ys {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pin_ys [expr {$y / double($dbu)}]
}
set spines [list \
  [trunk_line partitions_north $entry_net [list $west_x $entry_y $west_x [tcl::mathfunc::max {*}$pin_ys]]] \
  [trunk_line partitions_south $entry_net [list $west_x $entry_y $west_x [tcl::mathfunc::min {*}$pin_ys]]]]
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set name [[$iterm getInst] getName]
  set stub [trunk_buffer pin_$name $::clock_trunk(pin_buffer) [expr {$x - 2.0}] $y [trunk_nearest $spines $x $y]]
  $iterm disconnect
  $iterm connect $stub
}

# Taps: lines up and down each side strip from a hub at the entry. East-west
# lines cross only in the channel at the entry and north of the column, and
# the north-east tap is fed from the east strip, so that no clock wire
# crosses the seed table.
set hub [trunk_buffer hub $::clock_trunk(buffer) $west_x $entry_y $entry_net]
set west_north [trunk_line west_north $hub [list $west_x $entry_y $west_x $north_y]]
set west_south [trunk_line west_south $hub [list $west_x $entry_y $west_x [tcl::mathfunc::min {*}$west_ys]]]
set east [trunk_line east $hub [list $west_x $entry_y $east_x $entry_y]]
set east_hub [lindex $east end 0]
set east_north [trunk_line east_north $east_hub [list $east_x $entry_y $east_x $north_y $north_east_x $north_y]]
set east_south [trunk_line east_south $east_hub [list $east_x $entry_y $east_x [tcl::mathfunc::min {*}$east_ys]]]

dict for {tap place} $taps {
  lassign $place x y
  switch -glob $tap {
    west_* - north_west - channel_* { set lines [list $west_north $west_south] }
    east_* - north_east { set lines [list $east_north $east_south] }
  }
  set net [trunk_buffer tap_$tap $::clock_trunk(buffer) $x $y [trunk_nearest $lines $x $y]]
  set sinks [dict get $tap_sinks $tap]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  dict set ::clock_trunk(taps) $tap $net
  utl::info FLW 985 [format "clock tap %s at (%.1f, %.1f): %d sinks" $tap $x $y [llength $sinks]]
}

detailed_placement
foreach inst $::clock_trunk(insts) {
  $inst setPlacementStatus FIRM
}

# Trunk lines on the upper layers at double width and spacing, so that their
# delay depends little on the layer that the router picks. Only nets that
# reach no register or macro clock pin take this range.
set top_layer [[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -clock M5-$top_layer
create_ndr -name clock_trunk -width *2 -spacing *2
foreach inst $::clock_trunk(insts) {
  if {![string match clktrunk_tap_* [$inst getName]] && ![string match clktrunk_pin_* [$inst getName]]} {
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
  }
}

# Leaves. The tree builder builds only the nets that it is given, and
# balances a tap against the trees that stand behind its clock gates, so the
# gated nets get their trees first. axi_clk keeps its tree from its port.
proc gated_nets {roots} {
  set found {}
  while {[llength $roots]} {
    set net [lindex $roots end]
    set roots [lrange $roots 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set gated [get_nets -of_objects $output]
          lappend found [get_full_name $gated]
          lappend roots $gated
        }
      }
    }
  }
  return $found
}

set roots [lmap net [dict values $::clock_trunk(taps)] { $net getName }]
lappend roots [[[$block findBTerm axi_clk] getNet] getName]
set gated [gated_nets [lmap name $roots { get_nets $name }]]
utl::info FLW 988 "gated clock nets: [llength $gated]"
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$roots}"
