# Release 1.2's metal-only fix (queue full in STATUS) on release 1.1's final
# top database. The RTL, bench and model changes are patches in
# eco/queue_status, applied to a copy under build/, so that rtl/ and tb/
# keep building the released base.
#
#   make eco-source      the patched copy of rtl/, tb/ and model/
#   make eco-synth       synthesis of the patched copy, for equivalence

ECO := queue_status
ECO_WORK := $(abspath build/eco/$(ECO))
ECO_SOURCE := $(ECO_WORK)/source
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/*.sv model/*.py))

$(ECO_WORK)/stamps/source: FORCE
	@flow/scripts/stamp.sh $@ $(ECO_PATCHES) $(ECO_BASE_FILES)

$(ECO_SOURCE)/applied: $(ECO_WORK)/stamps/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	ls $(ECO_PATCHES) > $@

.PHONY: eco-source eco-synth
eco-source: $(ECO_SOURCE)/applied

# Synthesis of the patched copy, with the top's settings
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(TOP_RTL))
ECO_NETLIST := $(ECO_WORK)/synth/krg_top.v

$(ECO_WORK)/stamps/synth: $(ECO_SOURCE)/applied FORCE
	@STAMP_TEXT='$(TOP_MACRO_LIBS) $(TOP_KEEP) $(TOP_BLACKBOXES) $(DONT_USE) $(SYNTH_TOOL_SETTINGS) $(top_CLOCK_GATE_EXCEPT)' \
	  flow/scripts/stamp.sh $@ $(ECO_RTL) $(top_CONSTRAINTS) tools/synth.tcl

$(ECO_NETLIST): $(ECO_WORK)/stamps/synth
	mkdir -p $(dir $@)
	DESIGN_NAME=krg_top SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(ECO_WORK)/synth \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_CELL_LIBS='$(SS_CELL_LIBS)' \
	SYNTH_MACRO_LIBS='$(TOP_MACRO_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_RTL='$(ECO_RTL)' \
	SYNTH_KEEP_MODULES='$(TOP_KEEP)' SYNTH_BLACKBOXES='$(TOP_BLACKBOXES)' SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	SYNTH_CLOCK_GATE_EXCEPT='$(top_CLOCK_GATE_EXCEPT)' SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) SYNTH_CLOCK_GATE_MAX_BITS=$(SYNTH_CLOCK_GATE_MAX_BITS) \
	SYNTH_SDC=$(top_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_COMMAND) > $(ECO_WORK)/synth/synth.log 2>&1 || \
	  { tail -20 $(ECO_WORK)/synth/synth.log; exit 1; }

eco-synth: $(ECO_NETLIST)

# The fix on a copy of the base's final database, as a flow variant of the
# top: edit, route the fix's nets alone, splice them into the edited DEF,
# then the stock final report and GDS of that variant
ECO_ORFS = $(top_ORFS) FLOW_VARIANT=$(ECO)
ECO_RESULTS := $(TOP_LAYOUT)/orfs/results/asap7/krg_top/$(ECO)
ECO_LEFS = $(TOP_IMAGE_LEFS)

$(ECO_WORK)/6_eco_edit.def: $(TOP_LAYOUT)/6_final.def eco/$(ECO)/spares.tcl flow/scripts/eco_edit.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_base.odb
	ECO_BASE_ODB=$(ECO_RESULTS)/6_base.odb ECO_PLAN=$(abspath eco/$(ECO)/spares.tcl) \
	ECO_SDC=$(abspath constraints/krg_top_func.sdc) ECO_NETS=$(ECO_WORK)/nets.txt ECO_EDIT_DEF=$@ \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_edit.tcl) RUN_LOG_NAME_STEM=6_eco_edit

$(ECO_WORK)/6_eco_routed.def: $(ECO_WORK)/6_eco_edit.def flow/scripts/eco_route_held.tcl
	ECO_LEFS="$(ECO_LEFS)" ECO_EDIT_DEF=$< ECO_NETS=$(ECO_WORK)/nets.txt ECO_ROUTED_DEF=$@ \
	ECO_DRC_REPORT=$(ECO_WORK)/route_drc.rpt ECO_THREADS=$(TOP_THREADS) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(LAYOUT_SCRIPT) flow/scripts/eco_route_held.tcl > $(ECO_WORK)/route.log 2>&1 || \
	  { tail -20 $(ECO_WORK)/route.log; exit 1; }

.PHONY: eco-edit eco-route
eco-edit: $(ECO_WORK)/6_eco_edit.def
eco-route: $(ECO_WORK)/6_eco_routed.def

$(ECO_WORK)/6_1_fill.def: $(ECO_WORK)/6_eco_routed.def flow/scripts/splice_nets.py flow/scripts/eco_read_def.tcl
	python3 flow/scripts/splice_nets.py $(ECO_WORK)/6_eco_edit.def $< $(ECO_WORK)/nets.txt $@
	ECO_LEFS="$(ECO_LEFS)" ECO_SPLICED_DEF=$@ ECO_FILL_ODB=$(ECO_RESULTS)/6_1_fill.odb \
	  $(LAYOUT_SCRIPT) flow/scripts/eco_read_def.tcl > $(ECO_WORK)/read_def.log 2>&1 || \
	  { tail -20 $(ECO_WORK)/read_def.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_WORK)/6_final.def: $(ECO_WORK)/6_1_fill.def
	$(ECO_ORFS) do-6_report do-gds
	STAGE_ODB=$(ECO_RESULTS)/6_final.odb STAGE_DEF=$@ $(LAYOUT_SCRIPT) flow/scripts/write_def.tcl

.PHONY: eco-final
eco-final: $(ECO_WORK)/6_final.def

# Hand-off views of the fixed top. Its base-layer digest must equal the
# released one in views/base, and its own views are committed under
# views/queue_status.
ECO_HANDOFF := build/eco/$(ECO)/handoff
ECO_HANDOFF_COMMITTED = lef/krg_top.lef $(foreach corner,$(HANDOFF_CORNERS),lib/krg_top_$(HANDOFF_VIEW_$(corner)).lib) \
  $(foreach mode,$(HANDOFF_MODES),sdc/krg_top_$(mode).sdc)
ECO_HANDOFF_SETTINGS = HANDOFF=$(ECO_HANDOFF) HANDOFF_LAYOUT= \
  krg_top_HANDOFF_RESULTS=$(ECO_RESULTS) krg_top_HANDOFF_DEF=$(ECO_WORK)/6_final.def

.PHONY: eco-handoff eco-handoff-views
eco-handoff: $(ECO_WORK)/6_final.def
	$(MAKE) --no-print-directory handoff-top $(ECO_HANDOFF_SETTINGS)

eco-handoff-views: eco-handoff
	for view in $(ECO_HANDOFF_COMMITTED); do \
	  mkdir -p views/$(ECO)/$$(dirname $$view) && cp $(ECO_HANDOFF)/$$view views/$(ECO)/$$view || exit 1; \
	done

# Own checks on the fixed top, as on the base but with its own netlist,
# views and tables: make eco-checks, after the ECO configuration's whole
# sign-off run (FLAT_FROM=signoff reads that run's netlists and parasitics)
ECO_FINAL := $(ECO_RESULTS)/6_final
ECO_SIGNOFF := build/signoff/krg_top_$(ECO)
ECO_IR := build/eco/$(ECO)/ir
ECO_CHECK_SETTINGS = TOP_FINAL=$(ECO_FINAL) top_BUILD=$(ECO_WORK) \
  TOP_STITCH_LOG=$(TOP_STITCH_LOG) TOP_WORK=$(ECO_WORK)/top

.PHONY: eco-equiv eco-scan-sim eco-timing eco-flat-timing eco-revision-check eco-spare-check eco-ir-tables eco-ir-combine eco-checks
eco-equiv: $(ECO_NETLIST)
	$(MAKE) --no-print-directory top-equiv $(ECO_CHECK_SETTINGS) TOP_RTL='$(ECO_RTL)' top_NETLIST=$(ECO_NETLIST)

eco-scan-sim:
	$(MAKE) --no-print-directory top-scan-sim $(ECO_CHECK_SETTINGS)

# The layout tool's own final timing of the fixed top, which flat timing
# sets beside its own
ECO_OWN_REPORTS := $(ECO_WORK)/top/reports/6_final_SS.rpt $(ECO_WORK)/top/reports/6_final_FF.rpt

$(ECO_WORK)/top/reports/6_final_%.rpt: $(ECO_WORK)/6_final.def flow/scripts/top_timing.tcl
	mkdir -p $(dir $@)
	TOP_ODB=$(ECO_FINAL).odb TOP_STAGE=6_final TOP_SDC=$(abspath constraints/krg_top.sdc) \
	  TOP_OUT=$@ TOP_LIBS="$(call top_corner_libs,$*)" $(LAYOUT_SCRIPT) -threads $(TOP_THREADS) flow/scripts/top_timing.tcl

eco-timing: $(ECO_OWN_REPORTS)

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(ECO_CHECK_SETTINGS) HANDOFF=$(ECO_HANDOFF) FLAT_TOP_SIGNOFF=$(ECO_SIGNOFF)

eco-revision-check:
	python3 scripts/revision_check.py $(ECO_WORK)/6_final.def --expect 0x12

eco-spare-check:
	python3 scripts/spare_check.py krg_top $(ECO_WORK)/6_final.def --radius $(SPARE_RADIUS_krg_top) \
	  --fix eco/$(ECO)/spares.tcl --out runs/spares_krg_top_$(ECO).txt

ECO_IR_FROM ?= $(ECO_SIGNOFF)
eco-ir-tables:
	$(MAKE) --no-print-directory ir-tables-krg_partition ir-tables-krg_top IR_TABLES=$(ECO_IR) IR_FROM_krg_top=$(ECO_IR_FROM)

eco-ir-combine:
	$(MAKE) --no-print-directory ir-combine IR_TABLES=$(ECO_IR) POWER_DEF=$(abspath $(ECO_WORK)/6_final.def) \
	  IR_WORK=$(abspath $(ECO_IR)/combine) IR_TOP_RUN="the fixed top's sign-off tables"

eco-checks:
	status=0; \
	for check in eco-equiv eco-scan-sim eco-paths eco-timing eco-flat-timing eco-revision-check eco-spare-check eco-ir-combine; do \
	  $(MAKE) --no-print-directory $$check FLAT_FROM=$(FLAT_FROM) || status=1; \
	done; \
	exit $$status

.PHONY: eco-handoff-sdc-check-func
eco-handoff-sdc-check-func:
	$(MAKE) --no-print-directory handoff-sdc-check-krg_top_func $(ECO_HANDOFF_SETTINGS)

# The fix's paths at SS and FF in both modes, one session each
ECO_PATH_NETS := eco_read_data_n eco_read_data job_ready
ECO_PATH_REPORTS := $(foreach mode,func shift,$(foreach corner,SS FF,$(ECO_WORK)/paths/$(mode)_$(corner).txt))

$(ECO_WORK)/paths/%.txt: $(ECO_WORK)/6_final.def flow/scripts/eco_paths.tcl
	mkdir -p $(dir $@)
	ECO_ODB=$(ECO_FINAL).odb ECO_SPEF=$(ECO_FINAL).spef ECO_MODE=$(word 1,$(subst _, ,$*)) ECO_CORNER=$(word 2,$(subst _, ,$*)) \
	ECO_SDC=constraints/krg_top_$(word 1,$(subst _, ,$*)).sdc ECO_LIBS="$(call top_corner_libs,$(word 2,$(subst _, ,$*)))" \
	ECO_PATH_NETS="$(ECO_PATH_NETS)" ECO_FROM='u_job_queue.space_q$$_DFF_P_/CLK' ECO_TO='u_axi_slave.rdata_q[3]$$_DFFE_PP_/D' ECO_OUT=$@ \
	  $(LAYOUT_SCRIPT) -threads $(CHECK_THREADS) flow/scripts/eco_paths.tcl > $(basename $@).log 2>&1 || \
	  { tail -5 $(basename $@).log; exit 1; }

.PHONY: eco-paths
eco-paths: $(ECO_PATH_REPORTS)
	cat $^

# Read data bit 3's fan-in cone in the base's final netlist and in the
# patched synthesis, and the base's nets that decode the STATUS address
.PHONY: eco-cone
eco-cone: $(ECO_NETLIST)
	python3 scripts/eco_cone.py --base $(TOP_RESULTS)/6_final.v --patched $(ECO_NETLIST) \
	  --liberty '$(ORFS_LIBS)/asap7sc7p5t_*_TT_*.lib*' --register 'u_axi_slave.rdata_q[3]' \
	  --address-register u_axi_slave.read_address_q --address 0x008 | tee $(ECO_WORK)/cone.txt

# Picture of the fix for its run record, and the DRC windows of its nets that
# the sign-off draws checked: make eco-drc-windows ECO_DRC_DRAWS="folders"
ECO_JOINED := spare_c002_aoi22_0 spare_c002_inv_0 spare_c002_tiehi_0 'u_axi_slave.rdata_q[3]$$_DFFE_PP_' \
  'u_job_queue.space_q$$_DFF_P_' hold17043 hold23676
ECO_DRC_DRAWS ?= $(ECO_SIGNOFF)

.PHONY: eco-image eco-drc-windows
eco-image: $(ECO_WORK)/6_final.def
	python3 scripts/eco_map.py $< runs/eco_01_queue_status.png --lef $(SPARE_MAP_LEFS_krg_top) \
	  --nets $(ECO_WORK)/nets.txt --joined $(ECO_JOINED) --window 9 563 41 584 --um-per-px 0.025 \
	  --title "Release 1.2 fix, north-west corner of krg_top (x 9 to 41 um, y 563 to 584 um). Green: the cells it joins; red: the other spares of cluster c002; wires M2 blue, M3 magenta, M4 yellow, M5 cyan, M6 orange; vias white"

eco-drc-windows: $(ECO_WORK)/6_final.def
	$(PYTHON_EXE) scripts/drc_windows.py $< --nets $(ECO_WORK)/nets.txt --draws $(ECO_DRC_DRAWS)
