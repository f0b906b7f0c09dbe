# Hold ECO on the routed top in scan shift mode, after the functional pass
# (top_eco.tcl).
#
# In shift mode scan_clk drives both clock pins, and every port budget counts
# from the mean arrival of all scan_clk registers, which the core_clk tree
# sets. The AXI slave's registers hang on the axi_clk tree, which reaches
# them about 35 ps before that mean at FF, so their outputs have less hold in
# shift mode than in the functional mode, where they count from axi_clk's
# own mean. The functional pass never sees that. Flat timing of top run 61
# read -4.2 ps of hold at axi_rresp[1] in shift mode at FF (written
# constraints, the reference register's clock path derated late). Here
# the layout is timed in shift mode alone, and only the ends that miss the
# routed hold margin are repaired (SHIFT_HOLD_REPAIR_ARGS): shift runs at
# 10 ns, so this mode sees no setup at stake, and padding other ends could
# take setup from the functional mode, which sign-off times afterwards.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl

source [file join [file dirname [info script]] eco_steps.tcl]

# Shift constraints only, with the tree built: the port budgets count from
# the reference register that the parasitics give
set ::clock_tree_built 1
read_routed_parasitics 5_4_eco_shift
source $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

eco_snapshot
remove_fillers
global_route -start_incremental

set ::env(HOLD_SLACK_MARGIN) $::env(ROUTED_HOLD_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) 0
repair_timing_helper -hold {*}$::env(SHIFT_HOLD_REPAIR_ARGS)

eco_place_and_route $::env(REPORTS_DIR)/5_4_eco_shift_drc.rpt

read_routed_parasitics 5_4_eco_shift
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_shift.odb
