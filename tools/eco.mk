# Interface ECO: a scripted stage on the base top's routed database, with laypnr

ECO_BUILD ?= build/top_eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_FLOW := flow/lfu_top_eco
ECO_CONSTRAINTS ?= constraints/lfu_top_eco
ECO_SDC = $(ECO_CONSTRAINTS)/func.sdc
ECO_SHIFT_SDC = $(ECO_CONSTRAINTS)/shift.sdc
ECO_THREADS ?= 4
ECO_LAYPNR ?= /usr/local/bin/laypnr
ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7

# The revision's settings, sign-off configuration, thresholds and extra
# target checks, which the 1 GHz grade gives its own
ECO_CONFIG ?= $(TOP_CONFIG)
ECO_SIGNOFF_CONFIG ?= signoff/lfu_top_eco.toml
ECO_PORT_SDC ?= constraints/lfu_port/func.sdc
ECO_VTS ?= LVT RVT
ECO_BUDGET_ARGS ?=
ECO_TARGET_ARGS ?=

# The base, taken from the top's own rules. Give ECO_BASE_RULES empty to
# take the base's files as they stand without running those rules.
ECO_BASE_DB := $(TOP_ROUTED_DB)
ECO_BASE_DEF := $(basename $(TOP_ROUTED_DB)).def
ECO_BASE_NETLIST := $(TOP_FINAL).v
ECO_BASE_FILES := $(ECO_BASE_DB) $(ECO_BASE_DEF) $(ECO_BASE_NETLIST) $(TOP_PORT_FILES) $(TOP_PORT_LEF) $(TOP_PORT_GDS)
ECO_BASE_RULES ?= $(TOP_ROUTED_DB) $(TOP_FINAL_DB) $(TOP_PORT_FILES) $(TOP_PORT_GDS)

# Stage outputs
ECO_GRT_DB := $(ECO_BUILD)/grt/grt.odb
ECO_ROUTED_DB := $(ECO_BUILD)/route/routed.odb
ECO_FINAL_DB := $(ECO_BUILD)/final/lfu_top.odb
ECO_FINAL = $(ECO_BUILD)/final/lfu_top
ECO_WORK := $(ECO_BUILD)/orfs
ECO_RESULTS := $(ECO_WORK)/results/asap7/lfu_top/eco

# Slow corner Liberty of the cells the top uses, the partition and the SRAMs
ECO_LIBS = $(foreach vt,$(ECO_VTS),$(addprefix $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
	$(TOP_PORT_LIB) $(addprefix $(ECO_PLATFORM)/lib/NLDM/,$(addsuffix .lib,$(TOP_SRAMS)))

ECO_ENV = ECO_LIBS="$(ECO_LIBS)" ECO_SDC=$(ECO_SDC) PLATFORM_DIR=$(ECO_PLATFORM) ECO_RCX_RULES=$(ECO_PLATFORM)/rcx_patterns.rules

# Rewrite a stamp only when the content of its inputs changes. The base's
# files are hashed like the others, and only ECO_BASE_RULES brings them up
# to date first.
# $(1) stamp, $(2) files
define eco_stamp
$(1): top-force $(filter-out $(ECO_BASE_FILES),$(2)) $(if $(filter $(ECO_BASE_FILES),$(2)),$(ECO_BASE_RULES))
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX) && sha256sum $(2) > $$$$new && \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "stamp: $$@ changed"; fi
endef

.PHONY: eco-grt eco-route eco-final eco-bus eco-flat eco-bus-flat eco-equiv eco-targets eco-scan-shift
.PHONY: eco-four-state eco-signoff

# Free the north rows, move the scheduler pins east, place the repeaters and
# route the touched nets globally
ECO_GRT_FILES = $(ECO_BASE_DB) $(ECO_FLOW)/eco.tcl $(ECO_FLOW)/bus_delay.tcl $(ECO_SDC) $(TOP_SDC) $(ECO_LIBS)
$(eval $(call eco_stamp,$(ECO_STAMPS)/grt.sha,$(ECO_GRT_FILES)))

$(ECO_GRT_DB): $(ECO_STAMPS)/grt.sha
	mkdir -p $(@D)
	@echo "eco: pins, repeaters and global route, log in $(@D)/grt.log"
	@$(ECO_ENV) ECO_BASE_ODB=$(ECO_BASE_DB) ECO_OUT_ODB=$@ \
		$(ECO_LAYPNR) -threads $(ECO_THREADS) -exit -no_init $(ECO_FLOW)/eco.tcl > $(@D)/grt.log 2>&1 \
		|| (tail -30 $(@D)/grt.log; exit 1)
	grep -hE "^(eco|bus):|^worst slack" $(@D)/grt.log

eco-grt: $(ECO_GRT_DB)

# Route in detail and fill; any router violation fails
ECO_ROUTE_FILES = $(ECO_GRT_DB) $(ECO_FLOW)/route.tcl $(ECO_FLOW)/bus_delay.tcl $(ECO_SDC) $(TOP_SDC)
$(eval $(call eco_stamp,$(ECO_STAMPS)/route.sha,$(ECO_ROUTE_FILES)))

$(ECO_ROUTED_DB): $(ECO_STAMPS)/route.sha
	mkdir -p $(@D)
	@echo "eco: detailed route and fill, log in $(@D)/route.log"
	@$(ECO_ENV) ECO_GRT_ODB=$(ECO_GRT_DB) ECO_ROUTED_ODB=$@ ECO_ROUTED_SDC=$(basename $@).sdc \
		ECO_ROUTED_SPEF=$(basename $@).spef ECO_DRC_REPORT=$(@D)/drc.rpt \
		$(ECO_LAYPNR) -threads $(ECO_THREADS) -exit -no_init $(ECO_FLOW)/route.tcl > $(@D)/route.log 2>&1 \
		|| (tail -30 $(@D)/route.log; exit 1)
	grep -h "DRT-0199" $(@D)/route.log | tail -1
	test -f $(@D)/drc.rpt && test ! -s $(@D)/drc.rpt || (echo "eco: router violations left in $(@D)/drc.rpt"; exit 1)
	grep -hE "^(bus):|^worst slack" $(@D)/route.log
	STAGE_ODB=$@ STAGE_DEF=$(basename $@).def $(ECO_LAYPNR) -threads $(ECO_THREADS) -exit -no_init tools/top_def.tcl \
		> $(basename $@).def.log 2>&1

eco-route: $(ECO_ROUTED_DB)

# Final report, DEF, netlist, parasitics and the GDS merged with the
# partition's, by the flow's own final stages. The rules of extraction are
# the same at both corners, so one SPEF serves both.
ECO_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(ECO_CONFIG) WORK_HOME=$(CURDIR)/$(ECO_WORK) FLOW_VARIANT=eco \
	OPENROAD_EXE=$(ECO_LAYPNR) NUM_CORES=$(ECO_THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP_NETLIST) PORT_VIEWS=$(abspath $(TOP_PORT_VIEWS)) \
	PORT_GDS=$(abspath $(TOP_PORT_GDS))
$(eval $(call eco_stamp,$(ECO_STAMPS)/final.sha,$(ECO_ROUTED_DB) $(TOP_PORT_GDS) $(TOP_CONFIG_FILES)))

$(ECO_FINAL_DB): $(ECO_STAMPS)/final.sha
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(@D)
	cp $(ECO_ROUTED_DB) $(ECO_RESULTS)/5_route.odb
	cp $(basename $(ECO_ROUTED_DB)).sdc $(ECO_RESULTS)/5_route.sdc
	@echo "eco: final report and GDS, log in $(@D)/final.log"
	$(ECO_ORFS) do-finish do-gds > $(@D)/final.log 2>&1 || (tail -40 $(@D)/final.log; exit 1)
	for kind in def v spef gds sdc; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL).$$kind || exit 1; done
	cp $(ECO_RESULTS)/6_final.odb $@
	ls -l $(ECO_FINAL).*

eco-final: $(ECO_FINAL_DB)

# Time the top's share of the scheduler routes on the final parasitics, the
# partitions as their views, at the slow corner
$(eval $(call eco_stamp,$(ECO_STAMPS)/bus.sha,$(ECO_FINAL_DB) $(ECO_FLOW)/bus_report.tcl $(ECO_FLOW)/bus_delay.tcl $(ECO_SDC)))

$(ECO_BUILD)/final/bus.log: $(ECO_STAMPS)/bus.sha
	@$(ECO_ENV) ECO_FINAL_ODB=$(ECO_FINAL_DB) ECO_FINAL_SPEF=$(ECO_FINAL).spef \
		$(ECO_LAYPNR) -threads $(ECO_THREADS) -exit -no_init $(ECO_FLOW)/bus_report.tcl > $@.new 2>&1 \
		|| (tail -20 $@.new; exit 1)
	grep -h "^bus:" $@.new
	mv $@.new $@

eco-bus: $(ECO_BUILD)/final/bus.log

# Hold the final layout to the ECO's own targets against the base: the pins'
# edge and order, the other pins, the disturbed cells, the clock tree, the
# scheduler budgets and the route against the partition's R
eco-targets: $(ECO_FINAL_DB) $(ECO_BUILD)/final/bus.log $(if $(ECO_BASE_RULES),$(TOP_ROUTED_DB))
	python3 scripts/check_targets.py $(ECO_FINAL).def --lef $(TARGET_LEFS) $(TOP_PORT_LEF) \
		--config $(TOP_CONFIG_FILES) --eco $(ECO_BASE_DEF) --budgets $(ECO_FINAL).sdc \
		--bus $(ECO_BUILD)/final/bus.log $(ECO_PORT_SDC) $(ECO_BUDGET_ARGS) $(ECO_TARGET_ARGS)

# Flat timing across both levels with the ECO's constraints, one mode and
# corner a session
ECO_FLAT := $(ECO_BUILD)/flat
$(eval $(call eco_stamp,$(ECO_STAMPS)/flat.sha,$(ECO_FINAL_DB) $(TOP_PORT_FILES) $(ECO_SDC) $(ECO_SHIFT_SDC) \
	$(TOP_SDC) $(TOP_SHIFT_SDC) scripts/flat_timing.tcl))

$(ECO_FLAT)/flat.log: $(ECO_STAMPS)/flat.sha
	mkdir -p $(ECO_FLAT)
	rm -f $@ $(ECO_FLAT)/*.rpt
	for run in $(TOP_FLAT_RUNS); do \
		mode=$${run%.*}; corner=$${run#*.}; \
		libs="$(call top_flat_libs,SS)"; [ $$corner = slow ] || libs="$(call top_flat_libs,FF)"; \
		FLAT_LIBS="$$libs" FLAT_LEFS="$(TOP_FLAT_LEFS)" \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(ECO_CONSTRAINTS)/$$mode.sdc \
		FLAT_TOP_NETLIST=$(ECO_FINAL).v FLAT_TOP_SPEF=$(ECO_FINAL).spef \
		FLAT_PORT_NETLIST=$(TOP_PORT_NETLIST) FLAT_PORT_SPEF=$(TOP_PORT_VIEWS)/lfu_port_$$corner.spef \
		FLAT_REPORT=$(ECO_FLAT)/$$run.rpt \
			$(ECO_LAYPNR) -threads 1 -exit -no_init scripts/flat_timing.tcl > $(ECO_FLAT)/$$run.log 2>&1 & \
	done; wait
	status=0; for run in $(TOP_FLAT_RUNS); do \
		grep -h "^flat:" $(ECO_FLAT)/$$run.log || echo "flat: $$run printed no result"; \
		tail -1 $(ECO_FLAT)/$$run.log | grep -q "^flat: PASS" || status=1; \
	done; [ $$status -eq 0 ] || (echo "flat: FAIL"; exit 1)
	grep -h "^flat:" $(foreach run,$(TOP_FLAT_RUNS),$(ECO_FLAT)/$(run).log) > $@

eco-flat: $(ECO_FLAT)/flat.log
	cat $<

# Worst scheduler paths in the same flat timing, at both corners
$(ECO_FLAT)/bus.log: $(ECO_STAMPS)/flat.sha $(ECO_FLOW)/bus_flat.tcl
	mkdir -p $(ECO_FLAT)
	for corner in slow fast; do \
		libs="$(call top_flat_libs,SS)"; [ $$corner = slow ] || libs="$(call top_flat_libs,FF)"; \
		FLAT_LIBS="$$libs" FLAT_LEFS="$(TOP_FLAT_LEFS)" FLAT_CORNER=$$corner FLAT_SDC=$(ECO_SDC) \
		FLAT_TOP_NETLIST=$(ECO_FINAL).v FLAT_TOP_SPEF=$(ECO_FINAL).spef \
		FLAT_PORT_NETLIST=$(TOP_PORT_NETLIST) FLAT_PORT_SPEF=$(TOP_PORT_VIEWS)/lfu_port_$$corner.spef \
			$(ECO_LAYPNR) -threads 1 -exit -no_init $(ECO_FLOW)/bus_flat.tcl > $(ECO_FLAT)/bus_$$corner.log 2>&1 & \
	done; wait
	grep -h "^bus:" $(ECO_FLAT)/bus_slow.log $(ECO_FLAT)/bus_fast.log > $@.new
	[ $$(wc -l < $@.new) -eq 4 ] || (tail -5 $(ECO_FLAT)/bus_*.log; exit 1)
	mv $@.new $@

eco-bus-flat: $(ECO_FLAT)/bus.log
	cat $<

# Prove the ECO's final netlist equal to the base's, register by register,
# in the build folder's real path
ECO_EQUIV := $(ECO_BUILD)/eqcheck
ECO_EQCHECK_JOB ?= tools/eco_eqcheck.yaml
$(eval $(call eco_stamp,$(ECO_STAMPS)/equiv.sha,$(ECO_FINAL_DB) $(ECO_BASE_NETLIST) $(TOP_PORT_LIB) $(ECO_EQCHECK_JOB)))

$(ECO_EQUIV)/run.log: $(ECO_STAMPS)/equiv.sha
	rm -rf $(ECO_EQUIV)
	mkdir -p $(ECO_EQUIV)/in
	cp $(ECO_BASE_NETLIST) $(ECO_EQUIV)/in/base.v
	cp $(ECO_FINAL).v $(ECO_EQUIV)/in/eco.v
	cp $(TOP_PORT_LIB) $(ECO_EQUIV)/in/lfu_port.lib
	cp $(ECO_EQCHECK_JOB) $(ECO_EQUIV)/job.yaml
	cd $$(realpath $(ECO_EQUIV)) && eqcheck --config job.yaml > run.log.new 2>&1 || (tail -20 run.log.new; exit 1)
	mv $@.new $@
	grep -h "Verdict" $@

eco-equiv: $(ECO_EQUIV)/run.log

# Shift a pattern through all 19 chains of the ECO's netlist, and run the
# four-state check on it
eco-scan-shift: $(ECO_FINAL_DB)
	DFT_OUT=$(ECO_BUILD)/dft/scan_shift scripts/scan_shift.sh top $(ECO_FINAL).v $(TOP_PORT_NETLIST)

eco-four-state: $(ECO_FINAL_DB)
	DFT_OUT=$(ECO_BUILD)/dft/four_state scripts/four_state.sh --netlist $(ECO_FINAL).v $(TOP_PORT_NETLIST)

# Whole sign-off of the ECO revision, after the partition's own run. The
# ECO keeps the base's grid, so the base's IR sources serve it.
ECO_SIGNOFF_OUT := $(ECO_BUILD)/signoff
eco-signoff: $(ECO_FINAL_DB) $(ECO_FLAT)/flat.log $(ECO_EQUIV)/run.log $(TOP_PORT_SIGNOFF_VIEWS) \
	$(if $(ECO_BASE_RULES),$(TOP_PORT_REPORT) $(TOP_NETLIST) $(TOP_BUILD)/final/sources.log)
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(TOP_SIGNOFF_THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS)

# Slack of every scheduler port, the top alone with the partitions' views
# and both levels flat, setup and hold at both corners, with each
# partition's worst request and response
ECO_BUS_PATHS := $(ECO_BUILD)/bus_paths
ECO_BUS_RUNS := alone.slow alone.fast flat.slow flat.fast
$(eval $(call eco_stamp,$(ECO_STAMPS)/bus_paths.sha,$(ECO_FINAL_DB) $(TOP_PORT_FILES) $(ECO_SDC) $(TOP_SDC) \
	$(ECO_FLOW)/bus_paths.tcl))

$(ECO_BUS_PATHS)/bus.log: $(ECO_STAMPS)/bus_paths.sha
	mkdir -p $(ECO_BUS_PATHS)
	for run in $(ECO_BUS_RUNS); do \
		view=$${run%.*}; corner=$${run#*.}; kit=SS; [ $$corner = slow ] || kit=FF; \
		libs="$(call top_flat_libs,SS)"; [ $$kit = SS ] || libs="$(call top_flat_libs,FF)"; \
		lefs="$(TOP_FLAT_LEFS)"; \
		[ $$view = flat ] || { libs="$$libs $(TOP_PORT_VIEWS)/lfu_port_$$corner.lib"; lefs="$$lefs $(TOP_PORT_LEF)"; }; \
		BUS_VIEW=$$view BUS_CORNER=$$corner BUS_LIBS="$$libs" BUS_LEFS="$$lefs" BUS_SDC=$(ECO_SDC) \
		BUS_TOP_NETLIST=$(ECO_FINAL).v BUS_TOP_SPEF=$(ECO_FINAL).spef \
		BUS_PORT_NETLIST=$(TOP_PORT_NETLIST) BUS_PORT_SPEF=$(TOP_PORT_VIEWS)/lfu_port_$$corner.spef \
		BUS_TABLE=$(ECO_BUS_PATHS)/$$run.csv \
			$(ECO_LAYPNR) -threads 1 -exit -no_init $(ECO_FLOW)/bus_paths.tcl > $(ECO_BUS_PATHS)/$$run.log 2>&1 & \
	done; wait
	grep -h "^bus:" $(foreach run,$(ECO_BUS_RUNS),$(ECO_BUS_PATHS)/$(run).log) > $@.new
	[ $$(wc -l < $@.new) -eq 64 ] || (tail -5 $(ECO_BUS_PATHS)/*.log; exit 1)
	mv $@.new $@

.PHONY: eco-bus-paths
eco-bus-paths: $(ECO_BUS_PATHS)/bus.log
	cat $<

# Picture of the ECO's routed top
ECO_IMAGE_NAME ?= lfu_top_eco
.PHONY: eco-routed-image
eco-routed-image: $(ECO_FINAL_DB)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TOP_IMAGE_LEFS)" IMAGE_DEF=$(ECO_FINAL).def \
		IMAGE_PNG=$(ECO_BUILD)/routed_full.png IMAGE_WIDTH=2400 openroad -threads $(ECO_THREADS) -exit -no_init flow/common/placed_image.tcl
	convert $(ECO_BUILD)/routed_full.png -resize 800x doc/images/$(ECO_IMAGE_NAME)_routed.png
