# Tools and rules of the partition flow

# Tools
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff
FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7_DIR)/lib/NLDM

# Partition settings
PORT_BUILD := build/lfu_port
PORT_THREADS := 6
PORT_NUM_TC := 2
PORT_VT := LVT RVT SLVT
PORT_RTL = rtl/lfu_port.v $(sort $(wildcard rtl/port_*.v)) rtl/ram_2p_128x64.v rtl/clock_gate.v
PORT_SDC := constraints/lfu_port/func.sdc
PORT_SHIFT_SDC := constraints/lfu_port/shift.sdc
PORT_FLOW := flow/lfu_port
PORT_FLOW_FILES = $(sort $(wildcard $(PORT_FLOW)/*.mk $(PORT_FLOW)/*.tcl flow/common/scan_*.tcl))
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
PORT_VIEWS := $(PORT_BUILD)/views
PORT_STAMPS := $(PORT_BUILD)/stamps

# Rewrite a stamp only when the content of its inputs changes, so that make
# redoes a stage for a new content and never for a new date alone.
# $(1) stamp, $(2) files, which are brought up to date first, $(3) settings
define port_stamp
$(1): port-force $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $$@ changed"; fi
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
PORT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PORT_FLOW)/config.mk) WORK_HOME=$(PORT_ORFS_WORK) \
  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PORT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(PORT_NETLIST))
$(eval $(call port_stamp,$(PORT_STAMPS)/place.sha,$(PORT_NETLIST) $(PORT_SDC) $(PORT_FLOW_FILES) tools/common.mk,$(PORT_VT)))

$(PORT_PLACED): $(PORT_STAMPS)/place.sha
	rm -rf $(PORT_ORFS_WORK)
	@mkdir -p $(PORT_RESULTS) $(@D)
	cp $(PORT_NETLIST) $(PORT_RESULTS)/1_2_yosys.v
	cp $(PORT_SDC) $(PORT_RESULTS)/1_2_yosys.sdc
	@echo "layout: floorplan and placement, log in $(@D)/flow.log"
	@$(PORT_ORFS) do-1_synth do-floorplan do-place > $(@D)/flow.log 2>&1 || { tail -40 $(@D)/flow.log; exit 1; }
	cp $(PORT_RESULTS)/3_place.odb $(PORT_PLACED_DB)
	cp $(PORT_RESULTS)/3_5_place_dp.def $@
	@grep -h "^tns max\|^wns max\|period_min" $(PORT_ORFS_WORK)/reports/asap7/lfu_port/base/3_detailed_place.rpt

.PHONY: port-place
port-place: $(PORT_PLACED)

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

# Abstract and timing views for the top, one corner a session, from
# constraints without the port drivers and derates, which the top sets itself.
# Scan enable is left free, so that the views time the chains for the top's
# shift mode too.
PORT_VIEW_ENV = SCAN_ENABLE_FREE=1 VIEW_LEFS="$(PORT_LEFS)" VIEW_DEF=$(PORT_PLACED) VIEW_SDC=$(PORT_VIEWS)/views.sdc FLOW_HOME=$(FLOW_HOME)
$(eval $(call port_stamp,$(PORT_STAMPS)/views.sha,$(PORT_PLACED) $(PORT_SDC) flow/common/write_views.tcl,))

$(PORT_VIEWS)/lfu_port.lef: $(PORT_STAMPS)/views.sha
	@mkdir -p $(@D)
	@grep -v "^set_driving_cell\|^set_timing_derate" $(PORT_SDC) > $(PORT_VIEWS)/views.sdc
	@$(PORT_VIEW_ENV) VIEW_LIBS="$(call port_libs,SS)" VIEW_LIB=$(PORT_VIEWS)/lfu_port_slow.lib VIEW_LEF=$@ \
	  $(LAYPNR) -exit flow/common/write_views.tcl > $(PORT_VIEWS)/slow.log 2>&1 || { tail -5 $(PORT_VIEWS)/slow.log; exit 1; }
	@$(PORT_VIEW_ENV) VIEW_LIBS="$(call port_libs,FF)" VIEW_LIB=$(PORT_VIEWS)/lfu_port_fast.lib \
	  $(LAYPNR) -exit flow/common/write_views.tcl > $(PORT_VIEWS)/fast.log 2>&1 || { tail -5 $(PORT_VIEWS)/fast.log; exit 1; }
	@grep -h "^views:" $(PORT_VIEWS)/slow.log $(PORT_VIEWS)/fast.log

.PHONY: port-views
port-views: $(PORT_VIEWS)/lfu_port.lef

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

.PHONY: port-eqcheck
port-eqcheck: $(PORT_EQUIV)/pass

# Early sign-off on the placed DEF
.PHONY: port-early
port-early: $(PORT_PLACED)
	$(SIGNOFF) run signoff/lfu_port.toml --early $(PORT_PLACED) --out build/port_flow/early
