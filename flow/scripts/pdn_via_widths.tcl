# M4 shapes of the grid's vias: an odd multiple of the minimum width
#
# Where a via lands on a macro's M4 supply pin, pdngen widens its M4 shape to
# the pin's 0.096 um, which the deck forbids (M4.W.3: no even multiple of
# 0.024 um). The macros have no layout of their own, so the via's shape is all
# that is drawn there. We narrow it by one minimum width, or widen it where
# its enclosure is too small to narrow. A widened shape reaches past the pin,
# and at a macro's edge it met the router's M4 there in a bend (M4.AUX.3), so
# the grids give these connections a single row of cuts, which leaves room
# to narrow.

set block [ord::get_db_block]
set minimum 24
set changed 0
foreach via [$block getVias] {
  if {![$via hasParams]} { continue }
  set params [$via getViaParams]
  if {[[$params getBottomLayer] getName] ne "M4"} { continue }
  set enclosure [$params getYBottomEnclosure]
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] ne "M4"} { continue }
    set height [expr {[$box yMax] - [$box yMin]}]
    if {$height % (2 * $minimum) == 0} {
      set step [expr {$enclosure >= $minimum / 2 ? -$minimum / 2 : $minimum / 2}]
      $params setYBottomEnclosure [expr {$enclosure + $step}]
      $via setViaParams $params
      incr changed
    }
    break
  }
}
utl::info FLW 963 "grid vias with their M4 height changed: $changed"
