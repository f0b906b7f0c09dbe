# Before the tree: clock wire estimate, regions off, SRAM clock pins off

# The platform estimates clock wires at 51 ohm/um; the tree runs mostly on M5
set_wire_rc -clock -layer M5

# The regions held registers for placement. New clock and repair buffers
# join none of them, and detailed placement would push those inside out.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The tree builder would put the SRAMs on a macro tree of their own, with the
# partitions, far from the registers that read them. Each keeps the name of
# its clock net, so that it goes back onto the same branch.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(TOP_SRAMS)} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins $pin [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 981 "SRAM clock pins off the tree: [expr {[llength $::sram_clock_pins] / 2}]"

# core_clk trunk and the leaves' nets for the tree builder
source [file join [file dirname [info script]] top_clock_trunk.tcl]
