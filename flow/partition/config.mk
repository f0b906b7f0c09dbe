# krg_partition on ASAP7, by stage

export DESIGN_NAME = krg_partition
export DESIGN_NICKNAME = krg_partition
export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PARTITION_FLOW := $(PROJECT_ROOT)/flow/partition
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

# Libraries: RVT gives flops, taps and ties; LVT and SLVT serve repair
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis comes from the netlist given on the command line
export PARTITION_SDC := $(PROJECT_ROOT)/constraints/krg_partition.sdc
export SDC_FILE = $(PARTITION_SDC)

# Floorplan
#
# Synthesis gives 13,620 um2 with the two macros (561 um2) and 21,742 flops.
# The scan swap adds 0.073 um2 a flop (DFFHQNx1 0.292, SDFHx1 0.365), so the
# placed netlist starts at 15,205 um2. At 58% that needs 26,215 um2 of core.
# A 3:2 core of that area is 198 x 132 um. The top stacks the partitions with
# 10 um channels under a 12 um M8 strap pitch, so the height plus 10 must be a
# multiple of 12: 134 um, and 201 um wide. The core keeps 1.08 um inside the
# die for the pins, on the site and row grid (0.054 and 0.27 um).
export DIE_AREA = 0 0 201.0 134.0
export CORE_AREA = 1.08 1.08 199.908 132.84
export POST_FLOORPLAN_TCL = $(PARTITION_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(PARTITION_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION_FLOW)/macros.tcl
# Rows stop 1 um short of the macros, past the last core M5 strap, which
# the macro's 2 um blockage keeps clear of cells. Stopping at 2 um, the rows
# ended before that strap, and the row ends beside the macros, where their
# clock buffers stand, were fed from 2 um further west (VSS 0.64% against
# 0.6%, partition run 10).
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 2
export MACRO_BLOCKAGE_HALO = 2
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(PARTITION_FLOW)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_via_widths.tcl

# Routing layers M2 to M6; pins on M4 and M6 east and west, M5 north and south
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# Placement
# Above the regions' 69%, so that the slots can settle inside their fences
export PLACE_DENSITY = 0.74
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl
export PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_SL
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repair_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PARTITION_FLOW)/detail_place.tcl

# Spare cells for metal-only fixes, 67 clusters of 13 (1% of the placed
# cells), each within 25 um of every register. A fix inside the partition
# stays within that reach, a few fF of wire, so x1 gates and a BUFx2 drive it.
export SPARE_CELLS = $(addsuffix _ASAP7_75t_R,NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 \
  AOI22x1 OAI22x1 XOR2x1 BUFx2 DFFHQNx1 TIEHIx1 TIELOx1)
export SPARE_CLUSTERS = 67
export SPARE_RADIUS = 25
export SPARE_MARGIN = 3
export SPARE_BIN = 4
export SCAN_CHAINS = 8

# Repair at both corners
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Clock tree, routing and the final stages
include $(PARTITION_FLOW)/closing.mk
