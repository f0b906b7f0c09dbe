# The fix's new paths on the fixed top's final layout, at one corner and in
# one mode, with the extracted parasitics of the final report

read_db $::env(ECO_ODB)
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_spef $::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(ECO_OUT) w]
puts $out "mode $::env(ECO_MODE) corner $::env(ECO_CORNER)"
puts $out [format "worst setup %.1f ps, worst hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
foreach net $::env(ECO_PATH_NETS) {
  foreach delay {max min} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $delay]
    foreach path $paths {
      puts $out [format "%s %s %s -> %s slack %.1f ps" $net $delay \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
    }
  }
}

# The new path itself, from the queue's space flag to the read data bit
foreach delay {max min} {
  set path [find_timing_paths -from [get_pins $::env(ECO_FROM)] -to [get_pins $::env(ECO_TO)] -path_delay $delay]
  puts $out [format "new path %s %s -> %s slack %.1f ps" $delay $::env(ECO_FROM) $::env(ECO_TO) [get_property $path slack]]
}
close $out

report_checks -through [get_nets [lindex $::env(ECO_PATH_NETS) 0]] -path_delay min -digits 1 -format full_clock_expanded
report_checks -through [get_nets [lindex $::env(ECO_PATH_NETS) 0]] -path_delay max -digits 1 -format full_clock_expanded
