# Metal-only change of release 1.2 on both revisions' final tops, with laypnr

FIX_FLOW := flow/lfu_top_fix
FIX_SCRIPT ?= $(FIX_FLOW)/fix.tcl
FIX_THREADS ?= 4
FIX_LAYPNR ?= /usr/local/bin/laypnr
FIX_PLATFORM := $(FLOW_HOME)/platforms/asap7

# The starts, each taken from its own revision's rules. Give
# FIX_START_RULES empty to take the final tops as they stand without running
# those rules.
FIX_START_RULES ?= yes

# Rewrite a stamp only when the content of its inputs changes. The starts'
# files are hashed like the others, and only FIX_START_RULES brings their
# databases up to date first.
# $(1) stamp, $(2) files
FIX_START_FILES = $(TOP_FINAL).odb $(TOP_FINAL).sdc $(TOP_FINAL).spef $(TOP_FINAL).v \
	$(ECO_FINAL).odb $(ECO_FINAL).sdc $(ECO_FINAL).spef $(ECO_FINAL).v
define fix_stamp
$(1): top-force $(filter-out $(FIX_START_FILES),$(2)) $(if $(FIX_START_RULES),$(filter %.odb,$(filter $(FIX_START_FILES),$(2))))
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $$@ changed"; fi
endef

# Slow and fast corner Liberty of the top's cells, SRAMs and partition view
fix_libs = $(call top_flat_libs,$(1)) $(TOP_PORT_VIEWS)/lfu_port_$(2).lib

# Rules of one revision
# $(1) rule prefix, $(2) build folder, $(3) start's final files without
# suffix, $(4) constraints folder, $(5) flow variant, $(6) sign-off
# configuration
define fix_revision
$(1)_ROUTED_DB := $(2)/route/routed.odb
$(1)_FINAL_DB := $(2)/final/lfu_top.odb

.PHONY: $(1)-route $(1)-final $(1)-flat $(1)-timing $(1)-equiv $(1)-scan-shift $(1)-four-state $(1)-signoff

# Reconnect the spares, route the touched nets and fail on any router
# violation or moved cell
$(eval $(call fix_stamp,$(2)/stamps/route.sha,$(3).odb $(3).sdc $(FIX_SCRIPT)))

$(2)/route/routed.odb: $(2)/stamps/route.sha
	mkdir -p $$(@D)
	@echo "fix: spares and route, log in $$(@D)/fix.log"
	@FIX_START_ODB=$(3).odb FIX_OUT_ODB=$$@ FIX_DRC_REPORT=$$(@D)/drc.rpt \
		$(FIX_LAYPNR) -threads $(FIX_THREADS) -exit -no_init $(FIX_SCRIPT) > $$(@D)/fix.log 2>&1 \
		|| (tail -30 $$(@D)/fix.log; exit 1)
	grep -h "^fix:" $$(@D)/fix.log
	grep -h "DRT-0199" $$(@D)/fix.log | tail -1
	test -f $$(@D)/drc.rpt && test ! -s $$(@D)/drc.rpt || (echo "fix: router violations left in $$(@D)/drc.rpt"; exit 1)
	cp $(3).sdc $$(basename $$@).sdc
	STAGE_ODB=$$@ STAGE_DEF=$$(basename $$@).def $(FIX_LAYPNR) -threads $(FIX_THREADS) -exit -no_init tools/top_def.tcl \
		> $$(basename $$@).def.log 2>&1

$(1)-route: $(2)/route/routed.odb

# Final report, DEF, netlist, parasitics and the GDS merged with the
# partition's, by the flow's own final stages from the routed database in
# place of the fill stage's, which would add fill
$(1)_ORFS = $$(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(2)/orfs FLOW_VARIANT=$(5) \
	OPENROAD_EXE=$(FIX_LAYPNR) NUM_CORES=$(FIX_THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(FIX_NETLIST) PORT_VIEWS=$(abspath $(TOP_PORT_VIEWS)) \
	PORT_GDS=$(abspath $(TOP_PORT_GDS))
$(1)_RESULTS := $(2)/orfs/results/asap7/lfu_top/$(5)
$(eval $(call fix_stamp,$(2)/stamps/final.sha,$(2)/route/routed.odb $(TOP_PORT_GDS) $(TOP_CONFIG_FILES)))

$(2)/final/lfu_top.odb: $(2)/stamps/final.sha
	rm -rf $(2)/orfs
	mkdir -p $$($(1)_RESULTS) $$(@D)
	cp $(2)/route/routed.odb $$($(1)_RESULTS)/6_1_fill.odb
	cp $(2)/route/routed.sdc $$($(1)_RESULTS)/6_1_fill.sdc
	@echo "fix: final report and GDS, log in $$(@D)/final.log"
	$$($(1)_ORFS) do-6_report do-gds > $$(@D)/final.log 2>&1 || (tail -40 $$(@D)/final.log; exit 1)
	for kind in def v spef gds; do cp $$($(1)_RESULTS)/6_final.$$$$kind $(2)/final/lfu_top.$$$$kind || exit 1; done
	cp $(2)/route/routed.sdc $(2)/final/lfu_top.sdc
	cp $$($(1)_RESULTS)/6_final.odb $$@
	ls -l $(2)/final/lfu_top.*

$(1)-final: $(2)/final/lfu_top.odb

# Flat timing across both levels, one mode and corner a session
$(eval $(call fix_stamp,$(2)/stamps/flat.sha,$(2)/final/lfu_top.odb $(TOP_PORT_FILES) $(4)/func.sdc $(4)/shift.sdc \
	$(TOP_SDC) $(TOP_SHIFT_SDC) scripts/flat_timing.tcl))

$(2)/flat/flat.log: $(2)/stamps/flat.sha
	mkdir -p $(2)/flat
	rm -f $$@ $(2)/flat/*.rpt
	for run in $(TOP_FLAT_RUNS); do \
		mode=$$$${run%.*}; corner=$$$${run#*.}; \
		libs="$(call top_flat_libs,SS)"; [ $$$$corner = slow ] || libs="$(call top_flat_libs,FF)"; \
		FLAT_LIBS="$$$$libs" FLAT_LEFS="$(TOP_FLAT_LEFS)" \
		FLAT_MODE=$$$$mode FLAT_CORNER=$$$$corner FLAT_SDC=$(4)/$$$$mode.sdc \
		FLAT_TOP_NETLIST=$(2)/final/lfu_top.v FLAT_TOP_SPEF=$(2)/final/lfu_top.spef \
		FLAT_PORT_NETLIST=$(TOP_PORT_NETLIST) FLAT_PORT_SPEF=$(TOP_PORT_VIEWS)/lfu_port_$$$$corner.spef \
		FLAT_REPORT=$(2)/flat/$$$$run.rpt \
			$(FIX_LAYPNR) -threads 1 -exit -no_init scripts/flat_timing.tcl > $(2)/flat/$$$$run.log 2>&1 & \
	done; wait
	status=0; for run in $(TOP_FLAT_RUNS); do \
		grep -h "^flat:" $(2)/flat/$$$$run.log || echo "flat: $$$$run printed no result"; \
		tail -1 $(2)/flat/$$$$run.log | grep -q "^flat: PASS" || status=1; \
	done; [ $$$$status -eq 0 ] || (echo "flat: FAIL"; exit 1)
	grep -h "^flat:" $(foreach run,$(TOP_FLAT_RUNS),$(2)/flat/$(run).log) > $$@

$(1)-flat: $(2)/flat/flat.log
	cat $$<

# Setup at the slow corner and hold at the fast one, on the start and on the
# fixed top, of the whole top and of the changed registers
$(eval $(call fix_stamp,$(2)/stamps/timing.sha,$(3).odb $(3).spef $(2)/final/lfu_top.odb $(2)/final/lfu_top.spef \
	$(4)/func.sdc $(FIX_FLOW)/timing.tcl))

$(2)/timing/timing.log: $(2)/stamps/timing.sha
	mkdir -p $(2)/timing
	for run in before.slow before.fast after.slow after.fast; do \
		label=$$$${run%.*}; corner=$$$${run#*.}; \
		libs="$(call fix_libs,SS,slow)"; [ $$$$corner = slow ] || libs="$(call fix_libs,FF,fast)"; \
		odb=$(3).odb; spef=$(3).spef; [ $$$$label = before ] || { odb=$(2)/final/lfu_top.odb; spef=$(2)/final/lfu_top.spef; }; \
		TIMING_LABEL=$$$$label TIMING_CORNER=$$$$corner TIMING_LIBS="$$$$libs" TIMING_ODB=$$$$odb \
		TIMING_SPEF=$$$$spef TIMING_SDC=$(4)/func.sdc \
			$(FIX_LAYPNR) -threads 1 -exit -no_init $(FIX_FLOW)/timing.tcl > $(2)/timing/$$$$run.log 2>&1 & \
	done; wait
	status=0; for run in before.slow before.fast after.slow after.fast; do \
		grep -h "^timing:" $(2)/timing/$$$$run.log | grep -q "changed registers" || { tail -3 $(2)/timing/$$$$run.log; status=1; }; \
	done; [ $$$$status -eq 0 ] || (echo "timing: FAIL"; exit 1)
	grep -h "^timing:" $(2)/timing/before.slow.log $(2)/timing/before.fast.log \
		$(2)/timing/after.slow.log $(2)/timing/after.fast.log > $$@

$(1)-timing: $(2)/timing/timing.log
	cat $$<

# Prove the fixed netlist equal to the changed RTL's synthesis, register by
# register, scan enable held low and the scan outputs left out, in the build
# folder's real path
$(eval $(call fix_stamp,$(2)/stamps/equiv.sha,$(2)/final/lfu_top.odb $(FIX_NETLIST) $(TOP_PORT_LIB) tools/fix_eqcheck.yaml))

$(2)/eqcheck/run.log: $(2)/stamps/equiv.sha
	rm -rf $(2)/eqcheck
	mkdir -p $(2)/eqcheck/in
	for design in synth:$(FIX_NETLIST) fixed:$(2)/final/lfu_top.v; do \
		sed -e 's/^\(\s*\)output \[18:0\] scan_out;/\1wire [18:0] scan_out;/' -e '/^module lfu_top/,/);/s/\bscan_out,\s*//' \
			$$$${design#*:} > $(2)/eqcheck/in/$$$${design%%:*}.v; \
	done
	cp $(TOP_PORT_LIB) $(2)/eqcheck/in/lfu_port.lib
	cp tools/fix_eqcheck.yaml $(2)/eqcheck/job.yaml
	cd $$$$(realpath $(2)/eqcheck) && eqcheck --config job.yaml > run.log.new 2>&1 || (tail -20 run.log.new; exit 1)
	mv $$@.new $$@
	grep -h "Verdict" $$@

$(1)-equiv: $(2)/eqcheck/run.log

# Shift a pattern through all 19 chains of the fixed netlist, and run the
# four-state check on it
$(1)-scan-shift: $(2)/final/lfu_top.odb
	DFT_OUT=$(2)/dft/scan_shift scripts/scan_shift.sh top $(2)/final/lfu_top.v $(TOP_PORT_NETLIST)

$(1)-four-state: $(2)/final/lfu_top.odb
	DFT_OUT=$(2)/dft/four_state scripts/four_state.sh --netlist $(2)/final/lfu_top.v $(TOP_PORT_NETLIST)

# Whole sign-off of the revision, after the partition's own run. The change
# keeps the start's grid, so the base's IR sources serve it.
$(1)-signoff: $(2)/final/lfu_top.odb $(2)/flat/flat.log $(2)/eqcheck/run.log $(FIX_NETLIST) $(FIX_DESIGN) \
	$(TOP_PORT_SIGNOFF_VIEWS) $(if $(FIX_START_RULES),$(TOP_PORT_REPORT) $(TOP_BUILD)/final/sources.log)
	$(SIGNOFF) run $(6) -j $(TOP_SIGNOFF_THREADS) --out $(2)/signoff $(SIGNOFF_ARGS)
endef

# The base revision and the interface revision, in folders and sign-off
# configurations that the 1 GHz grade gives its own
FIX_OUT ?= $(FIX_BUILD)
ECO_FIX_OUT ?= build/top_eco_fix
FIX_SIGNOFF_CONFIG ?= signoff/lfu_top_fix.toml
ECO_FIX_SIGNOFF_CONFIG ?= signoff/lfu_top_eco_fix.toml
$(eval $(call fix_revision,fix,$(FIX_OUT),$(TOP_FINAL),$(TOP_CONSTRAINTS),fix,$(FIX_SIGNOFF_CONFIG)))
$(eval $(call fix_revision,eco-fix,$(ECO_FIX_OUT),$(ECO_FINAL),$(ECO_CONSTRAINTS),eco_fix,$(ECO_FIX_SIGNOFF_CONFIG)))
