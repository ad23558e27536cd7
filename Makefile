# Link fence unit build

SHELL := /bin/bash
THREADS ?= 4
SIGNOFF ?= signoff

# Build every level and revision to its hand-off views
.DEFAULT_GOAL := all
.PHONY: all
all: handoff

-include tools/common.mk
-include tools/top.mk
-include tools/eco.mk
-include tools/patch.mk
-include tools/fix.mk
-include tools/views.mk
-include tools/grade.mk
-include tools/grade_plan.mk
-include tools/lp.mk
-include tools/tc1.mk
-include tools/tc1_views.mk
-include tools/apb_core_reset.mk

.PHONY: ci model function-top function-port signoff clean

# Run every landing check
ci:
	scripts/ci.sh

# Check the protocol models
model:
	$(MAKE) -C model

# Run the testbench, its coverage and its mutants under sign-off
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

function-top:
	$(SIGNOFF) run signoff/lfu_top.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/ci/function_top

function-port:
	$(SIGNOFF) run signoff/lfu_port.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/ci/function_port

# Run the lock, design and bench checks of the 1 GHz grade's two levels,
# which share the frozen RTL and bench, and of its late change on the
# patched copies
.PHONY: function-grade
function-grade:
	$(SIGNOFF) run signoff/lfu_port_1ghz.toml -j $(THREADS) --only lock,design,bench --out build/ci/function_port_1ghz
	$(SIGNOFF) run signoff/lfu_top_1ghz.toml -j $(THREADS) --only lock,design,bench --out build/ci/function_top_1ghz
	$(MAKE) --no-print-directory grade-run GRADE_GOALS=fix-design
	$(SIGNOFF) run signoff/lfu_top_1ghz_fix.toml -j $(THREADS) --only lock,design,bench --out build/ci/function_fix_1ghz

# Run the lock, design and bench checks of the low-power revision's two
# levels on its own RTL
.PHONY: function-lp
function-lp:
	$(SIGNOFF) run signoff/lfu_port_lp.toml -j $(THREADS) --only lock,design,bench --out build/ci/function_port_lp
	$(SIGNOFF) run signoff/lfu_top_lp.toml -j $(THREADS) --only lock,design,bench --out build/ci/function_top_lp

# Hold the low-power partition's RTL to the frozen partition's
.PHONY: check-lp-rtl
check-lp-rtl:
	python3 scripts/check_lp_rtl.py

# Run the testbench, its coverage and its mutants on the one-class
# derivative's two levels, as for the base
.PHONY: function-1tc
function-1tc:
	$(SIGNOFF) run signoff/lfu_port_1tc.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/ci/function_port_1tc
	$(SIGNOFF) run signoff/lfu_top_1tc.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/ci/function_top_1tc

# Hold the one-class bench to the locked bench with the late change's patch
.PHONY: check-tc1-bench
check-tc1-bench:
	python3 scripts/check_tc1_bench.py

# Check that every gated register file clock of the low-power revision
# rises only with its port's enable or scan_en, in the workload and core
# reset tests
.PHONY: lp-gate-edges
lp-gate-edges:
	THREADS=$(THREADS) scripts/lp_gate_edges.sh workload core_reset

# The same for the one-class derivative, whose partition has the same gates
.PHONY: tc1-gate-edges
tc1-gate-edges:
	THREADS=$(THREADS) GATE_EDGES_OUT=build/tc1_gate_edges scripts/lp_gate_edges.sh --design designs/lfu_top_1tc.json \
		workload core_reset

# Run the changed revision's bench on its patched copies
.PHONY: function-fix
function-fix: fix-design
	$(SIGNOFF) run signoff/lfu_top_fix.toml -j $(THREADS) --only lock,design,bench --out build/ci/function_fix

# Run the bench of the late change on the low-power revision, on its patched
# copies with the low-power partition's RTL
.PHONY: function-fix-lp
function-fix-lp:
	$(MAKE) --no-print-directory fix-lp-design
	$(SIGNOFF) run signoff/lfu_top_lp_fix.toml -j $(THREADS) --only lock,design,bench --out build/ci/function_fix_lp

clean:
	rm -rf build/*

# Hold the placed layouts to the floorplan and scan targets. Placement reads
# about a point under the final layout, before the tree and hold buffers, so
# its bar is 55% and the final layout's is the specification's 56%.
TARGET_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef

.PHONY: port-targets top-targets check-tests four-state

port-targets: $(PORT_PLACED)
	python3 scripts/check_targets.py $(PORT_PLACED) --lef $(TARGET_LEFS) \
		--config flow/lfu_port/config.mk --min-util 55

top-targets: $(TOP_PLACED_DB)
	python3 scripts/check_targets.py $(basename $(TOP_PLACED_DB)).def \
		--lef $(TARGET_LEFS) $(PORT_VIEWS)/lfu_port.lef --config flow/lfu_top/config.mk

# Show the target, power breakdown, low-power RTL, gated clock and one-class
# bench checks failing on bad inputs
check-tests:
	scripts/test_check_targets.sh
	scripts/test_power_breakdown.sh
	scripts/test_check_lp_rtl.sh
	scripts/test_lp_gate_edges.sh
	scripts/test_check_tc1_bench.sh

# Show the comparison of the partition's two kinds of timing view failing on
# bad views, made from its own
.PHONY: signoff-views-tests
signoff-views-tests: $(PORT_SIGNOFF_VIEWS)/arcs.log
	scripts/test_compare_view_arcs.sh $(PORT_VIEWS)/lfu_port_slow.lib $(PORT_SIGNOFF_VIEWS)/lfu_port_slow.lib

# Power breakdown of each level's sign-off run into doc/power. A level's run
# is read from build/NAME_flow/signoff, NAME being the level without its
# lfu_ prefix, unless POWER_FOLDER_<level> names another folder, and the page
# names its run by POWER_RUN_<level>, else POWER_RUN. Add a level to
# POWER_LEVELS once its sign-off run exists, or run
# power-breakdown-<level> alone.
POWER_LEVELS ?= lfu_port lfu_top lfu_port_1ghz lfu_top_1ghz lfu_port_lp lfu_top_lp lfu_port_1tc lfu_top_1tc
POWER_RUN ?= build folder of commit $(shell git rev-parse --short HEAD)

.PHONY: power-breakdown
power-breakdown: $(addprefix power-breakdown-,$(POWER_LEVELS))

# Each level's final netlist and the partition's typical view at the tops,
# from the level's own build folders
POWER_NETLIST_lfu_port = build/lfu_port/views/lfu_port.v
POWER_NETLIST_lfu_port_1ghz = build/lfu_port_1ghz/views/lfu_port.v
POWER_NETLIST_lfu_port_lp = build/lfu_port_lp/views/lfu_port.v
POWER_NETLIST_lfu_top = build/top_flow/final/lfu_top.v
POWER_NETLIST_lfu_top_1ghz = build/top_1ghz_flow/final/lfu_top.v
POWER_NETLIST_lfu_top_lp = build/top_lp_flow/final/lfu_top.v
POWER_VIEW_lfu_top = build/lfu_port/views/lfu_port_typical.lib
POWER_VIEW_lfu_top_1ghz = build/lfu_port_1ghz/views/lfu_port_typical.lib
POWER_VIEW_lfu_top_lp = build/lfu_port_lp/views/lfu_port_typical.lib
POWER_NETLIST_lfu_port_1tc = build/lfu_port_1tc/views/lfu_port.v
POWER_NETLIST_lfu_top_1tc = build/top_1tc_flow/final/lfu_top.v
POWER_VIEW_lfu_top_1tc = build/lfu_port_1tc/views/lfu_port_typical.lib
POWER_SRAMS_lfu_top_1tc = fakeram7_128x64 fakeram7_64x28

# A top's cells and its own SRAMs, then the partition's view
power_srams = $(addprefix $(TOP_FLAT_LIB_DIR)/,$(addsuffix .lib,$(1)))
power_libs = $(if $(filter lfu_top%,$(1)),$(filter-out $(call power_srams,$(TOP_SRAMS)),$(call top_flat_libs,TT)) \
  $(call power_srams,$(or $(POWER_SRAMS_$(1)),$(TOP_SRAMS))) $(POWER_VIEW_$(1)),$(call port_libs,TT))

power-breakdown-%:
	@mkdir -p doc/power
	python3 scripts/power_breakdown.py $(or $(POWER_FOLDER_$*),build/$(patsubst lfu_%,%,$*)_flow/signoff) $* \
		--libs $(call power_libs,$*) --netlist $(or $(POWER_NETLIST_FILE_$*),$(POWER_NETLIST_$*)) \
		--output doc/power/$*.rst --run "$(or $(POWER_RUN_$*),$(POWER_RUN))"

# Four-state run of the top: no control output unknown after reset
four-state:
	scripts/four_state.sh

# Check the top's constraints on its synthesized netlist
.PHONY: top-early-synth
top-early-synth:
	$(MAKE) --no-print-directory port-signoff-views
	$(MAKE) --no-print-directory top-synth
	$(MAKE) --no-print-directory top-early TOP_EARLY_INPUT=$(TOP_SYNTH)/lfu_top.v

# Own checks on the final layouts, beside sign-off
.PHONY: final-checks scan-shift-port scan-shift-top four-state-netlist top-final-targets

scan-shift-port: $(PORT_FINAL_DB)
	scripts/scan_shift.sh port $(PORT_VIEWS)/lfu_port.v

scan-shift-top: $(TOP_FINAL_DB)
	scripts/scan_shift.sh top $(TOP_FINAL).v $(PORT_VIEWS)/lfu_port.v

four-state-netlist: $(TOP_FINAL_DB)
	scripts/four_state.sh --netlist $(TOP_FINAL).v $(PORT_VIEWS)/lfu_port.v

top-final-targets: $(TOP_FINAL_DB) $(TOP_CLASSES)
	python3 scripts/check_targets.py $(TOP_FINAL).def --lef $(TARGET_LEFS) $(PORT_VIEWS)/lfu_port.lef \
		--config $(TOP_CONFIG_FILES) --grt-verdict $(TOP_BUILD)/route/judge.log \
		--buffer-classes $(TOP_BUILD)/final/buffer_classes.txt $(TOP_TARGET_ARGS)

final-checks: check-tests signoff-views-tests four-state four-state-netlist scan-shift-port scan-shift-top port-final-targets top-final-targets top-flat \
	eco-targets eco-flat eco-bus-flat eco-equiv eco-scan-shift eco-four-state fix-checks eco-fix-checks

# Own checks on the final layouts of the 1 GHz grade, with its pins held to
# the 850 MHz base's and the spares' reach reported
.PHONY: grade-final-checks
grade-final-checks:
	$(MAKE) --no-print-directory -k $(GRADE_TOP_VARS) port-final-targets top-final-targets top-flat \
		scan-shift-port scan-shift-top four-state-netlist port-spares top-spares
	$(MAKE) --no-print-directory -k grade-revision-checks

# Own checks on the grade's interface revision and late change, the frozen
# partition timed against the ECO's budgets among them
GRADE_REVISION_CHECKS = eco-targets eco-flat eco-bus-flat eco-equiv eco-scan-shift eco-four-state \
	fix-checks eco-fix-checks
.PHONY: grade-revision-checks
grade-revision-checks: grade-eco-port-slack
	$(MAKE) --no-print-directory -k $(GRADE_TOP_VARS) $(GRADE_ECO_VARS) $(GRADE_FIX_VARS) $(GRADE_REVISION_CHECKS)

# Own checks on the low-power revision's final layouts: targets with its
# pins held to the base's, flat timing, scan shift, the four-state run, the
# partition's spares and equivalence, and its RTL held to the frozen RTL.
# The late change on its top gets the checks of the other late changes.
LP_FINAL_CHECKS = port-final-targets top-final-targets top-flat scan-shift-port scan-shift-top four-state-netlist \
	port-spares port-equiv
LP_FIX_CHECKS = fix-checks
.PHONY: lp-final-checks
lp-final-checks: check-lp-rtl
	$(MAKE) --no-print-directory -k $(LP_TOP_VARS) $(LP_FIX_VARS) $(LP_FINAL_CHECKS) $(LP_FIX_CHECKS)

# Own checks on the one-class derivative's final layouts: targets, flat
# timing, scan shift, the four-state run, the spares' reach at both levels,
# the partition's equivalence, the top's routes against the partition's
# budgets, and the interface ECO's budgets, pins, count, tree and
# equivalence
TC1_FINAL_CHECKS = port-final-targets top-final-targets top-flat scan-shift-port scan-shift-top four-state-netlist \
	port-spares top-spares port-equiv
TC1_ECO_CHECKS = eco-targets eco-flat eco-bus-flat eco-equiv eco-scan-shift eco-four-state
.PHONY: tc1-final-checks
tc1-final-checks: check-lp-rtl
	status=0; \
	$(MAKE) --no-print-directory -k $(TC1_TOP_VARS) $(TC1_FINAL_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k $(TC1_TOP_VARS) $(TC1_ECO_VARS) $(TC1_ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory tc1-port-routes || status=1; \
	$(MAKE) --no-print-directory tc1-gate-edges || status=1; \
	exit $$status

# Rebuild every level of both grades, the low-power revision and the
# one-class derivative to GDS, sign it off, then run the own checks. The
# partitions sign off first, since the tops' runs read their reports. The
# tops are then laid out in three makes side by side, one for each
# partition, each start before the revisions made from it, so that no two
# makes build one layout at once. Their sign-off runs follow, SIGNOFF_JOBS
# at a time, and the own checks after them, whether every run passed or not.
# The open items are listed last.
SIGNOFF_JOBS ?= 4
SIGNOFF_TOPS := top-signoff eco-signoff fix-signoff eco-fix-signoff top-lp-signoff fix-lp-signoff \
	top-1ghz-signoff eco-1ghz-signoff fix-1ghz-signoff eco-fix-1ghz-signoff top-1tc-signoff eco-1tc-signoff
signoff:
	$(MAKE) --no-print-directory -j 4 port-signoff port-1ghz-signoff port-lp-signoff port-1tc-signoff
	{ $(MAKE) --no-print-directory top-final eco-final fix-final eco-fix-final top-lp-final fix-lp-final; } & base=$$!; \
		{ $(MAKE) --no-print-directory grade-run GRADE_GOALS="top-final eco-final fix-final eco-fix-final"; } & grade=$$!; \
		{ $(MAKE) --no-print-directory top-1tc-final eco-1tc-final; } & tc1=$$!; \
		status=0; wait $$base || status=1; wait $$grade || status=1; wait $$tc1 || status=1; exit $$status
	status=0; \
		$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(SIGNOFF_TOPS) || status=1; \
		$(MAKE) --no-print-directory -k final-checks grade-final-checks lp-final-checks tc1-final-checks || status=1; \
		$(MAKE) --no-print-directory open-items || status=1; exit $$status

# List the misses in signoff/pending and each level's sign-off verdict
SIGNOFF_REPORTS += $(PORT_SIGNOFF_OUT)/report.json $(TOP_SIGNOFF_OUT)/report.json $(ECO_SIGNOFF_OUT)/report.json \
	build/top_fix_flow/signoff/report.json build/top_eco_fix/signoff/report.json \
	build/port_1ghz_flow/signoff/report.json build/top_1ghz_flow/signoff/report.json \
	build/top_1ghz_eco/signoff/report.json build/top_1ghz_fix_flow/signoff/report.json build/top_1ghz_eco_fix/signoff/report.json \
	build/port_lp_flow/signoff/report.json build/top_lp_flow/signoff/report.json build/top_lp_fix_flow/signoff/report.json \
	build/port_1tc_flow/signoff/report.json build/top_1tc_flow/signoff/report.json build/top_1tc_eco/signoff/report.json

.PHONY: open-items
open-items:
	python3 scripts/open_items.py $(SIGNOFF_REPORTS)
