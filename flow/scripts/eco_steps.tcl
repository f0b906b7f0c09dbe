# Steps shared by the routed ECO passes on the top (top_eco.tcl for the
# functional mode, top_eco_shift.tcl for scan shift): parasitics by
# extraction, a snapshot of what the repair may touch, and the legalization
# and routing of only what it changed.

# Extract the routed wires, write them as RESULTS_DIR/NAME.spef and read
# them once for each corner
proc read_routed_parasitics {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Snapshot of every instance's master and the pins of every signal net, so
# that the repair's changes can be told afterwards
proc eco_snapshot {} {
  set ::eco_masters {}
  set ::eco_connections {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    dict set ::eco_connections [$net getName] [net_pins $net]
  }
}

# Legalize and route what changed since eco_snapshot. Only new and resized
# cells move: every other cell is locked while the gaps are legalized. A net
# whose pins changed, or whose cells moved, loses its wires and is routed
# afresh. The caller has run global_route -start_incremental before the edits.
proc eco_place_and_route {drc_report} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || [$inst isBlock]} { continue }
    if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]} {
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

  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set name [$net getName]
    set touched [expr {![dict exists $::eco_connections $name] || [dict get $::eco_connections $name] ne [net_pins $net]}]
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
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
