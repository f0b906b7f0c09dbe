# After the tree: SRAM clocks onto the leaves, then repair against the tree

# Each SRAM clock pin joins the leaf of the nearest flop on its own branch:
# the leaf must lead back through tree buffers alone to the net that the pin
# left, so that neither another clock nor a clock gate comes between
proc branch_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

set block [ord::get_db_block]
set leaves {}
foreach {pin root} $::sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {![dict exists $leaves [$net getName]]} {
      dict set leaves [$net getName] [branch_root $net]
    }
    if {[dict get $leaves [$net getName]] ne $root} {
      continue
    }
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 983 "no flop on the branch of $root for [[$pin getInst] getName]"
  }
  $pin connect $best
  utl::info FLW 982 "[[$pin getInst] getName]/clk on [$best getName], [expr {$best_distance / 1000.0}] um away"
}

# Each SRAM clock pin gets a buffer of its own on that leaf. On the leaf
# itself its load slowed the edges at the registers beside it to 86 ps at SS.
foreach {pin root} $::sram_clock_pins {
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $name] \
    -buffer_name sram_clock -net_name sram_clock
}

# Trunk delays against the leaves as built
source [file join [file dirname [info script]] top_clock_balance.tcl]
set elements [trunk_elements]
trunk_balance $elements [lrepeat [llength $elements] 0.0]

# Port budgets count from the tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# axi_clk and core_clk are timed as one clock, but the builder balances each
# tree alone, and core_clk's comes out later by the partitions' insertion
# delay. Buffers at the root of axi_clk's tree bring the mean arrival of its
# registers to that of core_clk's at the fast corner. Balanced at SS, axi_clk
# still came 19 ps early at FF, and hold repair padded every input of the
# prime table's read multiplexer, 8,500 buffers at global route. The routed
# trees then put axi_clk another 15 ps later at FF and 17 ps at SS, so the
# last buffer is left out once the gap at FF is under 24 ps. The prime
# table's read is an AXI to core path since it got its own register, and it
# pays whatever axi_clk comes late at SS.
set axi_root [[[ord::get_db_block] findBTerm axi_clk] getNet]
for {set count 0} {$count < 16} {incr count} {
  set gap [expr {[mean_clock_arrival core_clk fast] - [mean_clock_arrival axi_clk fast]}]
  utl::info FLW 984 [format "core_clk registers %.1f ps after axi_clk's at FF, %.1f ps at SS" $gap \
    [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]]
  if {$gap < 24} {
    break
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$axi_root getName] \
    -buffer_name axi_clk_delay -net_name axi_clk_delay
  estimate_parasitics -placement
}
source $::env(TOP_SDC)
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
