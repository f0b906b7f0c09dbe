# Scan replacement by odb: every DFFHQNx* becomes the SDFHx* of its size and
# Vt, with SE on scan_en and SI left for the stitch after placement. Clock
# gates whose SE synthesis tied low get scan_en too, so they open in shift.

proc scan_swap_master {block old_master new_master scan_en} {
  set swapped 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $old_master} { continue }
    set name [$inst getName]
    if {[string match spare_* $name]} { continue }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $new_master $name]
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_en
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus $status
    incr swapped
  }
  return $swapped
}

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  if {$scan_en eq "NULL"} { utl::error FLW 901 "scan_en net not found" }

  # Flops
  set total 0
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} { continue }
      set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
      if {$scan_master eq "NULL"} { utl::error FLW 902 "no scan twin for [$master getName]" }
      incr total [scan_swap_master $block $master $scan_master $scan_en]
    }
  }
  utl::info FLW 903 "scan swap: $total flops"

  # Flops that have no scan twin must not remain; spare flops stay plain
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { continue }
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      utl::error FLW 904 "[$inst getName] ($master) has no scan twin"
    }
  }

  # Clock gates tied off in synthesis
  set opened 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq $scan_en} { continue }
    set tie ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tie [$iterm getInst] }
      }
    }
    if {$tie eq ""} { utl::error FLW 905 "[$inst getName] SE is neither scan_en nor tied low" }
    $se disconnect
    $se connect $scan_en
    incr opened
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 906 "clock gates on scan_en: $opened"
}

scan_swap
