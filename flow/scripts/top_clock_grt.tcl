# core_clk trunk balanced again on a first global route

source [file join [file dirname [info script]] top_clock_balance.tcl]

pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]

# The west strip's leaves and the west spine come out up to 60 ps later on
# the global route than on the placement estimate that balanced them, the
# east strip's about 20 ps, so each element keeps its own difference
set elements [trunk_elements]
set routed [lmap element $elements { trunk_time $element -global_routing }]
set placed [lmap element $elements { trunk_time $element }]
trunk_balance $elements [lmap after $routed before $placed { expr {$after - $before} }]

# axi_clk's root delay again, since core_clk's trunk came out later on the
# global route: the means to within half a buffer at FF
set axi_root [[[ord::get_db_block] findBTerm axi_clk] getNet]
for {set count 0} {$count < 8} {incr count} {
  estimate_parasitics -global_routing
  set gap [expr {[clock_mean core_clk fast] - [clock_mean axi_clk fast]}]
  utl::info FLW 984 [format "core_clk registers %.1f ps after axi_clk's at FF, %.1f ps at SS" $gap \
    [expr {[clock_mean core_clk slow] - [clock_mean axi_clk slow]}]]
  if {$gap < 8} {
    break
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$axi_root getName] \
    -buffer_name axi_clk_delay -net_name axi_clk_delay
}
