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
# $(1) stamp, $(2) files, $(3) settings
define port_stamp
$(1): port-force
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
	$(PORT_SYNTH_ENV) $(GATESYN) tools/port_synth.tcl $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "^synthesis:" $(@D)/synth.log

.PHONY: port-synth
port-synth: $(PORT_NETLIST)

# Floorplan and placement on OpenROAD-flow-scripts
PORT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PORT_FLOW)/config.mk) WORK_HOME=$(PORT_ORFS_WORK) \
  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PORT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(PORT_NETLIST))
$(eval $(call port_stamp,$(PORT_STAMPS)/place.sha,$(PORT_SDC) $(PORT_FLOW_FILES) tools/common.mk,$(PORT_VT)))

$(PORT_PLACED): $(PORT_NETLIST) $(PORT_STAMPS)/place.sha
	rm -rf $(PORT_ORFS_WORK)
	@mkdir -p $(PORT_RESULTS) $(@D)
	cp $(PORT_NETLIST) $(PORT_RESULTS)/1_2_yosys.v
	cp $(PORT_SDC) $(PORT_RESULTS)/1_2_yosys.sdc
	$(PORT_ORFS) do-1_synth do-floorplan do-place > $(@D)/flow.log 2>&1 || { tail -40 $(@D)/flow.log; exit 1; }
	cp $(PORT_RESULTS)/3_place.odb $(PORT_PLACED_DB)
	cp $(PORT_RESULTS)/3_5_place_dp.def $@

.PHONY: port-place
port-place: $(PORT_PLACED)
