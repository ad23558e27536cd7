# Top level: synthesis with gatesyn, layout with laypnr on OpenROAD-flow-scripts

TOP_BUILD := build/top_flow
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_WORK := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/lfu_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/lfu_top/base
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_THREADS ?= 4
# Synthesis runs at a thread count of its own, so that its netlist and stamp
# don't follow the layout's thread count
TOP_SYNTH_THREADS := 8
TOP_LAYPNR ?= /usr/local/bin/laypnr
TOP_SYNTH_SCRIPT ?= tools/top_synth.tcl
# The top's two SRAMs, the purge counters' and the event log's
TOP_SRAMS ?= fakeram_256x64 fakeram7_64x28
TOP_RTL := $(addprefix rtl/,lfu_top.v fence_sequencer.v credit_merge.v purge_counters.v event_log.v \
	apb_regs.v core_regs.v ram_1p_256x64.v ram_1p_64x28.v sync_2ff.v reset_sync.v clock_gate.v)
TOP_SDC := constraints/lfu_top/func.sdc
TOP_SHIFT_SDC := constraints/lfu_top/shift.sdc
TOP_FLOW_SDC := constraints/lfu_top/flow.sdc
TOP_FLOW := flow/lfu_top
TOP_CONFIG := $(TOP_FLOW)/config.mk
TOP_CONFIG_FILES := $(TOP_CONFIG)
TOP_CONSTRAINTS := constraints/lfu_top
TOP_SIGNOFF_CONFIG := signoff/lfu_top.toml
TOP_PLACE_FILES = $(TOP_CONFIG_FILES) $(addprefix $(TOP_FLOW)/,outline.tcl straps.tcl macros.tcl floorplan.tcl free_rows.tcl pdn.tcl pins.tcl \
	scan_common.tcl scan_swap.tcl scan_stitch.tcl spares.tcl) flow/common/spare_cells.tcl flow/common/m7_straps.tcl flow/common/scan_enable_tree.tcl \
	tools/top_router.tcl $(TOP_PLACE_MORE)
TOP_CTS_FILES = $(TOP_CONFIG_FILES) $(TOP_FLOW)/cts_wires.tcl $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_levels.tcl
TOP_GRT_FILES = $(TOP_CONFIG_FILES) $(TOP_FLOW)/grt.tcl $(TOP_FLOW)/clock_levels.tcl $(TOP_FLOW_SDC)
# A top that names a hold repair script in TOP_HOLD_ECO runs it on its
# detailed route, as the last step of the route stage
TOP_HOLD_ECO ?=
TOP_ROUTE_FILES = $(TOP_CONFIG_FILES) $(TOP_HOLD_ECO)

# The partition's views, netlist, parasitics and GDS, made by its own rules.
# Give TOP_PORT_RULES empty to take them as they stand.
TOP_PORT_VIEWS ?= build/lfu_port/views
TOP_PORT_LEF := $(TOP_PORT_VIEWS)/lfu_port.lef
TOP_PORT_LIB := $(TOP_PORT_VIEWS)/lfu_port_slow.lib
TOP_PORT_FAST_LIB := $(TOP_PORT_VIEWS)/lfu_port_fast.lib
TOP_PORT_NETLIST := $(TOP_PORT_VIEWS)/lfu_port.v
TOP_PORT_GDS ?= build/lfu_port/orfs/results/asap7/lfu_port/base/6_final.gds
TOP_PORT_FILES := $(TOP_PORT_LIB) $(TOP_PORT_FAST_LIB) $(TOP_PORT_NETLIST) \
	$(TOP_PORT_VIEWS)/lfu_port_slow.spef $(TOP_PORT_VIEWS)/lfu_port_fast.spef
TOP_PORT_RULES ?= $(TOP_PORT_LEF) $(PORT_FINAL_DB)
ifneq ($(strip $(TOP_PORT_RULES)),)
$(TOP_PORT_FILES) $(TOP_PORT_GDS): $(TOP_PORT_RULES)
endif

# The partition's timing views whose checks hold its derates, which the
# tops' sign-off reads in place of the layout's views. A partition whose
# layout views are written by the hand-off script holds the derates there
# already, and its tops' sign-off reads those.
ifneq ($(strip $(TOP_PORT_RULES)),)
ifeq ($(filter %write_handoff_views.tcl,$(PORT_VIEW_SCRIPT)),)
TOP_PORT_SIGNOFF_VIEWS = $(PORT_SIGNOFF_VIEWS)/arcs.log
endif
endif

# Stage outputs
TOP_NETLIST := $(TOP_SYNTH)/lfu_top.v
TOP_PLACED_DB := $(TOP_BUILD)/place/placed.odb
TOP_CTS_DB := $(TOP_BUILD)/cts/cts.odb
TOP_GRT_DB := $(TOP_BUILD)/route/grt.odb
TOP_ROUTED_DB := $(TOP_BUILD)/route/routed.odb
TOP_FINAL_DB := $(TOP_BUILD)/final/lfu_top.odb
TOP_FINAL = $(TOP_BUILD)/final/lfu_top

# The flow's own makefile runs one job at a time: under make signoff's
# parallel jobs its floorplan rules race and stop.
TOP_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(TOP_WORK) \
	OPENROAD_EXE=$(TOP_LAYPNR) NUM_CORES=$(TOP_THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP_NETLIST) PORT_VIEWS=$(abspath $(TOP_PORT_VIEWS)) \
	ROUTER_SETTINGS=$(CURDIR)/tools/top_router.tcl \
	PORT_GDS=$(abspath $(TOP_PORT_GDS))

# Rewrite a stamp only when the content of its inputs changes, so that make
# redoes a stage for a new content and never for a new date alone.
# $(1) stamp, $(2) files, which are brought up to date first, $(3) settings
define top_stamp
$(1): top-force $(2)
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX) && { sha256sum $(2); echo '$(3)'; } > $$$$new && \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "stamp: $$@ changed"; fi
endef

.PHONY: top-force
top-force:

# Stages after placement take the saved database of the stage before into
# the flow's results folder, run, and save their own with its DEF.
# $(1) saved database in, $(2) its name in the results folder, without .odb
top_restore = mkdir -p $(TOP_RESULTS) && cp $(1) $(TOP_RESULTS)/$(2).odb && cp $(basename $(1)).sdc $(TOP_RESULTS)/$(2).sdc
# $(1) name in the results folder, $(2) saved database out
top_save = mkdir -p $(dir $(2)) && cp $(TOP_RESULTS)/$(1).odb $(2) && cp $(TOP_RESULTS)/$(1).sdc $(basename $(2)).sdc && \
	STAGE_ODB=$(2) STAGE_DEF=$(basename $(2)).def $(TOP_LAYPNR) -threads $(TOP_THREADS) -exit -no_init tools/top_def.tcl \
	> $(basename $(2)).def.log 2>&1

# Repair hold on the routed database in place, both corners on the
# extracted wires, and fail on any router violation that it leaves.
# $(1) folder of its log, parasitics and violation report
TOP_FILL_CELLS = $(foreach vt,L R,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
top_hold_eco = echo "layout: hold repair on the route, log in $(1)/hold_eco.log" && \
	HOLD_SLOW_LIBS="$(call top_flat_libs,SS) $(TOP_PORT_LIB)" HOLD_FAST_LIBS="$(call top_flat_libs,FF) $(TOP_PORT_FAST_LIB)" \
	HOLD_ODB=$(TOP_RESULTS)/5_route.odb HOLD_OUT_ODB=$(TOP_RESULTS)/5_route.odb HOLD_SDC=$(TOP_FLOW_SDC) \
	LFU_TOP_CONSTRAINTS=$(CURDIR)/$(TOP_CONSTRAINTS) SCAN_ENABLE_FREE=1 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	HOLD_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules HOLD_SPEF=$(1)/hold_eco.spef \
	HOLD_FILL_CELLS="$(TOP_FILL_CELLS)" HOLD_DRC_REPORT=$(1)/hold_eco_drc.rpt \
	$(TOP_LAYPNR) -threads $(TOP_THREADS) -exit -no_init $(TOP_HOLD_ECO) > $(1)/hold_eco.log 2>&1 \
	|| (tail -30 $(1)/hold_eco.log; exit 1); \
	grep -h "^hold:" $(1)/hold_eco.log; \
	test -f $(1)/hold_eco_drc.rpt && test ! -s $(1)/hold_eco_drc.rpt || (echo "route: hold repair left violations in $(1)/hold_eco_drc.rpt"; exit 1)

.PHONY: top-synth top-place top-cts top-grt top-route top-final top-flat top-sources top-signoff
.PHONY: top-defs top-image top-routed-image top-early top-timing top-check top-equiv top-classes

# A revision that keeps another top build's layout through the detailed
# route names that build's folder in TOP_LAYOUT_FROM: its netlist, placement,
# routed database and global route verdict are copied from there, and only
# its final stage, with the GDS merged with its own partition's, and the
# later checks run on its own partition views and folders
TOP_LAYOUT_FROM ?=
ifneq ($(TOP_LAYOUT_FROM),)
TOP_FROM_FILES := synth/lfu_top.v place/placed.odb place/placed.sdc place/placed.def \
	route/grt.log route/judge.log route/routed.odb route/routed.sdc
$(eval $(call top_stamp,$(TOP_STAMPS)/from.sha,$(addprefix $(TOP_LAYOUT_FROM)/,$(TOP_FROM_FILES)),))

$(TOP_ROUTED_DB): $(TOP_STAMPS)/from.sha
	rm -rf $(TOP_WORK)
	@echo "layout: netlist, placement and route of $(TOP_LAYOUT_FROM)"
	for file in $(TOP_FROM_FILES); do \
		mkdir -p $(TOP_BUILD)/$$(dirname $$file) && cp $(TOP_LAYOUT_FROM)/$$file $(TOP_BUILD)/$$file || exit 1; \
	done
	grep -v " edge (" $(TOP_BUILD)/route/judge.log

$(TOP_NETLIST) $(TOP_PLACED_DB): $(TOP_ROUTED_DB)

top-synth: $(TOP_NETLIST)
top-place: $(TOP_PLACED_DB)
top-route: $(TOP_ROUTED_DB)

else
# Synthesize the top's own logic, with lfu_port as its Liberty view
$(eval $(call top_stamp,$(TOP_STAMPS)/synth.sha,$(TOP_RTL) $(TOP_PORT_LIB) $(TOP_SDC) $(TOP_SYNTH_SCRIPT),$(TOP_SYNTH_THREADS)))

$(TOP_NETLIST): $(TOP_STAMPS)/synth.sha
	mkdir -p $(TOP_SYNTH)
	THREADS=$(TOP_SYNTH_THREADS) TOP_SDC=$(TOP_SDC) gatesyn $(TOP_SYNTH_SCRIPT) $(TOP_SYNTH) $(TOP_PORT_LIB) $(TOP_RTL) \
		> $(TOP_SYNTH)/synth.log 2>&1 || (tail -30 $(TOP_SYNTH)/synth.log; exit 1)
	grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(TOP_SYNTH)/synth.log

top-synth: $(TOP_NETLIST)

# Lay out the top through detailed placement, from an empty work folder
$(eval $(call top_stamp,$(TOP_STAMPS)/place.sha,$(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOW_SDC) $(TOP_PLACE_FILES) \
	$(TOP_PORT_LEF) $(TOP_PORT_LIB) $(TOP_PORT_FAST_LIB),$(M7_STRAP_PLAN)))

$(TOP_PLACED_DB): $(TOP_STAMPS)/place.sha
	rm -rf $(TOP_WORK)
	mkdir -p $(@D)
	@echo "layout: floorplan and placement, log in $(@D)/flow.log"
	$(TOP_ORFS) place > $(@D)/flow.log 2>&1 || (tail -40 $(@D)/flow.log; exit 1)
	grep -hE "^(pins|scan):" $(@D)/flow.log
	$(call top_save,3_place,$@)

top-place: $(TOP_PLACED_DB)

# Write a DEF of each placement stage
TOP_STAGES := 2_floorplan 3_3_place_gp 3_4_place_resized 3_place
top-defs: $(TOP_PLACED_DB)
	for stage in $(TOP_STAGES); do \
		STAGE_ODB=$(TOP_RESULTS)/$$stage.odb STAGE_DEF=$(TOP_RESULTS)/$$stage.def \
			$(TOP_LAYPNR) -threads $(TOP_THREADS) -exit -no_init tools/top_def.tcl > $(TOP_RESULTS)/$$stage.def.log 2>&1 || exit 1; \
	done
	ls -l $(TOP_RESULTS)/*.def

# Clock tree at the slow and fast corners, the constraints read again after
# it, and setup and hold repair
$(eval $(call top_stamp,$(TOP_STAMPS)/cts.sha,$(TOP_PLACED_DB) $(TOP_SDC) $(TOP_FLOW_SDC) $(TOP_CTS_FILES),))

$(TOP_CTS_DB): $(TOP_STAMPS)/cts.sha
	$(call top_restore,$(TOP_PLACED_DB),3_place)
	mkdir -p $(@D)
	@echo "layout: clock tree, log in $(@D)/flow.log"
	$(TOP_ORFS) do-cts > $(@D)/flow.log 2>&1 || (tail -40 $(@D)/flow.log; exit 1)
	grep -hE "^cts:|CTS-0901|CTS-0018|RSZ-0032|^worst slack" $(@D)/flow.log
	$(call top_save,4_cts,$@)

top-cts: $(TOP_CTS_DB)

# Global route, judged before the detailed route: the router's overflow on
# its last route, each edge listed in judge.log, none short of a physical
# track, and setup within a few ps of met (tools/top_judge_grt.sh)
TOP_GRT_WNS_FLOOR := -10
$(eval $(call top_stamp,$(TOP_STAMPS)/grt.sha,$(TOP_CTS_DB) $(TOP_GRT_FILES) $(TOP_SDC),))

$(TOP_GRT_DB): $(TOP_STAMPS)/grt.sha
	$(call top_restore,$(TOP_CTS_DB),4_cts)
	mkdir -p $(@D)
	@echo "layout: global route, log in $(@D)/grt.log"
	$(TOP_ORFS) do-5_1_grt > $(@D)/grt.log 2>&1 || (tail -40 $(@D)/grt.log; exit 1)
	tools/top_judge_grt.sh $(@D)/grt.log $(TOP_REPORTS)/5_global_route.rpt $(TOP_GRT_WNS_FLOOR) \
		$(TOP_REPORTS)/congestion_post_recover_power.rpt > $(@D)/judge.log || (cat $(@D)/judge.log; exit 1)
	grep -v " edge (" $(@D)/judge.log
	$(call top_save,5_1_grt,$@)

top-grt: $(TOP_GRT_DB)

# Detailed route and filler cells; any router violation fails
TOP_DRC_REPORT := $(TOP_REPORTS)/5_route_drc.rpt
$(eval $(call top_stamp,$(TOP_STAMPS)/route.sha,$(TOP_GRT_DB) $(TOP_ROUTE_FILES),))

$(TOP_ROUTED_DB): $(TOP_STAMPS)/route.sha
	$(call top_restore,$(TOP_GRT_DB),5_1_grt)
	mkdir -p $(@D)
	@echo "layout: detailed route, log in $(@D)/route.log"
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(@D)/route.log 2>&1 || (tail -40 $(@D)/route.log; exit 1)
	grep -h "DRT-0199" $(@D)/route.log | tail -1
	test -f $(TOP_DRC_REPORT) && test ! -s $(TOP_DRC_REPORT) || (echo "route: violations left in $(TOP_DRC_REPORT)"; exit 1)
	$(if $(TOP_HOLD_ECO),$(call top_hold_eco,$(@D)))
	$(call top_save,5_route,$@)

top-route: $(TOP_ROUTED_DB)

endif

# Final database, DEF, netlist, parasitics and the GDS merged with the
# partition's
$(eval $(call top_stamp,$(TOP_STAMPS)/final.sha,$(TOP_ROUTED_DB) $(TOP_ROUTE_FILES) $(TOP_PORT_GDS),))

$(TOP_FINAL_DB): $(TOP_STAMPS)/final.sha
	$(call top_restore,$(TOP_ROUTED_DB),5_route)
	rm -f $(TOP_RESULTS)/6_*
	mkdir -p $(@D)
	@echo "layout: final report and GDS, log in $(@D)/final.log"
	$(TOP_ORFS) do-finish do-gds > $(@D)/final.log 2>&1 || (tail -40 $(@D)/final.log; exit 1)
	for kind in def v spef gds sdc; do cp $(TOP_RESULTS)/6_final.$$kind $(TOP_FINAL).$$kind || exit 1; done
	cp $(TOP_RESULTS)/6_final.odb $@
	ls -l $(TOP_FINAL).*

top-final: $(TOP_FINAL_DB)

# Flat timing across both levels, one mode and corner a session: setup,
# hold and the partitions' register clock mean against the top's
TOP_FLAT := $(TOP_BUILD)/flat
TOP_FLAT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
top_flat_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(TOP_FLAT_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(addprefix $(TOP_FLAT_LIB_DIR)/,fakeregfile_128x64.lib $(addsuffix .lib,$(TOP_SRAMS)))
TOP_FLAT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeregfile_128x64.lef $(addsuffix .lef,$(TOP_SRAMS)))
TOP_FLAT_RUNS := func.slow func.fast shift.slow shift.fast
$(eval $(call top_stamp,$(TOP_STAMPS)/flat.sha,$(TOP_FINAL_DB) $(TOP_PORT_FILES) $(TOP_SDC) $(TOP_SHIFT_SDC) \
	scripts/flat_timing.tcl,))

$(TOP_FLAT)/flat.log: $(TOP_STAMPS)/flat.sha
	mkdir -p $(TOP_FLAT)
	rm -f $@ $(TOP_FLAT)/*.rpt
	for run in $(TOP_FLAT_RUNS); do \
		mode=$${run%.*}; corner=$${run#*.}; \
		libs="$(call top_flat_libs,SS)"; [ $$corner = slow ] || libs="$(call top_flat_libs,FF)"; \
		FLAT_LIBS="$$libs" FLAT_LEFS="$(TOP_FLAT_LEFS)" \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(TOP_CONSTRAINTS)/$$mode.sdc \
		FLAT_TOP_NETLIST=$(TOP_FINAL).v FLAT_TOP_SPEF=$(TOP_FINAL).spef \
		FLAT_PORT_NETLIST=$(TOP_PORT_NETLIST) FLAT_PORT_SPEF=$(TOP_PORT_VIEWS)/lfu_port_$$corner.spef \
		FLAT_REPORT=$(TOP_FLAT)/$$run.rpt \
			$(TOP_LAYPNR) -threads 1 -exit -no_init scripts/flat_timing.tcl > $(TOP_FLAT)/$$run.log 2>&1 & \
	done; wait
	status=0; for run in $(TOP_FLAT_RUNS); do \
		grep -h "^flat:" $(TOP_FLAT)/$$run.log || echo "flat: $$run printed no result"; \
		tail -1 $(TOP_FLAT)/$$run.log | grep -q "^flat: PASS" || status=1; \
	done; [ $$status -eq 0 ] || (echo "flat: FAIL"; exit 1)
	grep -h "^flat:" $(foreach run,$(TOP_FLAT_RUNS),$(TOP_FLAT)/$(run).log) > $@

top-flat: $(TOP_FLAT)/flat.log
	cat $<

# Added cells by kind and the load, slew and repair buffers by class of
# route against the repeaters that the routes need, on the final top
TOP_CLASSES := $(TOP_BUILD)/final/buffer_classes.txt
$(eval $(call top_stamp,$(TOP_STAMPS)/classes.sha,$(TOP_FINAL_DB) $(TOP_PORT_LIB) flow/lfu_top/buffer_classes.tcl,))

$(TOP_CLASSES): $(TOP_STAMPS)/classes.sha
	CLASS_DB=$(TOP_FINAL_DB) CLASS_OUT=$@ CLASS_TREES=1 \
	CLASS_LIBS="$(filter-out %SLVT_SS_nldm_211120.lib.gz %SLVT_SS_nldm_220122.lib.gz %SLVT_SS_nldm_220123.lib %fakeregfile_128x64.lib,$(call top_flat_libs,SS)) $(TOP_PORT_LIB)" \
		$(TOP_LAYPNR) -threads 1 -exit -no_init flow/lfu_top/buffer_classes.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)
	grep -E "^(kind|class)" $@

top-classes: $(TOP_CLASSES)

# Spare cells on a final top, by default the one of this build: register
# endpoint slack with each unit's reach, the free M4 and M6 tracks at each
# cluster and the cell area of the rows
TOP_SPARES_FINAL ?= $(TOP_FINAL)
TOP_SPARES := $(TOP_BUILD)/spares
TOP_SPARE_REACH ?= 35.0
.PHONY: top-spares
top-spares:
	mkdir -p $(TOP_SPARES)
	SLACK_ODB=$(TOP_SPARES_FINAL).odb SLACK_SPEF=$(TOP_SPARES_FINAL).spef SLACK_SDC=$(TOP_SDC) \
		SLACK_LIBS="$(TOP_PORT_LIB) $(addprefix $(ASAP7_LIB)/,$(addsuffix .lib,$(TOP_SRAMS)))" \
		$(TOP_LAYPNR) -threads $(TOP_THREADS) -exit -no_init flow/common/endpoint_slack.tcl \
		> $(TOP_SPARES)/endpoint_slack.log 2>&1 || (tail -5 $(TOP_SPARES)/endpoint_slack.log; exit 1)
	grep "^slack:" $(TOP_SPARES)/endpoint_slack.log
	TRACKS_ODB=$(TOP_SPARES_FINAL).odb TRACKS_REACH=$(TOP_SPARE_REACH) $(TOP_LAYPNR) -threads $(TOP_THREADS) -exit -no_init $(TOP_FLOW)/spare_tracks.tcl \
		> $(TOP_SPARES)/spare_tracks.log 2>&1 || (tail -5 $(TOP_SPARES)/spare_tracks.log; exit 1)
	grep "^spares:" $(TOP_SPARES)/spare_tracks.log
	ROW_USE_ODB=$(TOP_SPARES_FINAL).odb $(TOP_LAYPNR) -threads $(TOP_THREADS) -exit -no_init $(TOP_FLOW)/row_use.tcl \
		> $(TOP_SPARES)/row_use.log 2>&1 || (tail -5 $(TOP_SPARES)/row_use.log; exit 1)
	grep "^row use:" $(TOP_SPARES)/row_use.log

# Five worst setup paths at the slow corner and hold paths at the fast
# corner of the final top, with the partitions as their timing views, timed
# by OpenSTA on the parasitics of the top's last whole sign-off run. Nothing
# is built first, so run it after that run; a missing file fails it.
TOP_PATHS ?= $(TOP_BUILD)/paths
TOP_PATHS_PARASITICS ?= $(TOP_SIGNOFF_OUT)/parasitics

# $(1) check, $(2) corner, $(3) Liberty and parasitics suffix, $(4) partition view
define top_paths
	@PATHS_CHECK=$(1) PATHS_CORNER=$(2) PATHS_TOP=lfu_top PATHS_NETLIST=$(TOP_FINAL).v \
	  PATHS_LIBS="$(call top_flat_libs,$(3)) $(4)" PATHS_SDC=$(TOP_SDC) PATHS_SPEF=$(TOP_PATHS_PARASITICS)/$(3).spef \
	  PATHS_REPORT=$(TOP_PATHS)/$(1).rpt $(STA) -no_splash -exit scripts/worst_paths.tcl > $(TOP_PATHS)/$(1).log 2>&1; \
	  status=$$?; grep -h "^paths:" $(TOP_PATHS)/$(1).log; exit $$status
endef

.PHONY: top-worst-paths
top-worst-paths:
	@mkdir -p $(TOP_PATHS)
	$(call top_paths,setup,slow,SS,$(TOP_PORT_LIB))
	$(call top_paths,hold,fast,FF,$(TOP_PORT_FAST_LIB))

# Write the IR sources of the final top, where its M7 straps cross the
# chip's M8 straps
TOP_SOURCES := signoff/lfu_top_sources.toml
$(eval $(call top_stamp,$(TOP_STAMPS)/sources.sha,$(TOP_FINAL_DB) $(TOP_FLOW)/ir_sources.tcl $(TOP_FLOW)/straps.tcl,))

$(TOP_BUILD)/final/sources.log: $(TOP_STAMPS)/sources.sha
	SOURCES_ODB=$(TOP_FINAL_DB) SOURCES_TOML=$(TOP_SOURCES) $(TOP_LAYPNR) -threads $(TOP_THREADS) -exit -no_init \
		$(TOP_FLOW)/ir_sources.tcl > $@.new 2>&1 || (tail -5 $@.new; exit 1)
	grep -h "^sources:" $@.new
	mv $@.new $@

top-sources: $(TOP_BUILD)/final/sources.log

# Whole sign-off of the routed top, after the partition's own run
TOP_SIGNOFF_OUT := $(TOP_BUILD)/signoff
TOP_SIGNOFF_THREADS ?= 6
TOP_PORT_REPORT := build/port_flow/signoff/report.json
ifneq ($(strip $(TOP_PORT_RULES)),)
$(TOP_PORT_REPORT): $(PORT_FINAL_DB)
	$(MAKE) --no-print-directory port-signoff
endif
top-signoff: $(TOP_FINAL_DB) $(TOP_NETLIST) $(TOP_BUILD)/final/sources.log $(TOP_FLAT)/flat.log $(TOP_PORT_REPORT) \
	$(TOP_PORT_SIGNOFF_VIEWS)
	$(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) -j $(TOP_SIGNOFF_THREADS) --out $(TOP_SIGNOFF_OUT) $(SIGNOFF_ARGS)

# Draw the placed and the routed top, fine enough to show cells, then shrink
TOP_IMAGE_NAME := lfu_top
TOP_IMAGE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix .lef,$(TOP_SRAMS))) \
	$(TOP_PORT_LEF)
top-image: $(TOP_PLACED_DB)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TOP_IMAGE_LEFS)" IMAGE_DEF=$(basename $(TOP_PLACED_DB)).def \
		IMAGE_PNG=$(TOP_BUILD)/placed_full.png IMAGE_WIDTH=2400 openroad -threads $(TOP_THREADS) -exit -no_init flow/common/placed_image.tcl
	convert $(TOP_BUILD)/placed_full.png -resize 800x doc/images/$(TOP_IMAGE_NAME)_placed.png

top-routed-image: $(TOP_FINAL_DB)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TOP_IMAGE_LEFS)" IMAGE_DEF=$(TOP_FINAL).def \
		IMAGE_PNG=$(TOP_BUILD)/routed_full.png IMAGE_WIDTH=2400 openroad -threads $(TOP_THREADS) -exit -no_init flow/common/placed_image.tcl
	convert $(TOP_BUILD)/routed_full.png -resize 800x doc/images/$(TOP_IMAGE_NAME)_routed.png

# Check the top's constraints and taps on its placement, or on its netlist
TOP_EARLY_INPUT ?= $(basename $(TOP_PLACED_DB)).def
top-early:
	signoff run $(TOP_SIGNOFF_CONFIG) -j $(TOP_THREADS) --early $(TOP_EARLY_INPUT) --out $(TOP_BUILD)/early

# Time the placed top at the slow corner in both modes
top-timing: $(TOP_PLACED_DB)
	for mode in func shift; do \
		TIMING_ODB=$(TOP_PLACED_DB) TIMING_SDC=$(TOP_CONSTRAINTS)/$$mode.sdc \
			PORT_SLOW_LIB=$(TOP_PORT_LIB) $(TOP_LAYPNR) -threads $(TOP_THREADS) -exit -no_init flow/lfu_top/timing.tcl \
			> $(TOP_BUILD)/timing_$$mode.rpt 2>&1 || (tail -20 $(TOP_BUILD)/timing_$$mode.rpt; exit 1); \
		echo "$$mode:"; grep -E "^worst slack|^tns" $(TOP_BUILD)/timing_$$mode.rpt; \
	done

# Check the placed top in both modes with the shared layout check
TOP_CHECK_LIBS = $(foreach vt,LVT RVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(TOP_PORT_LIB) $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,$(addsuffix .lib,$(TOP_SRAMS)))
top-check: $(TOP_PLACED_DB)
	for mode in func shift; do \
		CHECK_LEFS="$(TOP_IMAGE_LEFS)" CHECK_LIBS="$(TOP_CHECK_LIBS)" CHECK_DEF=$(basename $(TOP_PLACED_DB)).def \
			CHECK_SDC=$(TOP_CONSTRAINTS)/$$mode.sdc $(TOP_LAYPNR) -threads $(TOP_THREADS) -exit flow/common/check_placed.tcl \
			> $(TOP_BUILD)/check_$$mode.log 2>&1; status=$$?; grep "^check:" $(TOP_BUILD)/check_$$mode.log; \
		[ $$status -eq 0 ] || exit 1; \
	done

# Prove the placed top equal to its RTL, scan enable held low and the scan
# outputs left out, in the build folder's real path
TOP_EQUIV := $(TOP_BUILD)/eqcheck
top-equiv: $(TOP_PLACED_DB)
	rm -rf $(TOP_EQUIV)
	mkdir -p $(TOP_EQUIV)/in
	gatesyn ref --top lfu_top --threads $(TOP_THREADS) $(foreach lib,$(TOP_CHECK_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(TOP_EQUIV)/in/ref.v $(TOP_RTL) > $(TOP_EQUIV)/ref.log 2>&1 || (tail -5 $(TOP_EQUIV)/ref.log; exit 1)
	echo "read_db $(abspath $(TOP_PLACED_DB)); write_verilog -remove_cells {TAPCELL*} $(abspath $(TOP_EQUIV))/placed.v" \
		> $(TOP_EQUIV)/netlist.tcl
	$(TOP_LAYPNR) -threads $(TOP_THREADS) -exit $(TOP_EQUIV)/netlist.tcl > $(TOP_EQUIV)/netlist.log 2>&1
	sed -e 's/^\(\s*\)output \[18:0\] scan_out;/\1wire [18:0] scan_out;/' -e '/^module lfu_top/,/);/s/\bscan_out,\s*//' \
		$(TOP_EQUIV)/placed.v > $(TOP_EQUIV)/in/net.v
	cp -r $(TOP_SYNTH)/stages $(TOP_EQUIV)/in/stages
	cp $(TOP_PORT_LIB) $(TOP_EQUIV)/in/lfu_port.lib
	cp tools/top_eqcheck.yaml $(TOP_EQUIV)/job.yaml
	cd $$(realpath $(TOP_EQUIV)) && eqcheck --config job.yaml > run.log 2>&1 || (tail -20 run.log; exit 1)
	grep -h "Verdict" $(TOP_EQUIV)/run.log
