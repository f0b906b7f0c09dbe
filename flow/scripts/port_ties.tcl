# One tie cell for each constant output port
#
# Repair in placement leaves several constant outputs on one tie net, which
# the abstract gives as separate pins, so LVS at the level above reads them
# as shorted. Each new tie starts at its port and is legalized after this.

set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  set ports [$net getBTerms]
  if {[llength $ports] < 2} { continue }
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie $iterm
    }
  }
  if {$tie eq ""} { continue }
  set master [[$tie getInst] getMaster]
  set core [$block getCoreArea]
  set pin [[$tie getMTerm] getName]
  # The port that shares the net's name keeps it, or the netlist would drive
  # that name twice
  set keep [lsearch -exact [lmap port $ports {$port getName}] [$net getName]]
  if {$keep < 0} { set keep 0 }
  foreach port [lreplace $ports $keep $keep] {
    set name [regsub -all {[\[\]]} [$port getName] _]
    set tie_net [odb::dbNet_create $block "${name}_tie_net"]
    set cell [odb::dbInst_create $block $master "${name}_tie"]
    [$cell findITerm $pin] connect $tie_net
    set box [$port getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $port connect $tie_net
    incr split
  }
}
utl::info FLW 962 "constant output ports given their own tie cell: $split"
