# krg_top, scan shift and capture at scan_clk, which drives both clock ports

set constraints constraints
create_clock -name scan_clk -period 10000 [get_ports {core_clk axi_clk}]

# test_mode is held high for the whole test; scan_en moves between shift and capture
set_case_analysis 1 [get_ports test_mode]

source $constraints/krg_margins.sdc
source $constraints/krg_top_macros.sdc

# Every other port is driven and sampled by the tester at scan_clk, the
# reset pins too, which reach only their synchronizers' first flops
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs
