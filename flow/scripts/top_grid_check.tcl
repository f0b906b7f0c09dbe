# After pdngen: via shapes, straps over the partitions, and the plan for the package

source $::env(PROJECT_ROOT)/flow/scripts/pdn_via_widths.tcl

# Every partition M6 strap must lie under an M8 strap of its own net
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box yMin] [$box yMax]]
      }
    }
  }
  return $boxes
}

foreach net {VDD VSS} {
  set m8 [strap_boxes $net M8]
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "krg_partition"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ne $net} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        set low [$rect yMin]
        set high [$rect yMax]
        set covered 0
        foreach span $m8 {
          if {[lindex $span 0] <= $low && [lindex $span 1] >= $high} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          incr missing
        }
      }
    }
  }
  if {$missing > 0} {
    error "$missing partition $net M6 straps have no M8 strap over them"
  }
  puts "Every partition $net M6 strap lies under an M8 $net strap"
}

# Strap and via plan for the package
set plan_path $::env(TOP_GRID_PLAN)
file mkdir [file dirname $plan_path]
set plan [open $plan_path w]
puts $plan "net,layer,kind,x_min_um,y_min_um,x_max_um,y_max_um"
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
        if {$layer ne "M8-M9"} {
          continue
        }
        set kind via
      } else {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9}} {
          continue
        }
        set kind strap
      }
      puts $plan [format "%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $net $layer $kind \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
        [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
}
close $plan
