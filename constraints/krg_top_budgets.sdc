# Port budgets of krg_top against the mean clock arrival of its registers

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# NoC ingress and job port, far neighbours on the west edge
set_input_delay {*}$core_outside -max 330 [get_ports {noc_valid noc_data* noc_lane_valid* noc_lane_slot* job_valid job_desc*}]
set_input_delay {*}$core_outside -min 0 [get_ports {noc_valid noc_data* noc_lane_valid* noc_lane_slot* job_valid job_desc*}]
set_output_delay {*}$core_outside -max 330 [get_ports {noc_ready noc_credit* job_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {noc_ready noc_credit* job_ready}]

# Multiply-accumulate link, adjacent on the east edge
set_input_delay {*}$core_outside -max 270 [get_ports mac_ready*]
set_input_delay {*}$core_outside -min 0 [get_ports mac_ready*]
set_output_delay {*}$core_outside -max 270 [get_ports -filter {direction == output} mac_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter {direction == output} mac_*]

# AXI4-Lite slave on axi_clk, north edge. The channels are named one by one,
# because axi_* also takes in axi_clk and the asynchronous axi_rst_n.
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$axi_outside -max 660 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 660 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan chain ends, south edge. The top's chains 2 and 3 hold the axi_clk
# flops; the others, the partitions' included, are on core_clk.
set axi_scan_in [get_ports {scan_in[2] scan_in[3]}]
set axi_scan_out [get_ports {scan_out[2] scan_out[3]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  if {$chain ni {2 3}} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$core_outside -max 330 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 330 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$axi_outside -max 330 $axi_scan_in
set_input_delay {*}$axi_outside -min 0 $axi_scan_in
set_output_delay {*}$axi_outside -max 330 $axi_scan_out
set_output_delay {*}$axi_outside -min 0 $axi_scan_out

# The partitions' reset pins. Their views carry no setup arc for core_rst_n,
# because the partition's layout constraints leave that pin's setup to its
# functional mode, so nothing else times the synchronizer's wire down the
# column. Unbuffered, it missed the partitions' reset registers by up to
# 180 ps at SS in flat timing (checks run 3). Its data path stays within
# 300 ps; with the top's registers clocked some 60 ps after the partitions'
# own, that leaves the partitions' reset registers about 250 ps.
set_max_delay -ignore_clock_latency 300 -from [get_pins {u_core_reset.stage2_q*/CLK}] \
  -to [get_pins {u_partition*/core_rst_n}]
