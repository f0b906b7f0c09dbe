# Spare cell clusters for metal-only ECOs, before detailed placement
#
# We bin the registers as global placement left them and pick cluster centres
# by a greedy cover: the bin centre that reaches most uncovered registers
# within a radius, again and again, with the smallest radius whose cover needs
# no more than SPARE_CLUSTERS centres. Each cluster then takes free sites of
# one or two rows at its centre, FIXED and dont_touch, every input on the
# cluster's TIELO net and every output open, so a later fix only rewires.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]

set spare_masters {}
foreach name $::env(SPARE_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 801 "spare cell $name not found" }
  lappend spare_masters $master
}
set cluster_width 0
foreach master $spare_masters { incr cluster_width [$master getWidth] }
set clusters_wanted $::env(SPARE_CLUSTERS)
set radius_limit [expr {$::env(SPARE_RADIUS) * $dbu}]
set bin [expr {round($::env(SPARE_BIN) * $dbu)}]

# Cells are placed up to a few um from their centre, so the cover aims short
# of the radius that the spare check holds the layout to
set radius_cap [expr {$radius_limit - $::env(SPARE_MARGIN) * $dbu}]

# Rows
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $core_y0) / $row_height}]
  dict lappend rows $index [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMin]]
}

# Keep-out boxes: channel mouths between the partitions, where the strips'
# wires turn into the narrow channels. The channels' middle stays open, since
# some registers stand there.
set keepouts {}
if {[info exists ::env(SPARE_CHANNEL_MASTER)]} {
  set mouth [expr {$::env(SPARE_MOUTH) * $dbu}]
  set channel_max [expr {$::env(SPARE_CHANNEL_MAX) * $dbu}]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SPARE_CHANNEL_MASTER)} { lappend blocks [$inst getBBox] }
  }
  foreach lower $blocks {
    foreach upper $blocks {
      set gap [expr {[$upper yMin] - [$lower yMax]}]
      if {$gap <= 0 || $gap > $channel_max} { continue }
      if {[$upper xMax] <= [$lower xMin] || [$upper xMin] >= [$lower xMax]} { continue }
      set y0 [expr {[$lower yMax] - $mouth / 2}]
      set y1 [expr {[$upper yMin] + $mouth / 2}]
      set west [expr {max([$lower xMin], [$upper xMin])}]
      set east [expr {min([$lower xMax], [$upper xMax])}]
      lappend keepouts [list [expr {$west - $mouth}] $y0 [expr {$west + $mouth}] $y1] \
        [list [expr {$east - $mouth}] $y0 [expr {$east + $mouth}] $y1]
    }
  }
  utl::info FLW 802 "spare keep-outs at channel mouths: [llength $keepouts]"
}

proc in_box {box x y} {
  lassign $box x0 y0 x1 y1
  expr {$x0 <= $x && $x < $x1 && $y0 <= $y && $y < $y1}
}

# Obstacles by row: fixed cells with their halos, port buffers and ties,
# hard blockages and the keep-outs
set obstacles [dict create]
proc add_obstacle {x0 y0 x1 y1} {
  upvar 1 obstacles obstacles core_y0 core_y0 row_height row_height
  set first [expr {max(0, ($y0 - $core_y0) / $row_height)}]
  set last [expr {($y1 - 1 - $core_y0) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend obstacles $index [list $x0 $x1]
  }
}

foreach inst [$block getInsts] {
  set at_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} { set at_port 1 }
  }
  if {![$inst isFixed] && !$at_port} { continue }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x0 [expr {$x0 - [$halo xMin]}]
    set y0 [expr {$y0 - [$halo yMin]}]
    set x1 [expr {$x1 + [$halo xMax]}]
    set y1 [expr {$y1 + [$halo yMax]}]
  }
  add_obstacle $x0 $y0 $x1 $y1
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { continue }
  set box [$blockage getBBox]
  add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach box $keepouts { add_obstacle {*}$box }

# Region boxes, so that no spare straddles a fence edge
set region_boxes {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  }
}

# Registers, binned. Global placement leaves a few over the macros, and
# detailed placement will move them to the nearest macro edge, so they count
# from there.
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} { lappend macros [$inst getBBox] }
}
set registers {}
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { continue }
  if {[string match spare_* [$inst getName]]} { continue }
  set box [$inst getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  foreach macro $macros {
    set left [expr {$x - [$macro xMin]}]
    set right [expr {[$macro xMax] - $x}]
    set below [expr {$y - [$macro yMin]}]
    set above [expr {[$macro yMax] - $y}]
    if {min($left, $right, $below, $above) <= 0} { continue }
    set nearest [expr {min($left, $right, $below, $above)}]
    if {$nearest == $left} { set x [expr {[$macro xMin] - $bin / 2}] } \
    elseif {$nearest == $right} { set x [expr {[$macro xMax] + $bin / 2}] } \
    elseif {$nearest == $below} { set y [expr {[$macro yMin] - $bin / 2}] } \
    else { set y [expr {[$macro yMax] + $bin / 2}] }
    incr moved
    break
  }
  lappend registers [list $x $y]
}
set columns [expr {([$core xMax] - $core_x0) / $bin + 1}]
set bin_rows [expr {([$core yMax] - $core_y0) / $bin + 1}]
set counts [dict create]
foreach register $registers {
  lassign $register x y
  dict incr counts "[expr {($x - $core_x0) / $bin}],[expr {($y - $core_y0) / $bin}]"
}
utl::info FLW 803 "registers for the spare cover: [llength $registers] in [dict size $counts] bins, $moved taken from over a macro to its edge"

# Candidate centres: bin centres on a row and off every obstacle
proc on_free_row {x y} {
  upvar 1 rows rows obstacles obstacles core_y0 core_y0 row_height row_height
  set index [expr {($y - $core_y0) / $row_height}]
  if {![dict exists $rows $index]} { return 0 }
  set on_row 0
  foreach segment [dict get $rows $index] {
    if {[lindex $segment 0] <= $x && $x < [lindex $segment 1]} { set on_row 1 }
  }
  if {!$on_row || ![dict exists $obstacles $index]} { return $on_row }
  foreach obstacle [dict get $obstacles $index] {
    if {[lindex $obstacle 0] <= $x && $x < [lindex $obstacle 1] && [lindex $obstacle 1] - [lindex $obstacle 0] > 20 * $row_height} {
      return 0
    }
  }
  return 1
}

set candidates {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $bin_rows} {incr j} {
    set x [expr {$core_x0 + $i * $bin + $bin / 2}]
    set y [expr {$core_y0 + $j * $bin + $bin / 2}]
    set blocked 0
    foreach box $keepouts { if {[in_box $box $x $y]} { set blocked 1 } }
    if {!$blocked && [on_free_row $x $y]} { lappend candidates "$i,$j" }
  }
}

# Greedy cover at one radius: the centres, or an empty list where some
# register lies out of every candidate's reach
proc greedy_cover {radius} {
  upvar 1 counts counts candidates candidates bin bin
  set reach {}
  set steps [expr {int($radius / $bin) + 1}]
  for {set di -$steps} {$di <= $steps} {incr di} {
    for {set dj -$steps} {$dj <= $steps} {incr dj} {
      if {$bin * hypot($di, $dj) + $bin * 0.7072 <= $radius} { lappend reach $di $dj }
    }
  }
  set left $counts
  set gain [dict create]
  foreach candidate $candidates {
    lassign [split $candidate ,] i j
    set total 0
    foreach {di dj} $reach {
      set key "[expr {$i + $di}],[expr {$j + $dj}]"
      if {[dict exists $left $key]} { incr total [dict get $left $key] }
    }
    if {$total > 0} { dict set gain $candidate $total }
  }
  set centres {}
  while {[dict size $left] > 0} {
    set best ""
    set best_gain 0
    dict for {candidate total} $gain {
      if {$total > $best_gain} {
        set best $candidate
        set best_gain $total
      }
    }
    if {$best eq ""} { return {} }
    lappend centres $best
    lassign [split $best ,] i j
    foreach {di dj} $reach {
      set key "[expr {$i + $di}],[expr {$j + $dj}]"
      if {![dict exists $left $key]} { continue }
      set covered [dict get $left $key]
      dict unset left $key
      lassign [split $key ,] ki kj
      foreach {ei ej} $reach {
        set other "[expr {$ki - $ei}],[expr {$kj - $ej}]"
        if {[dict exists $gain $other]} {
          set total [expr {[dict get $gain $other] - $covered}]
          if {$total > 0} { dict set gain $other $total } else { dict unset gain $other }
        }
      }
    }
  }
  return $centres
}

# Smallest radius whose cover fits the cluster count, to a tenth of a bin
set centres [greedy_cover $radius_cap]
if {[llength $centres] == 0} { utl::error FLW 804 "spare cover: some register is out of reach at [expr {$radius_cap / $dbu}] um" }
if {[llength $centres] > $clusters_wanted} {
  utl::warn FLW 805 "spare cover needs [llength $centres] clusters at [expr {$radius_cap / $dbu}] um, over $clusters_wanted"
}
set low [expr {$bin}]
set high $radius_cap
set radius $radius_cap
while {$high - $low > $bin / 10} {
  set middle [expr {($low + $high) / 2.0}]
  set trial [greedy_cover $middle]
  if {[llength $trial] > 0 && [llength $trial] <= $clusters_wanted} {
    set high $middle
    set centres $trial
    set radius $middle
  } else {
    set low $middle
  }
}
set covering [llength $centres]

# The clusters left over go, one at a time, to the candidate nearest the
# register bin that lies farthest from every centre
proc bin_centre {key} {
  upvar 1 core_x0 core_x0 core_y0 core_y0 bin bin
  lassign [split $key ,] i j
  list [expr {$core_x0 + $i * $bin + $bin / 2}] [expr {$core_y0 + $j * $bin + $bin / 2}]
}
while {[llength $centres] < $clusters_wanted} {
  set points [lmap centre $centres { bin_centre $centre }]
  set farthest ""
  set farthest_distance -1
  foreach key [dict keys $counts] {
    lassign [bin_centre $key] x y
    set nearest 1e30
    foreach point $points {
      set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
    }
    if {$nearest > $farthest_distance} {
      set farthest $key
      set farthest_distance $nearest
    }
  }
  lassign [bin_centre $farthest] x y
  set best ""
  set best_distance 1e30
  foreach candidate $candidates {
    if {$candidate in $centres} { continue }
    lassign [bin_centre $candidate] cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} { break }
  lappend centres $best
}
utl::info FLW 806 [format "spare cover: %d clusters at a radius of %.1f um (limit %.1f), %d more at the farthest registers" \
  $covering [expr {$radius / $dbu}] [expr {$radius_limit / $dbu}] [expr {[llength $centres] - $covering}]]

# Free intervals of one row in a window, cut at region edges
proc free_intervals {index x0 x1} {
  upvar 1 rows rows obstacles obstacles region_boxes region_boxes row_height row_height core_y0 core_y0
  if {![dict exists $rows $index]} { return {} }
  set y [expr {$core_y0 + $index * $row_height}]
  set cuts {}
  foreach region $region_boxes {
    lassign $region rx0 ry0 rx1 ry1
    if {$ry0 < $y + $row_height && $y < $ry1} {
      if {$y < $ry0 || $y + $row_height > $ry1} {
        lappend cuts [list $rx0 $rx1]
      } else {
        lappend cuts [list $rx0 $rx0] [list $rx1 $rx1]
      }
    }
  }
  set blocked [concat $cuts [expr {[dict exists $obstacles $index] ? [dict get $obstacles $index] : {}}]]
  set blocked [lsort -integer -index 0 $blocked]
  set free {}
  foreach segment [dict get $rows $index] {
    lassign $segment sx0 sx1 orient site_width
    set start [expr {max($sx0, $x0)}]
    set stop [expr {min($sx1, $x1)}]
    foreach obstacle $blocked {
      lassign $obstacle ox0 ox1
      if {$ox1 < $start || $ox0 > $stop} { continue }
      if {$ox0 > $start} { lappend free [list $start $ox0 $sx0 $site_width $orient] }
      set start [expr {max($start, $ox1)}]
    }
    if {$stop > $start} { lappend free [list $start $stop $sx0 $site_width $orient] }
  }
  return $free
}

# Packs masters into the free intervals nearest x; returns the placements
# {master x orient} and leaves what did not fit in the caller's list
proc pack_row {index x free masters_name} {
  upvar 1 $masters_name masters obstacles obstacles
  set placed {}
  set free [lsort -real -index end [lmap interval $free {
    lassign $interval x0 x1
    list {*}$interval [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
  }]]
  foreach interval $free {
    lassign $interval x0 x1 row_x0 site_width orient
    set width 0
    foreach master $masters { incr width [$master getWidth] }
    set start [expr {max($x0, min($x - $width / 2, $x1 - $width))}]
    set at [expr {$row_x0 + (($start - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
    set rest {}
    foreach master $masters {
      set width [$master getWidth]
      if {$at + $width <= $x1} {
        lappend placed [list $master $at $orient]
        dict lappend obstacles $index [list $at [expr {$at + $width}]]
        incr at $width
      } else {
        lappend rest $master
      }
    }
    set masters $rest
    if {[llength $masters] == 0} { break }
  }
  return $placed
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  utl::error FLW 809 "[$inst getName] has no output"
}

# Clusters: one or two rows at the centre, the window widened until all fit
set spare_insts {}
set spare_nets {}
set area 0
set cluster 0
foreach centre $centres {
  lassign [split $centre ,] i j
  set cx [expr {$core_x0 + $i * $bin + $bin / 2}]
  set cy [expr {$core_y0 + $j * $bin + $bin / 2}]
  set index [expr {($cy - $core_y0) / $row_height}]
  set placements {}
  for {set window $cluster_width} {$window <= 8 * $cluster_width} {set window [expr {$window * 2}]} {
    set masters $spare_masters
    set saved $obstacles
    set placements {}
    foreach row [list $index [expr {$index + 1}]] {
      set rowed [pack_row $row $cx [free_intervals $row [expr {$cx - $window}] [expr {$cx + $window}]] masters]
      foreach placement $rowed { lappend placements [list $row {*}$placement] }
      if {[llength $masters] == 0} { break }
    }
    if {[llength $masters] == 0} { break }
    set obstacles $saved
  }
  if {[llength $masters] > 0} { utl::error FLW 807 "spare cluster $cluster at $cx $cy: no room for [llength $masters] cells" }

  set prefix [format spare_c%03d $cluster]
  set low_net [odb::dbNet_create $block ${prefix}_lo]
  set high_net [odb::dbNet_create $block ${prefix}_hi]
  lappend spare_nets $low_net $high_net
  set roles [dict create]
  foreach placement $placements {
    lassign $placement row master x orient
    regexp {^([A-Z]+[0-9]*)} [$master getName] -> role
    set role [string map {dffhqn dff} [string tolower $role]]
    set number [expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}]
    dict set roles $role [expr {$number + 1}]
    set inst [odb::dbInst_create $block $master ${prefix}_${role}_$number]
    $inst setOrient $orient
    $inst setLocation $x [expr {$core_y0 + $row * $row_height}]
    # FIRM is odb's name for DEF's FIXED
    $inst setPlacementStatus FIRM
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    lappend spare_insts $inst

    # Every input low: a low clock and data keep the flop still, and the
    # gates' outputs settle at a static level. The TIEHI net waits for a fix
    # that needs a high input.
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low_net }
    }
    if {$role eq "tielo"} { [output_pin $inst] connect $low_net }
    if {$role eq "tiehi"} { [output_pin $inst] connect $high_net }

    # A cell in a fence joins its group, or detailed placement objects
    set box [$inst getBBox]
    foreach region $region_boxes {
      lassign $region rx0 ry0 rx1 ry1 group
      if {$rx0 <= [$box xMin] && [$box xMax] <= $rx1 && $ry0 <= [$box yMin] && [$box yMax] <= $ry1} {
        $group addInst $inst
        break
      }
    }
  }
  incr cluster
}

# Held through repair and routing
set_dont_touch [get_cells [lmap inst $spare_insts { $inst getName }]]
set_dont_touch [get_nets [lmap net $spare_nets { $net getName }]]
global_connect

set grouped 0
foreach inst $spare_insts {
  if {[$inst getGroup] ne "NULL"} { incr grouped }
}
utl::info FLW 808 [format "spare cells: %d clusters, %d cells, %.2f um2, %d of them in regions" \
  $cluster [llength $spare_insts] [expr {$area / double($dbu * $dbu)}] $grouped]
