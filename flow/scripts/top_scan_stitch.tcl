# krg_top scan chains by location, after the first global placement
#
# Each chain holds the flops of one clock port only, and each clock's flops
# are cut from one nearest-neighbour walk. A Hilbert curve,
# tried first, left long hops between the strips. SI takes the previous
# flop's QN, as in the partitions.
#
# A reset synchronizer's second stage always follows its first stage on the
# chain. The first stage then feeds only its own second stage, and no chain
# can end on it.

proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Nearest-neighbour walk over flops {name x y} from the southernmost one, on
# a grid of bins so that each step looks only near the last flop
proc nearest_order {flops bin} {
  set bins [dict create]
  set start ""
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $flop
    if {$start eq "" || $y < [lindex $start 2] || ($y == [lindex $start 2] && $x < [lindex $start 1])} {
      set start $flop
    }
  }
  set order {}
  lassign $start inst x y
  set count [llength $flops]
  while {[llength $order] < $count} {
    set best ""
    set best_distance 1e30
    set column [expr {$x / $bin}]
    set row [expr {$y / $bin}]
    for {set ring 0} {$ring < 1000 && ($ring - 1) * $bin <= $best_distance} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {abs($i - $column) != $ring && abs($j - $row) != $ring} {
            continue
          }
          if {![dict exists $bins "$i,$j"]} {
            continue
          }
          foreach flop [dict get $bins "$i,$j"] {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $best_distance} {
              set best $flop
              set best_distance $distance
            }
          }
        }
      }
    }
    lassign $best inst x y
    set key "[expr {$x / $bin}],[expr {$y / $bin}]"
    set rest [lsearch -all -inline -not -exact [dict get $bins $key] $best]
    if {[llength $rest] == 0} {
      dict unset bins $key
    } else {
      dict set bins $key $rest
    }
    lappend order $inst
  }
  return $order
}

proc scan_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low through a buffer; both go once nothing else uses them
proc release_tie {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
    return
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master]} {
      return
    }
    set input ""
    if {[string match BUF* $master]} {
      set input [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    if {$input ne "" && $input ne "NULL"} {
      release_tie $input
    }
  }
  odb::dbNet_destroy $net
}

set block [ord::get_db_block]
set core [$block getCoreArea]

# Each synchronizer's two stages start at their reset pin, which the first
# global placement did not see
foreach inst [$block getInsts] {
  if {![regexp {^(.*)\.stage1_q} [$inst getName] -> owner]} {
    continue
  }
  set pin [lindex [[[$inst findITerm D] getNet] getBTerms] 0]
  if {$pin eq ""} {
    continue
  }
  set box [$pin getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
  foreach stage [list $inst [$block findInst [string map {stage1_q stage2_q} [$inst getName]]]] {
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
  }
}

# Flops by clock port; second stages leave the walk and follow their first
set flops_of [dict create]
set second_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {core_clk axi_clk}} {
    utl::error FLW 961 "[$inst getName] is clocked from '$port', not core_clk or axi_clk"
  }
  if {[regexp {^(.*)\.stage2_q} [$inst getName] -> owner]} {
    dict set second_stages $owner $inst
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend flops_of $port [list $inst $x $y]
}

foreach port [dict keys $flops_of] {
  set ordered {}
  foreach inst [nearest_order [dict get $flops_of $port] 20000] {
    lappend ordered $inst
    if {[regexp {^(.*)\.stage1_q} [$inst getName] -> owner]} {
      lappend ordered [dict get $second_stages $owner]
    }
  }
  dict set flops_of $port $ordered
}

# Chains: the first ones for core_clk, the last SCAN_CHAINS_AXI for axi_clk
set chains $::env(SCAN_CHAINS)
set axi_chains $::env(SCAN_CHAINS_AXI)
set plan [list core_clk [expr {$chains - $axi_chains}] axi_clk $axi_chains]

set chain 0
foreach {port count} $plan {
  set flops [dict get $flops_of $port]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    # A cut between a synchronizer's two stages moves one flop down
    if {$last < $total - 1 && [regexp {\.stage1_q} [[lindex $flops $last] getName]]} {
      incr last
    }
    if {$part > 0 && [regexp {\.stage2_q} [[lindex $flops $first] getName]]} {
      incr first
    }
    set segment [lrange $flops $first $last]
    # A chain ending on a synchronizer starts with it instead
    if {[regexp {\.stage2_q} [[lindex $segment end] getName]]} {
      set segment [concat [lrange $segment end-1 end] [lrange $segment 0 end-2]]
    }
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 962 "no scan ports for chain $chain"
    }

    set previous [scan_net_of $block $scan_in "scan_in_$chain"]
    foreach inst $segment {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [scan_net_of $block [$inst findITerm QN] "[$inst getName]_scan"]
    }

    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL"} {
      release_tie $tied
    }
    utl::info FLW 963 "chain $chain on $port: [expr {$last - $first + 1}] flops, ends on [[lindex $segment end] getName]"
    incr chain
  }
}
