# krg_top: clock tree, routing and the final stages

# Corners: repair at SS and FF. The SRAMs have a typical view only, which
# stands in at both, with the 10% derate of krg_top_macros.sdc.
export CORNERS = slow fast
TOP_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_PARTITION_VIEWS)/krg_partition_slow.lib $(TOP_SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_PARTITION_VIEWS)/krg_partition_fast.lib $(TOP_SRAM_LIBS)

# Clock tree
#
# core_clk runs on a trunk of our own from the west entry to a tap at each
# partition row in the west and east strips and two in the north strip
# (top_clock_trunk.tcl), and the tree builder builds only the leaves under
# the taps. The partitions' clock pins hang on a spine of their own, early by
# the insertion delay of their views. Delay buffers balance the taps and the
# partitions once the leaves are built, and again before global routing
# against a first global route (top_clock_balance.tcl, top_clock_grt.tcl).
# The SRAM clock pins leave the tree before it is built and join the leaf
# beside them afterwards, so that they are clocked with the registers that
# read them. Repair waits for the hook, which reads the SDC again once the
# tree is built, because the port budgets count from the registers' mean
# arrival. Port registers must stay within 30 ps of that mean, which bounds
# the skew. The hook also delays axi_clk's tree to meet core_clk's, which
# waits for the partitions.
export TOP_SDC = $(PROJECT_ROOT)/constraints/krg_top.sdc
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_cts_prepare.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
include $(PROJECT_ROOT)/tools/cts.mk
export CTS_ARGS = $(TOP_CTS_ARGS)
export TOP_SRAMS = fakeram7_64x256 fakeram7_128x64

# Hold: 15 ps of margin at both corners on the routed layout, against
# extracted wires (top_eco.tcl); with 10 ps, sign-off still read -6.9 ps at
# FF on 124 NoC inputs (top run 30). Before routing the estimates put the west
# strip's registers up to 80 ps later at the fast corner than extraction
# does, and repair with that margin padded the NoC inputs by 270 ps at SS,
# which then missed setup by 50 ps (top run 24). There repair leaves 40 ps
# of every hold miss for the routed repair to settle.
export HOLD_SLACK_MARGIN = -40
export ROUTED_HOLD_SLACK_MARGIN = 15
# The second pass of the routed repair times scan shift alone
# (top_eco_shift.tcl) and mends only the hold misses there
export TOP_SHIFT_SDC = $(PROJECT_ROOT)/constraints/krg_top_shift.sdc
include $(PROJECT_ROOT)/tools/repair.mk
export SHIFT_HOLD_REPAIR_ARGS = $(TOP_SHIFT_HOLD_ARGS)
export SETUP_SLACK_MARGIN = 0

# The routed repair works to 10 ps of setup, and its hold buffers keep that
# much. At 0, hold buffers took the NoC inputs to -0.9 ps at SS in sign-off
# (top run 56); at 3, the squeeze count path to the sequencer was left at
# -0.7 ps (top run 57). Sign-off reads some ps less than the layout tool,
# whose reference registers for the port budgets differ.
export ROUTED_SETUP_SLACK_MARGIN = 10

# Routing
#
# A few gcells at the partitions' west edges stay over capacity after global
# routing, where the strip's wires turn into the channels (2% of the die at
# most, under one track a crowded gcell, top runs 38 to 49), and detailed
# routing is left to settle them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_clock_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_slack.tcl

# Final stages: the partition's own GDS goes into the top's; the SRAMs have
# no layout (GDS_ALLOW_EMPTY)
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/krg_partition/orfs/results/asap7/krg_partition/base/6_final.gds
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/top_final_rc.tcl
