# Tools and rules of the partition flow

# Tools
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
STA ?= sta
SIGNOFF ?= signoff
# Extra options of every whole sign-off run, such as --record
SIGNOFF_ARGS ?=
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7_DIR)/lib/NLDM

# Partition settings
PORT_BUILD := build/lfu_port
PORT_THREADS := 8
PORT_NUM_TC := 2
PORT_VT := LVT RVT SLVT
PORT_RTL = rtl/lfu_port.v $(sort $(wildcard rtl/port_*.v)) rtl/ram_2p_128x64.v rtl/clock_gate.v
PORT_SDC := constraints/lfu_port/func.sdc
PORT_SHIFT_SDC := constraints/lfu_port/shift.sdc
PORT_FLOW := flow/lfu_port
PORT_CONFIG := $(PORT_FLOW)/config.mk
PORT_CONFIG_FILES := $(PORT_CONFIG)
PORT_SIGNOFF_CONFIG := signoff/lfu_port.toml
PORT_PLACE_FILES = $(PORT_CONFIG_FILES) $(addprefix $(PORT_FLOW)/,pins.tcl macros.tcl pdn.tcl floorplan.tcl grid.tcl \
  global_place.tcl detail_place.tcl) $(sort $(wildcard flow/common/scan_*.tcl)) $(PORT_PLACE_MORE)
PORT_CTS_FILES = $(PORT_CONFIG_FILES) $(PORT_FLOW)/cts_wires.tcl $(PORT_FLOW)/cts.tcl
PORT_ROUTE_FILES = $(PORT_CONFIG_FILES)
PORT_REGFILE_LIB := $(ASAP7_LIB)/fakeregfile_128x64.lib
PORT_REGFILE_LEF := $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Liberty of one corner (SS, TT or FF) in the chosen flavours, register files last
port_libs = $(foreach vt,$(PORT_VT),\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(PORT_REGFILE_LIB)
PORT_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(patsubst %VT,%,$(PORT_VT)),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PORT_REGFILE_LEF)

# Stage outputs
PORT_NETLIST := $(PORT_BUILD)/synth/lfu_port.v
PORT_ORFS_WORK := $(abspath $(PORT_BUILD)/orfs)
PORT_RESULTS := $(PORT_ORFS_WORK)/results/asap7/lfu_port/base
PORT_PLACED := $(PORT_BUILD)/place/placed.def
PORT_PLACED_DB := $(PORT_BUILD)/place/placed.odb
PORT_CTS_DB := $(PORT_BUILD)/cts/cts.odb
PORT_GRT_DB := $(PORT_BUILD)/route/grt.odb
PORT_ROUTED_DB := $(PORT_BUILD)/route/routed.odb
PORT_FINAL_DB := $(PORT_BUILD)/final/final.odb
PORT_FINAL_DEF := $(PORT_RESULTS)/6_final.def
PORT_GDS := $(PORT_RESULTS)/6_final.gds
PORT_VIEWS := $(PORT_BUILD)/views
PORT_STAMPS := $(PORT_BUILD)/stamps

# Rewrite a stamp only when the content of its inputs changes, so that make
# redoes a stage for a new content and never for a new date alone.
# $(1) stamp, $(2) files, which are brought up to date first, $(3) settings
define port_stamp
$(1): port-force $(2)
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX) && { sha256sum $(2); echo '$(3)'; } > $$$$new && \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "stamp: $$@ changed"; fi
endef

.PHONY: port-force
port-force:

# Synthesis
PORT_SYNTH_ENV = PORT_THREADS=$(PORT_THREADS) PORT_NUM_TC=$(PORT_NUM_TC) PORT_SDC=$(PORT_SDC) \
  PORT_SYNTH_LIBS="$(call port_libs,SS)" PORT_SYNTH_LEFS="$(PORT_LEFS)" \
  PORT_DONT_USE="$(PORT_DONT_USE)" PORT_RTL="$(PORT_RTL)"
$(eval $(call port_stamp,$(PORT_STAMPS)/synth.sha,$(PORT_RTL) $(PORT_SDC) tools/port_synth.tcl,$(PORT_SYNTH_ENV)))

$(PORT_NETLIST): $(PORT_STAMPS)/synth.sha
	@mkdir -p $(@D)
	@echo "synthesis: $(PORT_NUM_TC) classes, $(PORT_VT)"
	@$(PORT_SYNTH_ENV) $(GATESYN) tools/port_synth.tcl $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "^synthesis:" $(@D)/synth.log

.PHONY: port-synth
port-synth: $(PORT_NETLIST)

# Floorplan and placement on OpenROAD-flow-scripts
PORT_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PORT_CONFIG)) WORK_HOME=$(PORT_ORFS_WORK) \
  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PORT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(PORT_NETLIST))
$(eval $(call port_stamp,$(PORT_STAMPS)/place.sha,$(PORT_NETLIST) $(PORT_SDC) $(PORT_PLACE_FILES),$(PORT_VT)))

$(PORT_PLACED): $(PORT_STAMPS)/place.sha
	rm -rf $(PORT_ORFS_WORK)
	@mkdir -p $(PORT_RESULTS) $(@D)
	cp $(PORT_NETLIST) $(PORT_RESULTS)/1_2_yosys.v
	cp $(PORT_SDC) $(PORT_RESULTS)/1_2_yosys.sdc
	@echo "layout: floorplan and placement, log in $(@D)/flow.log"
	@$(PORT_ORFS) do-1_synth do-floorplan do-place > $(@D)/flow.log 2>&1 || { tail -40 $(@D)/flow.log; exit 1; }
	cp $(PORT_RESULTS)/3_place.odb $(PORT_PLACED_DB)
	cp $(PORT_RESULTS)/3_place.sdc $(PORT_BUILD)/place/placed.sdc
	cp $(PORT_RESULTS)/3_5_place_dp.def $@
	@grep -h "^tns max\|^wns max\|period_min" $(PORT_ORFS_WORK)/reports/asap7/lfu_port/base/3_detailed_place.rpt

$(PORT_PLACED_DB): $(PORT_PLACED)

.PHONY: port-place
port-place: $(PORT_PLACED)

# Stages after placement. Each takes the saved database of the stage before
# into the flow's results folder, runs, and saves its own, so that a stage
# is redone only when its inputs change.
# $(1) saved database in, $(2) its name in the results folder, without .odb
port_restore = mkdir -p $(PORT_RESULTS) && cp $(1) $(PORT_RESULTS)/$(2).odb && cp $(basename $(1)).sdc $(PORT_RESULTS)/$(2).sdc
# $(1) name in the results folder, $(2) saved database out
port_save = mkdir -p $(dir $(2)) && cp $(PORT_RESULTS)/$(1).odb $(2) && cp $(PORT_RESULTS)/$(1).sdc $(basename $(2)).sdc

# Clock tree, with the constraints read again and timing repaired after it
$(eval $(call port_stamp,$(PORT_STAMPS)/cts.sha,$(PORT_PLACED_DB) $(PORT_SDC) $(PORT_CTS_FILES),))

$(PORT_CTS_DB): $(PORT_STAMPS)/cts.sha
	@$(call port_restore,$(PORT_PLACED_DB),3_place)
	@mkdir -p $(@D)
	@echo "layout: clock tree, log in $(@D)/flow.log"
	@$(PORT_ORFS) do-cts > $(@D)/flow.log 2>&1 || { tail -40 $(@D)/flow.log; exit 1; }
	@$(call port_save,4_cts,$@)
	@grep -h "^cts:\|CTS-0901\|RSZ-0032\|^worst slack" $(@D)/flow.log

.PHONY: port-cts
port-cts: $(PORT_CTS_DB)

# Global route, judged before the detailed route: it must leave no
# overflow, and setup may miss by a few ps at most, which the detailed
# route usually gains back.
PORT_GRT_WNS_FLOOR := -10
$(eval $(call port_stamp,$(PORT_STAMPS)/grt.sha,$(PORT_CTS_DB) $(PORT_ROUTE_FILES),))

$(PORT_GRT_DB): $(PORT_STAMPS)/grt.sha
	@$(call port_restore,$(PORT_CTS_DB),4_cts)
	@mkdir -p $(@D)
	@echo "layout: global route, log in $(@D)/grt.log"
	@$(PORT_ORFS) do-5_1_grt > $(@D)/grt.log 2>&1 || { tail -40 $(@D)/grt.log; exit 1; }
	@tools/port_judge_grt.sh $(@D)/grt.log $(PORT_ORFS_WORK)/reports/asap7/lfu_port/base/5_global_route.rpt $(PORT_GRT_WNS_FLOOR)
	@$(call port_save,5_1_grt,$@)

.PHONY: port-grt
port-grt: $(PORT_GRT_DB)

# Detailed route and filler cells; a route with any violation fails
PORT_DRC_REPORT := $(PORT_ORFS_WORK)/reports/asap7/lfu_port/base/5_route_drc.rpt
$(eval $(call port_stamp,$(PORT_STAMPS)/route.sha,$(PORT_GRT_DB) $(PORT_ROUTE_FILES),))

$(PORT_ROUTED_DB): $(PORT_STAMPS)/route.sha
	@$(call port_restore,$(PORT_GRT_DB),5_1_grt)
	@mkdir -p $(@D)
	@echo "layout: detailed route, log in $(@D)/route.log"
	@$(PORT_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(@D)/route.log 2>&1 || { tail -40 $(@D)/route.log; exit 1; }
	@grep -h "DRT-0199" $(@D)/route.log | tail -1
	@test -f $(PORT_DRC_REPORT) && test ! -s $(PORT_DRC_REPORT) || { echo "route: violations left in $(PORT_DRC_REPORT)"; exit 1; }
	@$(call port_save,5_route,$@)

.PHONY: port-route
port-route: $(PORT_ROUTED_DB)

# Final report, DEF, netlist and the merged GDS
$(eval $(call port_stamp,$(PORT_STAMPS)/final.sha,$(PORT_ROUTED_DB) $(PORT_ROUTE_FILES),))

$(PORT_FINAL_DB): $(PORT_STAMPS)/final.sha
	@$(call port_restore,$(PORT_ROUTED_DB),5_route)
	@mkdir -p $(@D)
	@echo "layout: final report and GDS, log in $(@D)/final.log"
	@$(PORT_ORFS) do-finish do-gds > $(@D)/final.log 2>&1 || { tail -40 $(@D)/final.log; exit 1; }
	@cp $(PORT_RESULTS)/6_final.odb $@
	@cp $(PORT_RESULTS)/6_final.sdc $(basename $@).sdc
	@ls -l $(PORT_FINAL_DEF) $(PORT_GDS)

$(PORT_FINAL_DEF) $(PORT_GDS): $(PORT_FINAL_DB)

.PHONY: port-gds port-final
port-gds port-final: $(PORT_FINAL_DB)

# Spare cells on the final partition: register endpoint slack with each
# unit's reach and each endpoint's nearest cluster, and the functions of the
# logic cells that the spares' mix follows
PORT_SPARES := $(PORT_BUILD)/spares
.PHONY: port-spares
port-spares:
	@mkdir -p $(PORT_SPARES)
	@SLACK_ODB=$(PORT_FINAL_DB) SLACK_SPEF=$(PORT_RESULTS)/6_final.spef SLACK_SDC=$(PORT_SDC) SLACK_LIBS=$(PORT_REGFILE_LIB) \
	  $(LAYPNR) -threads $(PORT_THREADS) -exit -no_init flow/common/endpoint_slack.tcl \
	  > $(PORT_SPARES)/endpoint_slack.log 2>&1 || { tail -5 $(PORT_SPARES)/endpoint_slack.log; exit 1; }
	@grep "^slack:" $(PORT_SPARES)/endpoint_slack.log
	@MIX_ODB=$(PORT_FINAL_DB) $(LAYPNR) -threads 1 -exit -no_init flow/common/logic_mix.tcl \
	  > $(PORT_SPARES)/logic_mix.log 2>&1 || { tail -5 $(PORT_SPARES)/logic_mix.log; exit 1; }
	@grep "^mix:" $(PORT_SPARES)/logic_mix.log

# Placed layout check in both modes
PORT_CHECK_ENV = CHECK_LEFS="$(PORT_LEFS)" CHECK_LIBS="$(call port_libs,SS)" \
  CHECK_DEF=$(PORT_PLACED) FLOW_HOME=$(FLOW_HOME)
$(eval $(call port_stamp,$(PORT_STAMPS)/check.sha,$(PORT_PLACED) $(PORT_SDC) $(PORT_SHIFT_SDC) flow/common/check_placed.tcl,))

$(PORT_BUILD)/place/check.log: $(PORT_STAMPS)/check.sha
	@$(PORT_CHECK_ENV) CHECK_SDC=$(PORT_SDC) $(LAYPNR) -exit flow/common/check_placed.tcl > $@.func 2>&1 || { grep "^check:" $@.func; exit 1; }
	@$(PORT_CHECK_ENV) CHECK_SDC=$(PORT_SHIFT_SDC) $(LAYPNR) -exit flow/common/check_placed.tcl > $@.shift 2>&1 || { grep "^check:" $@.shift; exit 1; }
	@grep -h "^check:" $@.func $@.shift > $@

.PHONY: port-check
port-check: $(PORT_BUILD)/place/check.log
	@cat $<

# Picture of the placed partition
PORT_IMAGE := doc/images/lfu_port_placed.png
$(eval $(call port_stamp,$(PORT_STAMPS)/image.sha,$(PORT_PLACED) flow/common/placed_image.tcl,))

$(PORT_IMAGE): $(PORT_STAMPS)/image.sha
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(PORT_LEFS)" IMAGE_DEF=$(PORT_PLACED) IMAGE_PNG=$@ IMAGE_WIDTH=600 \
	  $(OPENROAD) -exit flow/common/placed_image.tcl > $(PORT_BUILD)/place/image.log 2>&1 || { tail -5 $(PORT_BUILD)/place/image.log; exit 1; }

.PHONY: port-image
port-image: $(PORT_IMAGE)

# Picture of the routed partition
PORT_ROUTED_IMAGE := doc/images/lfu_port_routed.png
$(eval $(call port_stamp,$(PORT_STAMPS)/routed_image.sha,$(PORT_FINAL_DB) flow/common/placed_image.tcl,))

$(PORT_ROUTED_IMAGE): $(PORT_STAMPS)/routed_image.sha
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(PORT_LEFS)" IMAGE_DEF=$(PORT_FINAL_DEF) IMAGE_PNG=$@ IMAGE_WIDTH=600 \
	  $(OPENROAD) -exit flow/common/placed_image.tcl > $(PORT_BUILD)/final/image.log 2>&1 || { tail -5 $(PORT_BUILD)/final/image.log; exit 1; }

.PHONY: port-routed-image
port-routed-image: $(PORT_ROUTED_IMAGE)

# Abstract, timing views, netlist and parasitics of the routed partition for
# the top, one corner a session, from constraints without the port drivers
# and derates, which the top sets itself. The driving cell would count into
# every arc of the model. Scan enable is left free, so that the views time
# the chains for the top's shift mode too.
PORT_RCX := $(ASAP7_DIR)/rcx_patterns.rules
# A level whose top reads checks with the partition's derates names the
# hand-off script here, and keeps the derates in the views' constraints.
PORT_VIEW_SCRIPT ?= flow/common/write_views.tcl
PORT_VIEW_DROP ?= ^set_driving_cell\|^set_timing_derate
PORT_VIEW_ENV = SCAN_ENABLE_FREE=1 VIEW_DB=$(PORT_FINAL_DB) VIEW_SDC=$(PORT_VIEWS)/views.sdc VIEW_RCX=$(PORT_RCX) FLOW_HOME=$(FLOW_HOME)
$(eval $(call port_stamp,$(PORT_STAMPS)/views.sha,$(PORT_FINAL_DB) $(PORT_SDC) $(sort flow/common/write_views.tcl $(PORT_VIEW_SCRIPT)),$(filter-out ^set_driving_cell\|^set_timing_derate,$(PORT_VIEW_DROP))))

# $(1) corner, $(2) its Liberty suffix
define port_view
	@$(PORT_VIEW_ENV) VIEW_LIBS="$(call port_libs,$(2))" VIEW_LIB=$(PORT_VIEWS)/lfu_port_$(1).lib \
	  VIEW_SPEF=$(PORT_VIEWS)/lfu_port_$(1).spef $(3) \
	  $(LAYPNR) -exit $(PORT_VIEW_SCRIPT) > $(PORT_VIEWS)/$(1).log 2>&1 || { tail -5 $(PORT_VIEWS)/$(1).log; exit 1; }
	@grep -h "^views:" $(PORT_VIEWS)/$(1).log
endef

$(PORT_VIEWS)/lfu_port.lef: $(PORT_STAMPS)/views.sha
	@mkdir -p $(@D)
	@grep -v "$(PORT_VIEW_DROP)" $(PORT_SDC) > $(PORT_VIEWS)/views.sdc
	$(call port_view,slow,SS,VIEW_LEF=$@.new VIEW_NETLIST=$(PORT_VIEWS)/lfu_port.v)
	$(call port_view,typical,TT,)
	$(call port_view,fast,FF,)
	@mv $@.new $@

.PHONY: port-views
port-views: $(PORT_VIEWS)/lfu_port.lef

# Timing views of the routed partition for the tops' sign-off, written like
# the views above but with the partition's derates kept, so that their setup
# and hold checks hold the derated clock and data paths inside the
# partition. Their delay and clock tree arcs hold no derate, which the top's
# own derates then scale, as the layout views' arcs.
PORT_SIGNOFF_VIEWS ?= $(PORT_BUILD)/signoff_views
$(eval $(call port_stamp,$(PORT_SIGNOFF_VIEWS)/views.sha,$(PORT_FINAL_DB) $(PORT_SDC) \
  flow/common/write_handoff_views.tcl flow/common/write_views.tcl,))

# $(1) corner, $(2) its Liberty suffix
define port_signoff_view
	@$(PORT_VIEW_ENV) VIEW_SDC=$(PORT_SIGNOFF_VIEWS)/views.sdc VIEW_LIBS="$(call port_libs,$(2))" \
	  VIEW_LIB=$(PORT_SIGNOFF_VIEWS)/lfu_port_$(1).lib VIEW_SPEF=$(PORT_SIGNOFF_VIEWS)/lfu_port_$(1).spef \
	  $(LAYPNR) -threads $(PORT_THREADS) -exit flow/common/write_handoff_views.tcl \
	  > $(PORT_SIGNOFF_VIEWS)/$(1).log 2>&1 || { tail -5 $(PORT_SIGNOFF_VIEWS)/$(1).log; exit 1; }
	@grep -h "^views: wrote.*lib\|^views: noted" $(PORT_SIGNOFF_VIEWS)/$(1).log
endef

$(PORT_SIGNOFF_VIEWS)/lfu_port_fast.lib: $(PORT_SIGNOFF_VIEWS)/views.sha
	@grep -v "^set_driving_cell" $(PORT_SDC) > $(PORT_SIGNOFF_VIEWS)/views.sdc
	$(call port_signoff_view,slow,SS)
	$(call port_signoff_view,typical,TT)
	$(call port_signoff_view,fast,FF)

$(PORT_SIGNOFF_VIEWS)/lfu_port_slow.lib $(PORT_SIGNOFF_VIEWS)/lfu_port_typical.lib: $(PORT_SIGNOFF_VIEWS)/lfu_port_fast.lib

# Check that each corner's view differs from the layout view in its check
# arcs alone
$(PORT_SIGNOFF_VIEWS)/arcs.log: $(PORT_SIGNOFF_VIEWS)/lfu_port_fast.lib $(PORT_VIEWS)/lfu_port.lef scripts/compare_view_arcs.py
	@status=0; for corner in slow typical fast; do \
	  python3 scripts/compare_view_arcs.py $(PORT_VIEWS)/lfu_port_$$corner.lib $(PORT_SIGNOFF_VIEWS)/lfu_port_$$corner.lib || status=1; \
	done > $@.new; grep -h "against\|setup checks\|hold checks\|FAIL\|PASS" $@.new; test $$status = 0 && mv $@.new $@

.PHONY: port-signoff-views
port-signoff-views: $(PORT_SIGNOFF_VIEWS)/arcs.log

# Equivalence of the placed netlist to the RTL. The checker refuses paths
# through links, so it runs in the build folder's real path.
PORT_EQUIV := $(PORT_BUILD)/eqcheck
$(eval $(call port_stamp,$(PORT_STAMPS)/eqcheck.sha,$(PORT_PLACED) $(PORT_RTL) tools/port_eqcheck.yaml,))

$(PORT_EQUIV)/pass: $(PORT_STAMPS)/eqcheck.sha
	rm -rf $(PORT_EQUIV)
	@mkdir -p $(PORT_EQUIV)/in
	@echo "equivalence: reference, placed netlist, proof"
	@$(GATESYN) ref --top lfu_port -G NUM_TC=$(PORT_NUM_TC) $(foreach lib,$(call port_libs,SS),--lib $(lib)) \
	  --remove-port scan_out -o $(PORT_EQUIV)/in/ref.v $(PORT_RTL) > $(PORT_EQUIV)/ref.log 2>&1 || { tail -5 $(PORT_EQUIV)/ref.log; exit 1; }
	@echo "read_db $(abspath $(PORT_PLACED_DB)); write_verilog -remove_cells {TAPCELL*} $(abspath $(PORT_EQUIV))/placed.v" > $(PORT_EQUIV)/netlist.tcl
	@$(LAYPNR) -exit $(PORT_EQUIV)/netlist.tcl > $(PORT_EQUIV)/netlist.log 2>&1
	@sed -e 's/^\(\s*\)output \[3:0\] scan_out;/\1wire [3:0] scan_out;/' -e '/^module lfu_port/,/);/s/\bscan_out,\s*//' \
	  $(PORT_EQUIV)/placed.v > $(PORT_EQUIV)/in/net.v
	@cp -r $(PORT_BUILD)/synth/stages $(PORT_EQUIV)/in/stages
	@cp tools/port_eqcheck.yaml $(PORT_EQUIV)/job.yaml
	@cd $$(realpath $(PORT_EQUIV)) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -h "Verdict" $(PORT_EQUIV)/run.log
	@touch $@

.PHONY: port-equiv
port-equiv: $(PORT_EQUIV)/pass

# Supply sources of the partition's drop run, where the top's M7 straps
# cross its M6 supply pins
PORT_SOURCES := signoff/lfu_port_sources.toml
$(eval $(call port_stamp,$(PORT_STAMPS)/sources.sha,$(PORT_FINAL_DB) flow/lfu_port/ir_sources.tcl flow/common/m7_straps.tcl,$(M7_STRAP_PLAN)))

$(PORT_BUILD)/final/sources.log: $(PORT_STAMPS)/sources.sha
	@SOURCES_ODB=$(PORT_FINAL_DB) SOURCES_TOML=$(PORT_SOURCES) $(LAYPNR) -exit flow/lfu_port/ir_sources.tcl > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	@grep -h "^sources:" $@.new
	@mv $@.new $@

.PHONY: port-sources
port-sources: $(PORT_BUILD)/final/sources.log

# Floorplan and scan targets on the final layout, at the final bar for
# utilization
.PHONY: port-final-targets
port-final-targets: $(PORT_FINAL_DB)
	python3 scripts/check_targets.py $(PORT_FINAL_DEF) --lef $(PORT_LEFS) --config $(PORT_CONFIG_FILES) --min-util 56 $(PORT_TARGET_ARGS)

# Whole sign-off of the routed partition
PORT_SIGNOFF_OUT := build/port_flow/signoff
.PHONY: port-signoff
port-signoff: $(PORT_FINAL_DB) $(PORT_NETLIST) $(PORT_BUILD)/final/sources.log port-final-targets
	$(SIGNOFF) run $(PORT_SIGNOFF_CONFIG) -j $(PORT_THREADS) --out $(PORT_SIGNOFF_OUT) $(SIGNOFF_ARGS)

# Five worst setup paths at the slow corner and hold paths at the fast
# corner of the final partition, timed by OpenSTA on the parasitics of its
# last whole sign-off run. Nothing is built first, so run it after that
# run; a missing file fails it.
PORT_PATHS ?= $(PORT_BUILD)/paths
PORT_PATHS_PARASITICS ?= $(PORT_SIGNOFF_OUT)/parasitics

# $(1) check, $(2) corner, $(3) Liberty and parasitics suffix
define port_paths
	@PATHS_CHECK=$(1) PATHS_CORNER=$(2) PATHS_TOP=lfu_port PATHS_NETLIST=$(PORT_VIEWS)/lfu_port.v \
	  PATHS_LIBS="$(call port_libs,$(3))" PATHS_SDC=$(PORT_SDC) PATHS_SPEF=$(PORT_PATHS_PARASITICS)/$(3).spef \
	  PATHS_REPORT=$(PORT_PATHS)/$(1).rpt $(STA) -no_splash -exit scripts/worst_paths.tcl > $(PORT_PATHS)/$(1).log 2>&1; \
	  status=$$?; grep -h "^paths:" $(PORT_PATHS)/$(1).log; exit $$status
endef

.PHONY: port-worst-paths
port-worst-paths:
	@mkdir -p $(PORT_PATHS)
	$(call port_paths,setup,slow,SS)
	$(call port_paths,hold,fast,FF)

# Early sign-off on the placed DEF
.PHONY: port-early
port-early: $(PORT_PLACED)
	$(SIGNOFF) run $(PORT_SIGNOFF_CONFIG) --early $(PORT_PLACED) --out build/port_flow/early
