# krg_top layout settings, by stage

export DESIGN_NAME = krg_top
export DESIGN_NICKNAME = krg_top
export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
TOP_BUILD := $(PROJECT_ROOT)/build/top

# Partition views: the routed partition's abstract
TOP_PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/krg_partition/abstract
export TOP_PARTITION_LEF = $(TOP_PARTITION_VIEWS)/krg_partition.lef
export TOP_PARTITION_LIB = $(TOP_PARTITION_VIEWS)/krg_partition_slow.lib

# Synthesis comes from the netlist given on the command line
export SDC_FILE = $(PROJECT_ROOT)/constraints/krg_top.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Macros: the partitions, the seed table and the job queue
export ADDITIONAL_LEFS = $(TOP_PARTITION_LEF) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(TOP_PARTITION_LIB) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan: every size comes from the plan, which reads the partition's LEF
export TOP_PLAN = $(TOP_BUILD)/plan.tcl
export TOP_GRID_PLAN = $(TOP_BUILD)/grid_plan.csv
TOP_PLAN_CMD = python3 $(TOP_SCRIPTS)/top_plan.py --partition-lef $(TOP_PARTITION_LEF) \
  --platform $(FLOW_HOME)/platforms/asap7
export DIE_AREA := $(shell mkdir -p $(TOP_BUILD) && $(TOP_PLAN_CMD) --tcl $(TOP_PLAN) --print die)
export CORE_AREA := $(shell $(TOP_PLAN_CMD) --print core)
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/top_grid_check.tcl

# Before the floorplan: the revision field's ties stay as synthesis left them
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/revision_ties.tcl

# After the floorplan: scan flops, and regions for the register stages
# between far ends. Chains are stitched after the first global placement;
# the partitions' chains pass through their own ports.
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_floorplan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/top_scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_CHAINS_AXI = 2

# Signals route up to M7, and over the partitions only on M7
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export POST_RESIZE_TCL = $(TOP_SCRIPTS)/top_repair_place.tcl
# Before detailed placement the spare clusters are placed and fixed, and
# the revision ties move beside their loads. Then, since detailed placement
# treats every region as a fence, repair and resize cells (and the ties)
# join the region that they stand in, or their neighbours' one.
export PRE_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/top_detail_place.tcl

# Spare cells for metal-only fixes, 31 clusters of 13 (1% of the placed
# cells), each within 40 um of every register. A fix at the top can cross a
# strip from one partition's pins to another's, so the gates are x2, the
# buffer BUFx4 and the XOR XOR2x2; AOI22 and OAI22 come no larger than x1.
# Clusters keep 12 um clear of the channel mouths, whose gcells overflowed
# in earlier runs.
export SPARE_CELLS = $(addsuffix _ASAP7_75t_R,NAND2x2 NAND2x2 NOR2x2 NOR2x2 INVx2 INVx2 \
  AOI22x1 OAI22x1 XOR2x2 BUFx4 DFFHQNx1 TIEHIx1 TIELOx1)
export SPARE_CLUSTERS = 31
export SPARE_RADIUS = 40
export SPARE_MARGIN = 4
export SPARE_BIN = 4
export SPARE_CHANNEL_MASTER = krg_partition
export SPARE_CHANNEL_MAX = 12
export SPARE_MOUTH = 12
export SKIP_REPORT_METRICS = 1

# Clock tree, routing and the final stages
include $(PROJECT_ROOT)/flow/top/closing.mk
