# Revision field ties beside their bit's load
#
# Each bit's pair stands side by side next to the read-path cell that the
# live tie drives, so a metal change that moves the bit to the idle twin
# stays a short wire. Detailed placement legalizes them from here.

set block [ord::get_db_block]
set placed 0
foreach tie [get_cells *.u_revision.u_tie_*] {
  set live [$block findInst [get_full_name $tie]]

  # The live tie is the one whose net has a load
  set output [$live findITerm [expr {[string match *u_tie_high [$live getName]] ? "H" : "L"}]]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]

  set name [$live getName]
  if {[string match *u_tie_high $name]} {
    set twin [$block findInst [regsub {u_tie_high$} $name u_tie_low]]
  } else {
    set twin [$block findInst [regsub {u_tie_low$} $name u_tie_high]]
  }
  if {$twin eq "NULL"} {
    utl::error FLW 977 "revision field: $name has no twin"
  }

  lassign [$load getLocation] x y
  set live_x [expr {$x + [[$load getMaster] getWidth]}]
  set twin_x [expr {$live_x + [[$live getMaster] getWidth]}]
  foreach inst [list $live $twin] inst_x [list $live_x $twin_x] {
    $inst setOrient [$load getOrient]
    $inst setLocation $inst_x $y
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 978 "revision field: $name and its twin beside [$load getName]"
  incr placed
}
if {$placed != 8} {
  utl::error FLW 979 "revision field: $placed bits placed beside their load, 8 expected"
}
