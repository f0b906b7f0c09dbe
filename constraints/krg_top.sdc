# krg_top, constraints for the layout flow
#
# Functional timing with the test controls left free, so that the scan shift
# paths also get hold repair.

set constraints constraints
source $constraints/krg_top_clocks.sdc
source $constraints/krg_margins.sdc
source $constraints/krg_top_macros.sdc

set_clock_uncertainty -setup 40 -from core_clk -to axi_clk
set_clock_uncertainty -setup 40 -from axi_clk -to core_clk
set_clock_uncertainty -hold 28 -from core_clk -to axi_clk
set_clock_uncertainty -hold 28 -from axi_clk -to core_clk

source $constraints/krg_top_budgets.sdc

set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 330 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]

# scan_en and test_mode never change while the clocks run at speed: both are
# low in functional mode, and in test scan_clk runs at 10 ns, where
# krg_top_shift.sdc times their setup. Hold stays timed here.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# scan_in and scan_out carry data only in shift, at scan_clk, where
# krg_top_shift.sdc times their setup. The partitions' chains run between the
# south edge and the partitions' own scan ports, up to 450 um away, which no
# core_clk cycle covers. Hold stays timed.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# Each reset pin reaches only the first flop of its synchronizer, within the
# 300 ps bound of krg_top_func.sdc. In shift mode the tester drives the pins
# at scan_clk like every other input, from the mean clock arrival on, so their
# hold is timed here against that edge and repaired. Only the earliest
# arrival is given, so that the setup of that wire keeps the 300 ps bound
# from the pin alone.
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 300 -from [get_ports core_rst_n] -to [get_pins {u_core_reset.stage1_q*/D}]
set_max_delay -ignore_clock_latency 300 -from [get_ports axi_rst_n] -to [get_pins {u_axi_reset.stage1_q*/D}]
