# Scan chains by location, after the first global placement
#
# The flops are cut into SCAN_CHAINS bands of equal count from west to east.
# Each chain climbs the west half of its band and comes back down the east
# half, so both ends lie near the south edge, where scan_in and scan_out are.
# SI takes the previous flop's QN (the chain inverts at every stage, which the
# patterns allow for). The RTL ties scan_out low; its tie goes.

proc scan_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} { continue }
    if {[string match spare_* [$inst getName]]} { continue }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set count [llength $flops]
  if {$count < $chains} { utl::error FLW 931 "only $count scan flops for $chains chains" }
  set flops [lsort -integer -index 0 $flops]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set up [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order [concat $up $down]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { utl::error FLW 932 "no scan ports for chain $chain" }

    set previous [scan_net_of $block $scan_in "scan_in_$chain"]
    foreach flop $order {
      set inst [lindex $flop 2]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [scan_net_of $block [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # scan_out leaves its tie for the chain's last QN
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
    }
    utl::info FLW 933 "chain $chain: [llength $order] flops"
  }
}

scan_stitch $::env(SCAN_CHAINS)
