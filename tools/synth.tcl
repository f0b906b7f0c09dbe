# Synthesis of one level, driven by the variables that tools.mk exports

set design $::env(DESIGN_NAME)
set output $::env(SYNTH_OUTPUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# Cell libraries first, since the first sets the units; macros last
foreach lib [concat $::env(SYNTH_CELL_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, and the scan flops come in after the floorplan
set_dont_use $::env(SYNTH_DONT_USE)

# Hardened partitions stay instances at the top
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) { lappend blackboxes -blackbox $module }
read_rtl -top $design -include rtl {*}$blackboxes {*}$::env(SYNTH_RTL)

# Registers keep their names and stay even when constant or equal, so that
# sign-off can pair them with the RTL and the scan chains hold them all
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each slot stays a module, so that its cells carry its path for the regions
if {$::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}

# Gated clocks beside the ones that the RTL instantiates. An enable with fewer
# than SYNTH_CLOCK_GATE_MIN_BITS registers keeps its multiplexer: left to
# itself the tool split the sets by the drive of ICGx1, to six flops a gate on
# average, which gave the tree 1,344 weak leaves.
# Registers named in SYNTH_CLOCK_GATE_EXCEPT keep the free clock: a register
# behind a gate launches late by the gate's own branch, which a path into
# another gate's enable pays twice.
set gate_except {}
if {[info exists ::env(SYNTH_CLOCK_GATE_EXCEPT)] && $::env(SYNTH_CLOCK_GATE_EXCEPT) ne ""} {
  set gate_except [list -except $::env(SYNTH_CLOCK_GATE_EXCEPT)]
}
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) {*}$gate_except \
  -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS)

# Both ties of every revision bit stay. The idle one drives nothing and
# would be swept, and the live one would be folded into a constant.
# The query links the design, so it comes after the hierarchy settings.
set revision_ties [get_cells -quiet *.u_revision.u_tie_*]
if {[llength $revision_ties] > 0} {
  set_dont_touch $revision_ties
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

report_cell_usage > $reports/cell_usage.txt
report_design_area > $reports/area.txt
report_estimate -path_count 20 > $reports/estimate.txt
report_checks -path_count 10 > $reports/checks.txt

write_netlist -flat -paths $output
