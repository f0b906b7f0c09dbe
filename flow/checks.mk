# Own checks on the final netlists: equivalence with the RTL, scan shift
# through every chain, and timing across the hierarchy
#
#   make partition-equiv, top-equiv, equiv
#   make partition-scan-sim, top-scan-sim, scan-sim
#   make partition-flat-timing, flat-timing

ifndef LAYOUT_SCRIPT
include tools/tools.mk
endif

CHECK_THREADS ?= 4
PARTITION_FINAL := $(partition_RESULTS)/6_final
TOP_FINAL := $(top_RESULTS)/6_final

# Equivalence
EQUIV_BUDGET ?= 3600

# $(1) level, $(2) design, $(3) RTL, $(4) macro libraries, $(5) kept modules,
# $(6) black boxes, $(7) clocks, $(8) the variable with the final stem
define equiv_rule
.PHONY: $(1)-equiv
$(1)-equiv: $$(if $$(filter top,$(1)),top-routed)
	DESIGN_NAME=$(2) SYNTH_CELL_LIBS='$$(SS_CELL_LIBS)' SYNTH_MACRO_LIBS='$(4)' \
	SYNTH_DONT_USE='$$(DONT_USE)' SYNTH_RTL='$(3)' SYNTH_KEEP_MODULES='$(5)' \
	SYNTH_BLACKBOXES='$(6)' SYNTH_CLOCK_GATE=$$(SYNTH_CLOCK_GATE) \
	SYNTH_CLOCK_GATE_MIN_BITS=$$(SYNTH_CLOCK_GATE_MIN_BITS) \
	SYNTH_CLOCK_GATE_MAX_BITS=$$(SYNTH_CLOCK_GATE_MAX_BITS) \
	SYNTH_SDC=$$($(1)_SDC) SYNTH_EFFORT=$$(SYNTH_EFFORT) \
	EQUIV_DIR=$$($(1)_BUILD)/equiv EQUIV_NETLIST=$$($(8)).v \
	EQUIV_SYNTH=$$($(1)_NETLIST) EQUIV_CLOCKS='$(7)' \
	EQUIV_CONSTANTS='scan_en=0 test_mode=0' EQUIV_DROP=scan_out \
	EQUIV_THREADS=$$(CHECK_THREADS) EQUIV_BUDGET=$$(EQUIV_BUDGET) \
	  tools/equiv.sh
endef

$(eval $(call equiv_rule,partition,krg_partition,$(PARTITION_RTL),$(PARTITION_MACRO_LIBS),$(PARTITION_KEEP),$(PARTITION_BLACKBOXES),core_clk,PARTITION_FINAL))
$(eval $(call equiv_rule,top,krg_top,$(TOP_RTL),$(TOP_MACRO_LIBS),$(TOP_KEEP),$(TOP_BLACKBOXES),core_clk axi_clk,TOP_FINAL))

.PHONY: equiv
equiv: partition-equiv top-equiv

# Scan shift through every chain
CELL_MODELS_DIR := $(ORFS_PLATFORM)/verilog/stdcell
SCAN_MACRO_MODELS := $(wildcard tb/macros/*.sv)
PARTITION_STITCH_LOG := $(partition_BUILD)/orfs/logs/asap7/krg_partition/base/3_1_place_gp_skip_io.log
TOP_STITCH_LOG := $(top_BUILD)/orfs/logs/asap7/krg_top/base/3_1_place_gp_skip_io.log
SCAN_SIM = python3 scripts/scan_shift_sim.py --cell-models $(CELL_MODELS_DIR) \
  --macro-models $(SCAN_MACRO_MODELS) --threads $(CHECK_THREADS)

.PHONY: partition-scan-sim top-scan-sim scan-sim
partition-scan-sim:
	$(SCAN_SIM) --top krg_partition --chains 8 --netlist $(PARTITION_FINAL).v \
	  --stitch-log $(PARTITION_STITCH_LOG) --work $(partition_BUILD)/scan_sim

top-scan-sim: top-routed
	$(SCAN_SIM) --top krg_top --chains 36 --netlist $(TOP_FINAL).v \
	  --stitch-log $(TOP_STITCH_LOG) --block-netlist $(PARTITION_FINAL).v --block-chains 8 \
	  --block-stitch-log $(PARTITION_STITCH_LOG) --work $(top_BUILD)/scan_sim

scan-sim: partition-scan-sim top-scan-sim

# Flat timing, one session a mode and corner
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
PARTITION_FLAT_CLOCKS := func=core_clk shift=scan_clk
TOP_FLAT_CLOCKS := func=core_clk,axi_clk shift=scan_clk
FLAT_SS_LIBS = $(SS_CELL_LIBS)
FLAT_FF_LIBS = $(subst _SS_,_FF_,$(SS_CELL_LIBS))
FLAT_MACRO_LIBS := $(PARTITION_MACRO_LIBS) $(TOP_MACRO_LIBS)
PARTITION_FLAT := $(partition_BUILD)/flat_timing
TOP_FLAT := $(top_BUILD)/flat_timing
PARTITION_INSTANCES := u_partition0 u_partition1 u_partition2 u_partition3

# The layout flow's own final reports: make partition-timing STAGE=6_final
# CORNER=slow (and fast), make top-timing TOP_STAGE=6_final TOP_CORNER=SS (and FF)
PARTITION_OWN := krg_partition:SS=$(partition_BUILD)/6_final_slow.rpt krg_partition:FF=$(partition_BUILD)/6_final_fast.rpt
TOP_OWN := krg_top:SS=$(TOP_WORK)/reports/6_final_SS.rpt krg_top:FF=$(TOP_WORK)/reports/6_final_FF.rpt

top-routed:
	@test -f $(TOP_FINAL).v -a -f $(TOP_FINAL).odb || \
	  { echo "krg_top is not routed yet: no $(TOP_FINAL).v or .odb"; exit 1; }

# The flow's SPEF where it left one, else one extracted here
TOP_SPEF = $(if $(wildcard $(TOP_FINAL).spef),$(TOP_FINAL).spef,$(TOP_FLAT)/krg_top.spef)

$(TOP_FLAT)/krg_top.spef: $(wildcard $(TOP_FINAL).odb) | top-routed
	mkdir -p $(dir $@)
	STAGE_ODB=$(TOP_FINAL).odb RCX_RULES=$(ORFS_PLATFORM)/rcx_patterns.rules SPEF_OUT=$@ \
	  timeout 3600 $(LAYOUT_SCRIPT) -threads $(CHECK_THREADS) scripts/extract_spef.tcl > $(TOP_FLAT)/extract.log 2>&1

# The top's sessions read the constraints as the chip does: written on the
# final netlist with each port budget's reference register named
# (flow/handoff.mk). The project's constraints choose that register by
# arrival among all registers in the session, which in a flat session are
# the partitions' too, and so moved the NoC budgets by 12 ps (checks run 4).
HANDOFF ?= build/handoff
FLAT_TOP_SDC = $(HANDOFF)/sdc

# Netlists and parasitics: the layout flow's, or with FLAT_FROM=signoff those
# of each level's whole sign-off run, extracted for each corner. make signoff
# takes the second.
FLAT_FROM ?= layout
FLAT_TOP_SIGNOFF ?= build/signoff/krg_top
ifeq ($(FLAT_FROM),signoff)
flat_partition_netlist = build/signoff/krg_partition/layout/final.v
flat_top_netlist = $(FLAT_TOP_SIGNOFF)/layout/final.v
flat_partition_spef = build/signoff/krg_partition/parasitics/$(1).spef
flat_top_spef = $(FLAT_TOP_SIGNOFF)/parasitics/$(1).spef
else
flat_partition_netlist = $(PARTITION_FINAL).v
flat_top_netlist = $(TOP_FINAL).v
flat_partition_spef = $(PARTITION_FINAL).spef
flat_top_spef = $(TOP_SPEF)
endif

# $(1) mode, $(2) corner
define flat_sessions
$(PARTITION_FLAT)/$(1)_$(2).tsv: $(call flat_partition_netlist) $(call flat_partition_spef,$(2)) FORCE
	mkdir -p $$(dir $$@)
	FLAT_LIBS='$$(FLAT_$(2)_LIBS) $$(PARTITION_MACRO_LIBS)' FLAT_NETLISTS=$(call flat_partition_netlist) \
	FLAT_TOP=krg_partition FLAT_SPEF=$(call flat_partition_spef,$(2)) FLAT_INSTANCES= FLAT_BLOCK_SPEF= \
	FLAT_SDC=constraints/krg_partition_$(1).sdc FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$$@.part \
	  timeout 1800 $$(LAYOUT_SCRIPT) -threads $$(CHECK_THREADS) scripts/flat_timing.tcl > $$(basename $$@).log 2>&1 || \
	  { tail -5 $$(basename $$@).log; echo "flat timing: FAIL: krg_partition $(1) $(2)"; exit 1; }
	mv $$@.part $$@

$(TOP_FLAT)/$(1)_$(2).tsv: top-routed $(call flat_top_spef,$(2)) $(call flat_partition_netlist) \
    $(call flat_partition_spef,$(2)) scripts/flat_timing.tcl
	mkdir -p $$(dir $$@)
	@test -f $(FLAT_TOP_SDC)/krg_top_$(1).sdc || \
	  { echo "flat timing: FAIL: no $(FLAT_TOP_SDC)/krg_top_$(1).sdc (make handoff-build)"; exit 1; }
	FLAT_LIBS='$$(FLAT_$(2)_LIBS) $$(FLAT_MACRO_LIBS)' \
	FLAT_NETLISTS='$(call flat_partition_netlist) $(call flat_top_netlist)' FLAT_TOP=krg_top \
	FLAT_SPEF=$(call flat_top_spef,$(2)) FLAT_INSTANCES='$(PARTITION_INSTANCES)' \
	FLAT_BLOCK_SPEF=$(call flat_partition_spef,$(2)) \
	FLAT_SDC=$(FLAT_TOP_SDC)/krg_top_$(1).sdc FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$$@.part \
	  timeout 3600 $$(LAYOUT_SCRIPT) -threads $$(CHECK_THREADS) scripts/flat_timing.tcl > $$(basename $$@).log 2>&1 || \
	  { tail -5 $$(basename $$@).log; echo "flat timing: FAIL: krg_top $(1) $(2)"; exit 1; }
	mv $$@.part $$@
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_sessions,$(mode),$(corner)))))

PARTITION_FLAT_TABLES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(PARTITION_FLAT)/$(mode)_$(corner).tsv))
TOP_FLAT_TABLES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(TOP_FLAT)/$(mode)_$(corner).tsv))

.PHONY: partition-flat-timing flat-timing top-routed
partition-flat-timing: $(PARTITION_FLAT_TABLES)
	python3 scripts/flat_timing_report.py --flat $^ --own $(PARTITION_OWN) \
	  --clocks $(PARTITION_FLAT_CLOCKS) --out $(PARTITION_FLAT)/summary.tsv

flat-timing: $(PARTITION_FLAT_TABLES) $(TOP_FLAT_TABLES)
	python3 scripts/flat_timing_report.py --flat $(TOP_FLAT_TABLES) --alone $(PARTITION_FLAT_TABLES) \
	  --own $(PARTITION_OWN) $(TOP_OWN) --clocks $(TOP_FLAT_CLOCKS) --out $(TOP_FLAT)/summary.tsv

# Spare cells of each level's final layout: reach from every register, ties
# and placement; the figures go to runs/spares_LEVEL.txt
SPARE_RADIUS_krg_partition := 25
SPARE_RADIUS_krg_top := 40

.PHONY: spare-check-krg_partition spare-check-krg_top spare-check spare-table
define spare_check_rule
spare-check-$(1):
	python3 scripts/spare_check.py $(1) build/$(1)/6_final.def --radius $$(SPARE_RADIUS_$(1)) \
	  --out runs/spares_$(1).txt
endef
$(foreach level,krg_partition krg_top,$(eval $(call spare_check_rule,$(level))))

spare-check: spare-check-krg_partition spare-check-krg_top

# The clusters by region for the integration notes, from the placed DEFs,
# which still hold the regions
spare-table:
	python3 scripts/spare_table.py build/krg_partition/3_place.def build/krg_top/3_place.def \
	  --lef $(TOP_VIEWS)/krg_partition.lef --out doc/spare_clusters.rst

# Pictures of the spares on each final layout, under runs/, drawn from the
# DEF: the layout tool's own picture can't pick out instances by name without
# its window
SPARE_MAP_LEFS_krg_partition = $(foreach vt,R L SL,$(ORFS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ORFS_PLATFORM)/lef/fakeregfile_128x64.lef
SPARE_MAP_LEFS_krg_top = $(foreach vt,R L SL,$(ORFS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_VIEWS)/krg_partition.lef $(ORFS_PLATFORM)/lef/fakeram7_64x256.lef $(ORFS_PLATFORM)/lef/fakeram7_128x64.lef
SPARE_MAP_SCALE_krg_partition := 0.25
SPARE_MAP_SCALE_krg_top := 0.75

.PHONY: spare-images
runs/spares_%.png: build/%/6_final.def scripts/spare_map.py
	python3 scripts/spare_map.py $< $@ --lef $(SPARE_MAP_LEFS_$*) --radius $(SPARE_RADIUS_$*) \
	  --um-per-px $(SPARE_MAP_SCALE_$*) --title "$*: spare clusters (red), $(SPARE_RADIUS_$*) um reach (yellow)"

spare-images: runs/spares_krg_partition.png runs/spares_krg_top.png
