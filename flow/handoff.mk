# Views for chip integration, from the routed layouts of both levels
#
#   make handoff            the layout, then every view into build/handoff
#   make handoff-sdc-check  the written SDC against the constraints again
#   make handoff-views      the views that sign-off holds equal, copied into views/
#
# HANDOFF_BUILD takes the layouts from a copy laid out like build/, and an
# empty HANDOFF_LAYOUT then keeps make from running the layout:
#   make handoff HANDOFF_BUILD=/path/to/copy HANDOFF_LAYOUT=

ifndef LAYOUT_SCRIPT
include tools/tools.mk
endif

HANDOFF ?= build/handoff
HANDOFF_BUILD ?= build
HANDOFF_LAYOUT ?= layout
HANDOFF_WORK := $(HANDOFF)/work
OPENROAD ?= openroad
STA ?= sta
PYTHON_EXE ?= python3

HANDOFF_LEVELS := krg_partition krg_top
HANDOFF_MODES := func shift
krg_partition_HANDOFF_RESULTS = $(HANDOFF_BUILD)/krg_partition/orfs/results/asap7/krg_partition/base
krg_top_HANDOFF_RESULTS = $(HANDOFF_BUILD)/krg_top/orfs/results/asap7/krg_top/base
krg_partition_HANDOFF_DEF = $(HANDOFF_BUILD)/krg_partition/6_final.def
krg_top_HANDOFF_DEF = $(HANDOFF_BUILD)/krg_top/6_final.def
HANDOFF_PARTITION_VIEWS = $(HANDOFF_BUILD)/krg_partition/abstract

# Sign-off's corners, and the partition flow's names for its views at each
HANDOFF_CORNERS := SS TT FF
HANDOFF_VIEW_SS := slow
HANDOFF_VIEW_TT := typ
HANDOFF_VIEW_FF := fast

# Liberty of a level at a corner: $(call krg_top_HANDOFF_LIBS,TT)
HANDOFF_CELLS_SS = $(SS_CELL_LIBS)
HANDOFF_CELLS_TT = $(subst _SS_,_TT_,$(SS_CELL_LIBS))
HANDOFF_CELLS_FF = $(subst _SS_,_FF_,$(SS_CELL_LIBS))
krg_partition_HANDOFF_LIBS = $(HANDOFF_CELLS_$(1)) $(PARTITION_MACRO_LIBS)
krg_top_HANDOFF_LIBS = $(HANDOFF_CELLS_$(1)) \
  $(HANDOFF_PARTITION_VIEWS)/krg_partition_$(HANDOFF_VIEW_$(1)).lib $(TOP_MACRO_LIBS)

HANDOFF_CELL_LEFS := $(ORFS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ORFS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
krg_partition_HANDOFF_LEFS = $(HANDOFF_CELL_LEFS) $(ORFS_PLATFORM)/lef/fakeregfile_128x64.lef
krg_top_HANDOFF_LEFS = $(HANDOFF_CELL_LEFS) $(HANDOFF_PARTITION_VIEWS)/krg_partition.lef \
  $(ORFS_PLATFORM)/lef/fakeram7_64x256.lef $(ORFS_PLATFORM)/lef/fakeram7_128x64.lef

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS), \
  $(HANDOFF)/gds/$(level).gds $(HANDOFF)/netlist/$(level).v $(HANDOFF)/netlist/$(level).pg.v \
  $(HANDOFF)/lef/$(level).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(level)_$(HANDOFF_VIEW_$(corner)).lib \
    $(HANDOFF)/spef/$(level)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(level)_$(mode).sdc) \
  $(HANDOFF)/base/$(level).base.txt) \
  $(HANDOFF)/grid_plan.csv

# Committed under views/, where sign-off holds them equal to these ([[rebuilt]])
HANDOFF_COMMITTED := $(foreach level,$(HANDOFF_LEVELS),lef/$(level).lef \
  $(foreach corner,$(HANDOFF_CORNERS),lib/$(level)_$(HANDOFF_VIEW_$(corner)).lib) \
  $(foreach mode,$(HANDOFF_MODES),sdc/$(level)_$(mode).sdc) base/$(level).base.txt)

HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),handoff-sdc-check-$(level)_$(mode)))

.PHONY: handoff-build handoff-top handoff-views handoff-sdc-check $(HANDOFF_CHECKS)
handoff: $(HANDOFF_LAYOUT)
	$(MAKE) --no-print-directory handoff-build

handoff-build: $(HANDOFF_VIEWS) $(HANDOFF)/README.txt

# The top's views alone, for a layout of the top that reuses the partition's
handoff-top: $(foreach view,$(HANDOFF_VIEWS),$(if $(findstring /krg_top,$(view)),$(view)))

handoff-views: handoff-build
	for view in $(HANDOFF_COMMITTED); do \
	  mkdir -p views/$$(dirname $$view) && cp $(HANDOFF)/$$view views/$$view || exit 1; \
	done

handoff-sdc-check: $(HANDOFF_CHECKS)

$(HANDOFF)/README.txt: $(HANDOFF_VIEWS) scripts/handoff_readme.py
	python3 scripts/handoff_readme.py --handoff $(HANDOFF) --source $(HANDOFF_BUILD) \
	  --empty krg_top=$(HANDOFF_WORK)/krg_top.empty --empty krg_partition=$(HANDOFF_WORK)/krg_partition.empty > $@

# The layout tool's first line names it. A view that the chip reads names
# the make target that wrote it instead. $(1) comment start, $(2) level,
# $(3) view, $(4) comment end
HANDOFF_STAMP = sed -e '1i $(1) $(2) $(3), written by make handoff (flow/handoff.mk) from the routed layout$(4)' \
  -e '1{/generated-by:/d;}'

# GDS. The top's holds the partition's own layout. The kit's fake memories
# have none and stay empty cells.
$(HANDOFF)/gds/krg_partition.gds: $(krg_partition_HANDOFF_RESULTS)/6_final.gds scripts/handoff_gds.py
	mkdir -p $(dir $@) $(HANDOFF_WORK)
	$(PYTHON_EXE) scripts/handoff_gds.py --top $< --allow-empty 'fake*' \
	  --empty-list $(HANDOFF_WORK)/krg_partition.empty --out $@

$(HANDOFF)/gds/krg_top.gds: $(krg_top_HANDOFF_RESULTS)/6_final.gds $(krg_partition_HANDOFF_RESULTS)/6_final.gds \
    scripts/handoff_gds.py
	mkdir -p $(dir $@) $(HANDOFF_WORK)
	$(PYTHON_EXE) scripts/handoff_gds.py --top $< --block $(word 2,$^) --allow-empty 'fake*' \
	  --empty-list $(HANDOFF_WORK)/krg_top.empty --out $@

# Netlists: the flow's final one, and one with supply pins and the physical
# cells (taps, decaps and fill) for LVS. Parasitics: the kit has one set of
# extraction rules, so sign-off's SS, TT and FF parasitics are the same and
# one extraction serves all three. $(1) level
define handoff_level
$(HANDOFF)/netlist/$(1).v: $$($(1)_HANDOFF_RESULTS)/6_final.v
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/netlist/$(1).pg.v: $$($(1)_HANDOFF_RESULTS)/6_final.odb scripts/handoff_physical.tcl
	mkdir -p $$(dir $$@) $(HANDOFF_WORK)
	HANDOFF_ODB=$$< HANDOFF_PG_NETLIST=$$@ $$(LAYOUT_SCRIPT) -threads $$(HANDOFF_THREADS) scripts/handoff_physical.tcl \
	  > $(HANDOFF_WORK)/$(1).physical.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(1).physical.log; exit 1; }

$(HANDOFF_WORK)/$(1).spef: $$($(1)_HANDOFF_RESULTS)/6_final.odb scripts/extract_spef.tcl
	mkdir -p $$(dir $$@)
	STAGE_ODB=$$< RCX_RULES=$(ORFS_PLATFORM)/rcx_patterns.rules SPEF_OUT=$$@ \
	  $$(LAYOUT_SCRIPT) -threads $$(HANDOFF_THREADS) scripts/extract_spef.tcl \
	  > $(HANDOFF_WORK)/$(1).extract.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(1).extract.log; exit 1; }
endef

# Digest of the base layers: every instance with its master, place and
# orientation, fill, taps and spares included. A metal-only change must
# leave it as it is.
$(HANDOFF)/base/krg_partition.base.txt: $(krg_partition_HANDOFF_DEF) scripts/base_digest.py
	mkdir -p $(dir $@)
	python3 scripts/base_digest.py $< --design krg_partition --out $@

$(HANDOFF)/base/krg_top.base.txt: $(krg_top_HANDOFF_DEF) scripts/base_digest.py
	mkdir -p $(dir $@)
	python3 scripts/base_digest.py $< --design krg_top --out $@

# Abstracts. The partition's come from its own flow (partition-abstract).
# The top's supply pins are its whole M9 straps, and the same session writes
# its strap and via plan for the package.
$(HANDOFF)/lef/krg_partition.lef: $(HANDOFF_PARTITION_VIEWS)/krg_partition.lef
	mkdir -p $(dir $@)
	$(call HANDOFF_STAMP,#,krg_partition,abstract) $< > $@

$(HANDOFF_WORK)/krg_top.lef $(HANDOFF)/grid_plan.csv &: $(krg_top_HANDOFF_RESULTS)/6_final.odb scripts/handoff_lef.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_ODB=$< HANDOFF_LEF=$(HANDOFF_WORK)/krg_top.lef HANDOFF_SUPPLY_LAYER=M9 HANDOFF_GRID_PLAN=$(HANDOFF)/grid_plan.csv \
	  $(LAYOUT_SCRIPT) -threads $(HANDOFF_THREADS) scripts/handoff_lef.tcl \
	  > $(HANDOFF_WORK)/krg_top.lef.log 2>&1 || { tail -5 $(HANDOFF_WORK)/krg_top.lef.log; exit 1; }
	grep 'straps as its pin' $(HANDOFF_WORK)/krg_top.lef.log

$(HANDOFF)/lef/krg_top.lef: $(HANDOFF_WORK)/krg_top.lef
	mkdir -p $(dir $@)
	$(call HANDOFF_STAMP,#,krg_top,abstract) $< > $@

# The top's timing views are written as the partition flow writes its own:
# one corner a session, from the final SDC without the port driver, which
# would count into every arc
$(HANDOFF_WORK)/krg_top.views.sdc: $(krg_top_HANDOFF_RESULTS)/6_final.sdc
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

# Parasitics, timing views and the settings of the timing sessions, by
# corner. $(1) level, $(2) corner
define handoff_corner
$(HANDOFF)/spef/$(1)_$(2).spef: $(HANDOFF_WORK)/$(1).spef
	mkdir -p $$(dir $$@)
	cp $$< $$@

ifeq ($(1),krg_top)
$(HANDOFF)/lib/krg_top_$(HANDOFF_VIEW_$(2)).lib: $$(krg_top_HANDOFF_RESULTS)/6_final.odb \
    $(HANDOFF_WORK)/krg_top.views.sdc $(HANDOFF_WORK)/krg_top.spef scripts/handoff_timing.tcl
	mkdir -p $$(dir $$@)
	HANDOFF_LIBS='$$(call krg_top_HANDOFF_LIBS,$(2))' HANDOFF_ODB=$$< HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/krg_top.views.sdc \
	HANDOFF_SPEF=$(HANDOFF_WORK)/krg_top.spef HANDOFF_LIB=$(HANDOFF_WORK)/krg_top_$(2).lib \
	  $$(LAYOUT_SCRIPT) -threads $$(HANDOFF_THREADS) scripts/handoff_timing.tcl \
	  > $(HANDOFF_WORK)/krg_top_$(2).timing.log 2>&1 || { tail -5 $(HANDOFF_WORK)/krg_top_$(2).timing.log; exit 1; }
	$$(call HANDOFF_STAMP,/*,krg_top,timing view at $(2), */) $(HANDOFF_WORK)/krg_top_$(2).lib > $$@
else
$(HANDOFF)/lib/$(1)_$(HANDOFF_VIEW_$(2)).lib: $$(HANDOFF_PARTITION_VIEWS)/$(1)_$(HANDOFF_VIEW_$(2)).lib
	mkdir -p $$(dir $$@)
	$$(call HANDOFF_STAMP,/*,$(1),timing view at $(2), */) $$< > $$@
endif

$(HANDOFF)/sdc/$(1)_%.sdc handoff-sdc-check-$(1)_%: export HANDOFF_LIBS_$(2) = $$(call $(1)_HANDOFF_LIBS,$(2))
$(HANDOFF)/sdc/$(1)_%.sdc handoff-sdc-check-$(1)_%: export HANDOFF_SPEF_$(2) = $(HANDOFF)/spef/$(1)_$(2).spef
endef

# Constraints by mode, with every number written out and nothing sourced.
# OpenSTA writes them on the final netlist and parasitics, then reads them
# back beside the constraints that sign-off reads, and the two must agree.
# Written from the routed DEF instead, the port budgets counted from other
# registers among those of near-equal clock arrival than the comparison's
# session picked (3,632 differences on the top's func mode, top run 55), so
# both sessions now read the same netlist. $(1) level, $(2) mode
export HANDOFF_CORNERS
HANDOFF_COMPARE = python3 scripts/compare_sdc.py --sta '$(STA)' --netlist $(HANDOFF)/netlist/$(1).v --top $(1) \
  --work $(HANDOFF_WORK)/compare constraints/$(1)_$(2).sdc

define handoff_mode
$(HANDOFF)/sdc/$(1)_$(2).sdc: $$($(1)_HANDOFF_DEF) $(HANDOFF)/netlist/$(1).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(1)_$(corner).spef) $$(wildcard constraints/*.sdc) \
    scripts/handoff_sdc.tcl scripts/compare_sdc.py
	mkdir -p $$(dir $$@) $(HANDOFF_WORK)
	HANDOFF_NETLIST=$(HANDOFF)/netlist/$(1).v HANDOFF_TOP=$(1) HANDOFF_SDC=constraints/$(1)_$(2).sdc \
	HANDOFF_SDC_OUT=$(HANDOFF_WORK)/$(1)_$(2).sdc \
	  $$(STA) -no_init -no_splash -threads $$(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/$(1)_$(2).sdc.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(1)_$(2).sdc.log; exit 1; }
	$$(call HANDOFF_STAMP,#,$(1),$(2) mode constraints) $(HANDOFF_WORK)/$(1)_$(2).sdc > $$@.part
	$$(call HANDOFF_COMPARE,$(1),$(2)) $$@.part
	mv $$@.part $$@

handoff-sdc-check-$(1)_$(2):
	$$(call HANDOFF_COMPARE,$(1),$(2)) $(HANDOFF)/sdc/$(1)_$(2).sdc
endef

$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_level,$(level))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))) \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))
