# Top level: synthesis with gatesyn, layout with laypnr on OpenROAD-flow-scripts

TOP_BUILD := build/top_flow
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_WORK := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/lfu_top/base
TOP_THREADS ?= 4
TOP_PORT_VIEWS ?= build/lfu_port/views
TOP_PORT_LIB ?= $(TOP_PORT_VIEWS)/lfu_port_slow.lib
TOP_RTL := $(addprefix rtl/,lfu_top.v fence_sequencer.v credit_merge.v purge_counters.v event_log.v \
	apb_regs.v core_regs.v ram_1p_256x64.v ram_1p_64x28.v sync_2ff.v reset_sync.v clock_gate.v)
TOP_STAGES := 2_floorplan 3_3_place_gp 3_4_place_resized 3_place

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/lfu_top/config.mk WORK_HOME=$(CURDIR)/$(TOP_WORK) \
	OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(TOP_THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP_SYNTH)/lfu_top.v PORT_VIEWS=$(CURDIR)/$(TOP_PORT_VIEWS)

.PHONY: top-synth top-place top-defs top-image top-early top-timing top-sources top-check top-eqcheck

# Synthesize the top's own logic, with lfu_port as its Liberty view
top-synth: $(TOP_SYNTH)/lfu_top.v
$(TOP_SYNTH)/lfu_top.v: $(TOP_RTL) $(TOP_PORT_LIB) constraints/lfu_top/func.sdc tools/top_synth.tcl
	mkdir -p $(TOP_SYNTH)
	THREADS=$(TOP_THREADS) gatesyn tools/top_synth.tcl $(TOP_SYNTH) $(TOP_PORT_LIB) $(TOP_RTL) \
		> $(TOP_SYNTH)/synth.log 2>&1 || (tail -30 $(TOP_SYNTH)/synth.log; exit 1)
	grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(TOP_SYNTH)/synth.log

# Lay out the top through detailed placement, then write a DEF of each stage
top-place: $(TOP_SYNTH)/lfu_top.v
	rm -rf $(TOP_WORK)
	$(TOP_ORFS) place > $(TOP_BUILD)/place.log 2>&1 || (tail -40 $(TOP_BUILD)/place.log; exit 1)
	grep -hE "^(pins|scan):" $(TOP_BUILD)/place.log
	$(MAKE) --no-print-directory top-defs

top-defs:
	for stage in $(TOP_STAGES); do \
		STAGE_ODB=$(TOP_RESULTS)/$$stage.odb STAGE_DEF=$(TOP_RESULTS)/$$stage.def \
			laypnr -threads $(TOP_THREADS) -exit -no_init tools/top_def.tcl > $(TOP_RESULTS)/$$stage.def.log 2>&1 || exit 1; \
	done
	ls -l $(TOP_RESULTS)/*.def

# Draw the placed top, fine enough to show cells, then shrink it
TOP_IMAGE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef \
	$(TOP_PORT_VIEWS)/lfu_port.lef
top-image:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TOP_IMAGE_LEFS)" IMAGE_DEF=$(TOP_RESULTS)/3_place.def \
		IMAGE_PNG=$(TOP_BUILD)/placed_full.png IMAGE_WIDTH=2400 openroad -threads $(TOP_THREADS) -exit -no_init flow/common/placed_image.tcl
	convert $(TOP_BUILD)/placed_full.png -resize 800x doc/images/lfu_top_placed.png

# Check the top's constraints and taps on its placement, or on its netlist
TOP_EARLY_INPUT ?= $(TOP_RESULTS)/3_place.def
top-early:
	signoff run signoff/lfu_top.toml -j $(TOP_THREADS) --early $(TOP_EARLY_INPUT) --out $(TOP_BUILD)/early

# Time the placed top at the slow corner in both modes
top-timing:
	for mode in func shift; do \
		TIMING_ODB=$(TOP_RESULTS)/3_place.odb TIMING_SDC=constraints/lfu_top/$$mode.sdc \
			PORT_SLOW_LIB=$(TOP_PORT_LIB) laypnr -threads $(TOP_THREADS) -exit -no_init flow/lfu_top/timing.tcl \
			> $(TOP_BUILD)/timing_$$mode.rpt 2>&1 || (tail -20 $(TOP_BUILD)/timing_$$mode.rpt; exit 1); \
		echo "$$mode:"; grep -E "^worst slack|^tns" $(TOP_BUILD)/timing_$$mode.rpt; \
	done

# Write the IR sources of the placed top into its sign-off settings
top-sources:
	SOURCES_ODB=$(TOP_RESULTS)/3_place.odb SOURCES_TOML=signoff/lfu_top_impl.toml \
		laypnr -threads $(TOP_THREADS) -exit -no_init flow/lfu_top/ir_sources.tcl 2>&1 | grep "^sources:"

# Check the placed top in both modes with the shared layout check
TOP_CHECK_LIBS = $(foreach vt,LVT RVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(TOP_PORT_LIB) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x28.lib
top-check:
	for mode in func shift; do \
		CHECK_LEFS="$(TOP_IMAGE_LEFS)" CHECK_LIBS="$(TOP_CHECK_LIBS)" CHECK_DEF=$(TOP_RESULTS)/3_place.def \
			CHECK_SDC=constraints/lfu_top/$$mode.sdc laypnr -threads $(TOP_THREADS) -exit flow/common/check_placed.tcl \
			> $(TOP_BUILD)/check_$$mode.log 2>&1; status=$$?; grep "^check:" $(TOP_BUILD)/check_$$mode.log; \
		[ $$status -eq 0 ] || exit 1; \
	done

# Prove the placed top equal to its RTL, scan enable held low and the scan
# outputs left out, in the build folder's real path
TOP_EQUIV := $(TOP_BUILD)/eqcheck
top-eqcheck:
	rm -rf $(TOP_EQUIV)
	mkdir -p $(TOP_EQUIV)/in
	gatesyn ref --top lfu_top --threads $(TOP_THREADS) $(foreach lib,$(TOP_CHECK_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(TOP_EQUIV)/in/ref.v $(TOP_RTL) > $(TOP_EQUIV)/ref.log 2>&1 || (tail -5 $(TOP_EQUIV)/ref.log; exit 1)
	echo "read_db $(abspath $(TOP_RESULTS)/3_place.odb); write_verilog -remove_cells {TAPCELL*} $(abspath $(TOP_EQUIV))/placed.v" \
		> $(TOP_EQUIV)/netlist.tcl
	laypnr -threads $(TOP_THREADS) -exit $(TOP_EQUIV)/netlist.tcl > $(TOP_EQUIV)/netlist.log 2>&1
	sed -e 's/^\(\s*\)output \[18:0\] scan_out;/\1wire [18:0] scan_out;/' -e '/^module lfu_top/,/);/s/\bscan_out,\s*//' \
		$(TOP_EQUIV)/placed.v > $(TOP_EQUIV)/in/net.v
	cp -r $(TOP_SYNTH)/stages $(TOP_EQUIV)/in/stages
	cp $(TOP_PORT_LIB) $(TOP_EQUIV)/in/lfu_port.lib
	cp tools/top_eqcheck.yaml $(TOP_EQUIV)/job.yaml
	cd $$(realpath $(TOP_EQUIV)) && eqcheck --config job.yaml > run.log 2>&1 || (tail -20 run.log; exit 1)
	grep -h "Verdict" $(TOP_EQUIV)/run.log
