# Revision field ties held as synthesis left them
#
# The floorplan removes cells that drive nothing and gives each load of a tie
# a tie cell of its own. Either would lose the idle twin of each revision bit
# or the live tie's place in the pair, so both ties of every bit and their
# nets are set dont_touch before it starts.

set ties [get_cells -quiet *.u_revision.u_tie_*]
if {[llength $ties] != 16} {
  utl::error FLW 975 "revision field: [llength $ties] tie cells found, 16 expected"
}
set nets [get_nets -of_objects [get_pins -of_objects $ties -filter "direction == output"]]

set_dont_touch $ties
set_dont_touch $nets

set block [ord::get_db_block]
set flagged 0
foreach tie $ties {
  set inst [$block findInst [get_full_name $tie]]
  if {[$inst isDoNotTouch]} {
    incr flagged
  }
}
utl::info FLW 976 "revision field: $flagged of [llength $ties] ties and [llength $nets] nets dont_touch"
