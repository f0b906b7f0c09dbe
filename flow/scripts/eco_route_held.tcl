# Scratch routing session for the metal-only fix. Every routed net except the
# fix's own becomes special wiring with its shapes unchanged, so that the
# router sees it as fixed metal and routes only the fix's nets around it,
# and neighbours and the clock trunks keep their wires exactly. Only the
# fix's nets go back, spliced into the edited DEF (splice_nets.py).

set_thread_count $::env(ECO_THREADS)

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_EDIT_DEF)
set block [ord::get_db_block]

set stream [open $::env(ECO_NETS)]
set fix_nets [split [string trim [read $stream]] \n]
close $stream

# Held nets: their wires become special boxes of the same layers and vias
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $fix_nets [$net getName]] >= 0} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set point [$shape getViaXY]
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $swire [$shape getTechVia] [lindex $point 0] [lindex $point 1] NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] [lindex $point 0] [lindex $point 1] NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 970 "ECO: $held nets held as special wiring, [llength $fix_nets] to route"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_DRC_REPORT) -verbose 1

write_def $::env(ECO_ROUTED_DEF)
