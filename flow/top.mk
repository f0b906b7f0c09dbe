# krg_top beside flow/flow.mk, which synthesizes, floorplans and places it
#
#   make top-abstract    partition views from the partition flow's placed database
#   make top-sources     bump feed points for sign-off
#   make top-timing      timing of a saved stage at one corner
#   make top-images      pictures of the floorplan and the placement
#   make top-early       early sign-off on the placed DEF
#   make top-cts, top-grt, top-route, top-final   the later stages, each with its DEF
#   make top-eco         timing repair on the routed database, before top-final
#   make top-clock-report  clock arrivals and port skew at SS, TT and FF

ifndef LAYOUT_SCRIPT
include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_WORK := $(abspath build/top)
TOP_LAYOUT := $(abspath build/krg_top)
TOP_RESULTS := $(TOP_LAYOUT)/orfs/results/asap7/krg_top/base

# The routed partition's views, which the layout, timing and sources read.
# They are the partition flow's target, so no rule here names them as a
# prerequisite: make top-sources again after they change.
TOP_VIEWS ?= $(abspath build/krg_partition/abstract)

# Early views from the partition flow's placed database, written one corner a session from an SDC without
# the driving cell, which names the slow library and would count into every arc
PARTITION_RESULTS := $(abspath build/krg_partition/orfs/results/asap7/krg_partition/base)
ABSTRACT_SOURCE ?= 3_place
TOP_ABSTRACT := $(TOP_WORK)/partition_abstract
TOP_ABSTRACT_RESULTS := $(TOP_ABSTRACT)/results/asap7/krg_partition/base
TOP_ABSTRACT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/partition/config.mk) WORK_HOME=$(TOP_ABSTRACT) \
  NUM_CORES=$(TOP_THREADS) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE)

$(TOP_ABSTRACT)/krg_partition.lef: $(PARTITION_RESULTS)/$(ABSTRACT_SOURCE).odb
	mkdir -p $(TOP_ABSTRACT_RESULTS)
	cp $< $(TOP_ABSTRACT_RESULTS)/
	grep -v '^set_driving_cell' $(PARTITION_RESULTS)/$(ABSTRACT_SOURCE).sdc \
	  > $(TOP_ABSTRACT_RESULTS)/$(ABSTRACT_SOURCE).sdc
	for corner in slow typ fast; do \
	  $(TOP_ABSTRACT_MAKE) CORNERS=$$corner do-generate_abstract || exit 1; \
	  mv $(TOP_ABSTRACT_RESULTS)/krg_partition_$$corner.lib $(TOP_ABSTRACT)/; \
	done
	cp $(TOP_ABSTRACT_RESULTS)/krg_partition.lef $@

# The top's own floorplan and placement scripts count into its stage stamps
TOP_FLOORPLAN_SCRIPTS := flow/scripts/top_plan.py flow/scripts/top_pins.tcl \
  flow/scripts/top_macros.tcl flow/scripts/top_pdn.tcl flow/scripts/top_grid_check.tcl \
  flow/scripts/top_floorplan.tcl flow/scripts/revision_ties.tcl
TOP_PLACE_SCRIPTS := flow/scripts/top_scan_stitch.tcl flow/scripts/top_repair_place.tcl \
  flow/scripts/top_detail_place.tcl flow/scripts/revision_place.tcl
$(TOP_LAYOUT)/stamps/floorplan: FLOORPLAN_SCRIPTS += $(TOP_FLOORPLAN_SCRIPTS)
$(TOP_LAYOUT)/stamps/place: PLACE_SCRIPTS += $(TOP_PLACE_SCRIPTS)

# Clock tree, routing and the final stages. flow/top/closing.mk holds their
# settings, apart from config.mk, so that changing them leaves the placement.
TOP_CLOSING := flow/top/closing.mk tools/cts.mk flow/scripts/top_cts_prepare.tcl flow/scripts/top_final_rc.tcl \
  flow/scripts/top_cts_repair.tcl flow/scripts/top_slack.tcl flow/scripts/top_clock_trunk.tcl \
  flow/scripts/top_clock_balance.tcl flow/scripts/top_clock_grt.tcl

$(TOP_LAYOUT)/stamps/cts: $(TOP_LAYOUT)/3_place.def FORCE
	@flow/scripts/stamp.sh $@ $(TOP_LAYOUT)/stamps/place $(TOP_CLOSING)

$(TOP_LAYOUT)/4_cts.def: $(TOP_LAYOUT)/stamps/cts
	$(top_ORFS) do-cts
	$(call top_DEF,4_cts,4_cts)

$(TOP_LAYOUT)/5_1_grt.def: $(TOP_LAYOUT)/4_cts.def
	$(top_ORFS) do-5_1_grt
	$(call top_DEF,5_1_grt,5_1_grt)

$(TOP_LAYOUT)/5_route.def: $(TOP_LAYOUT)/5_1_grt.def
	$(top_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top_DEF,5_route,5_route)

$(TOP_LAYOUT)/6_final.def: $(TOP_LAYOUT)/5_route.def
	$(top_ORFS) do-finish do-gds
	$(call top_DEF,6_final,6_final)

# Timing ECO on the routed database, in two passes: the functional mode
# (top_eco.tcl), then hold in scan shift mode (top_eco_shift.tcl). Its
# result takes the place of the routed stage, so top-final runs again from
# it; the routing as the router left it stays in 5_route_unrepaired.odb.
$(TOP_LAYOUT)/5_4_eco.def: $(TOP_LAYOUT)/5_route.def flow/scripts/top_eco.tcl flow/scripts/top_eco_shift.tcl \
    flow/scripts/eco_steps.tcl tools/repair.mk
	$(top_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/top_eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	$(top_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/top_eco_shift.tcl) RUN_LOG_NAME_STEM=5_4_eco_shift
	$(call top_DEF,5_4_eco_shift,5_4_eco)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_unrepaired.odb
	cp $(TOP_RESULTS)/5_4_eco_shift.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/5_route.sdc
	cp -p $@ $(TOP_LAYOUT)/5_route.def

.PHONY: top-cts top-grt top-route top-eco top-final
top-cts: $(TOP_LAYOUT)/4_cts.def
top-grt: $(TOP_LAYOUT)/5_1_grt.def
top-route: $(TOP_LAYOUT)/5_route.def
top-eco: $(TOP_LAYOUT)/5_4_eco.def
top-final: $(TOP_LAYOUT)/6_final.def

.PHONY: top-abstract top-sources top-timing top-images top-early
top-abstract: $(TOP_ABSTRACT)/krg_partition.lef

TOP_PLAN_CMD = python3 flow/scripts/top_plan.py \
  --partition-lef $(TOP_VIEWS)/krg_partition.lef --platform $(TOP_PLATFORM)

top-sources: signoff/krg_top.sources.toml

signoff/krg_top.sources.toml: flow/scripts/top_plan.py
	$(TOP_PLAN_CMD) --sources $@

# Timing of a saved stage at one corner: make top-timing TOP_STAGE=4_cts TOP_CORNER=FF
TOP_STAGE ?= 3_place
TOP_CORNER ?= SS
TOP_TIMING_LIBS = $(wildcard $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_$(TOP_CORNER)_nldm_*.lib*) \
  $(TOP_VIEWS)/krg_partition_$(if $(filter FF,$(TOP_CORNER)),fast,slow).lib \
  $(TOP_PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(TOP_PLATFORM)/lib/NLDM/fakeram7_128x64.lib

top-timing: $(TOP_WORK)/reports/$(TOP_STAGE)_$(TOP_CORNER).rpt

$(TOP_WORK)/reports/$(TOP_STAGE)_$(TOP_CORNER).rpt: $(TOP_LAYOUT)/$(TOP_STAGE).def flow/scripts/top_timing.tcl
	mkdir -p $(dir $@)
	TOP_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb TOP_STAGE=$(TOP_STAGE) TOP_SDC=$(abspath constraints/krg_top.sdc) \
	  TOP_OUT=$@ TOP_LIBS="$(TOP_TIMING_LIBS)" $(LAYOUT_SCRIPT) -threads $(TOP_THREADS) flow/scripts/top_timing.tcl

# Clock arrivals by strip, partition pin and port register at SS, TT and FF,
# one session a corner, with the extracted parasitics of the final stage:
# make top-clock-report, or TOP_CLOCK_STAGE=5_1_grt for the global route's
# estimate
TOP_CLOCK_STAGE ?= 6_final
TOP_CLOCK_WORK := $(TOP_WORK)/clock_report
TOP_CLOCK_CORNERS := SS TT FF
top_view_SS := slow
top_view_TT := typ
top_view_FF := fast
top_corner_libs = $(foreach vt,R L SL,$(foreach part,AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)VT_$(1)_nldm_220123.lib SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz,$(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_$(part))) \
  $(TOP_VIEWS)/krg_partition_$(top_view_$(1)).lib \
  $(TOP_PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(TOP_PLATFORM)/lib/NLDM/fakeram7_128x64.lib

$(TOP_CLOCK_WORK)/$(TOP_CLOCK_STAGE)_%.tsv: $(TOP_RESULTS)/$(TOP_CLOCK_STAGE).odb flow/scripts/top_clock_report.tcl
	mkdir -p $(dir $@)
	TOP_ODB=$(TOP_RESULTS)/$(TOP_CLOCK_STAGE).odb TOP_STAGE=$(TOP_CLOCK_STAGE) \
	  TOP_SPEF=$(TOP_RESULTS)/$(TOP_CLOCK_STAGE).spef TOP_SDC=constraints/krg_top_func.sdc \
	  TOP_LIBS="$(call top_corner_libs,$*)" TOP_OUT=$@ FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_SCRIPT) -threads $(TOP_THREADS) flow/scripts/top_clock_report.tcl > $(basename $@).log 2>&1 || \
	  { tail -5 $(basename $@).log; exit 1; }

.PHONY: top-clock-report
top-clock-report: $(foreach corner,$(TOP_CLOCK_CORNERS),$(TOP_CLOCK_WORK)/$(TOP_CLOCK_STAGE)_$(corner).tsv)
	set -o pipefail; python3 scripts/clock_report.py --plan $(TOP_WORK)/plan.tcl \
	  $(foreach corner,$(TOP_CLOCK_CORNERS),--corner $(corner) $(TOP_CLOCK_WORK)/$(TOP_CLOCK_STAGE)_$(corner).tsv \
	  $(TOP_VIEWS)/krg_partition_$(top_view_$(corner)).lib) | tee $(TOP_CLOCK_WORK)/$(TOP_CLOCK_STAGE).txt

TOP_IMAGE_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_VIEWS)/krg_partition.lef \
  $(TOP_PLATFORM)/lef/fakeram7_64x256.lef $(TOP_PLATFORM)/lef/fakeram7_128x64.lef

$(TOP_WORK)/images/%.png: $(TOP_LAYOUT)/%.def flow/scripts/top_image.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen TOP_LEFS="$(TOP_IMAGE_LEFS)" TOP_DEF=$< TOP_IMAGE=$(basename $@) \
	  openroad -exit -no_init flow/scripts/top_image.tcl > $(basename $@).log 2>&1

top-images: $(TOP_WORK)/images/2_floorplan.png $(TOP_WORK)/images/3_place.png

top-early: $(TOP_LAYOUT)/3_place.def
	signoff run signoff/krg_top.toml --early $<
