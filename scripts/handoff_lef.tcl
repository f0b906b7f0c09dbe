# Abstract LEF of the top and its strap and via plan, from the routed database

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Supply pins are the whole straps of the top supply layer, where the chip's
# bumps land. The flow's pins are only the strap ends at the die edge, on two
# layers, so they are replaced in this session and the database is not saved.
set supply_layer [[ord::get_db_tech] findLayer $::env(HANDOFF_SUPPLY_LAYER)]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $supply_layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    error "[$net getName] has no strap on $::env(HANDOFF_SUPPLY_LAYER)"
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    error "[$net getName] has [llength $bterms] pins, where one is expected"
  }
  foreach bpin [[lindex $bterms 0] getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create [lindex $bterms 0]]
  foreach strap $straps {
    odb::dbBox_create $bpin $supply_layer {*}$strap
  }
  $bpin setPlacementStatus FIRM
  puts "[$net getName]: [llength $straps] $::env(HANDOFF_SUPPLY_LAYER) straps as its pin"
}

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Strap and via plan, in the floorplan's format
set plan [open $::env(HANDOFF_GRID_PLAN) w]
puts $plan "net,layer,kind,x_min_um,y_min_um,x_max_um,y_max_um"
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
        set kind via
      } else {
        set layer [[$box getTechLayer] getName]
        set kind strap
      }
      if {$layer ni {M8 M9 M8-M9}} {
        continue
      }
      puts $plan [format "%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $net $layer $kind \
        [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
    }
  }
}
close $plan
