# Late change: patched copies of the top's RTL and bench, their synthesis with gatesyn and the compare points with eqcheck

FIX_BUILD ?= build/top_fix
# The late change's top, laid out by the rules of tools/fix.mk
FIX_TOP_BUILD ?= build/top_fix_flow
FIX_BASE_DESIGN ?= designs/lfu_top.json
FIX_STAMPS := $(FIX_BUILD)/stamps
FIX_RTL_DIR := $(FIX_BUILD)/rtl
FIX_TB_DIR := $(FIX_BUILD)/tb
FIX_SYNTH := $(FIX_BUILD)/synth
FIX_NETLIST := $(FIX_SYNTH)/lfu_top.v
FIX_DESIGN := $(FIX_BUILD)/lfu_top.json
# The RTL that is copied, which a layout of the patched copies passes on
# from its parent make, since its own TOP_RTL names the copies
FIX_FROM_RTL ?= $(TOP_RTL)
FIX_RTL := $(addprefix $(FIX_RTL_DIR)/,$(notdir $(FIX_FROM_RTL)))
FIX_TB_FILES := tb/lfu_model.sv tb/lfu_tb.sv
FIX_TB := $(addprefix $(FIX_BUILD)/,$(FIX_TB_FILES))
FIX_RTL_PATCH := eco/core_regs.patch
FIX_TB_PATCH := eco/testbench.patch
# No run is added: the bench holds twelve runs at most, so the floor's checks
# run inside the existing registers run
FIX_PLUSARG :=

.PHONY: fix-rtl fix-tb fix-synth fix-design fix-points fix-points-synth fix-points-eco fix-points-same fix-points-bad

# Fail at once when a patch is missing, so that no copy goes unpatched
$(FIX_RTL_PATCH) $(FIX_TB_PATCH):
	@echo "patch: $@ is missing, so its patched copies can't be made"
	@exit 1

# Copy files under FIX_BUILD and apply one patch to the copies. patch runs
# with no fuzz, so a hunk that does not match exactly fails the rule, and
# a patch that touches no file or a file outside its own list fails too.
# $(1) files, $(2) patch, $(3) log, $(4) files that the patch may touch
define fix_apply
	rm -rf $(addprefix $(FIX_BUILD)/,$(sort $(dir $(1))))
	mkdir -p $(addprefix $(FIX_BUILD)/,$(sort $(dir $(1))))
	for file in $(1); do cp $$file $(FIX_BUILD)/$$file || exit 1; done
	patch -p1 -d $(FIX_BUILD) --fuzz=0 --no-backup-if-mismatch --forward --reject-file=- \
		-i $(abspath $(2)) > $(3).new 2>&1 || (cat $(3).new; echo "patch: $(2) does not apply cleanly"; exit 1)
	sed -n 's/^patching file //p' $(3).new | sort > $(3).files
	test -s $(3).files || (cat $(3).new; echo "patch: $(2) patched no file"; exit 1)
	for file in $$(cat $(3).files); do \
		case " $(4) " in *" $$file "*) ;; *) echo "patch: $(2) touches $$file, outside $(4)"; exit 1;; esac; \
	done
	mv $(3).new $(3)
endef

# Copy the top's RTL and patch core_regs.v
$(eval $(call top_stamp,$(FIX_STAMPS)/rtl.sha,$(FIX_FROM_RTL) $(FIX_RTL_PATCH),))

$(FIX_RTL_DIR)/patch.log: $(FIX_STAMPS)/rtl.sha
	@$(call fix_apply,$(FIX_FROM_RTL),$(FIX_RTL_PATCH),$(FIX_BUILD)/rtl_patch.log,rtl/core_regs.v)
	@mv $(FIX_BUILD)/rtl_patch.log $@
	@mv $(FIX_BUILD)/rtl_patch.log.files $@.files
	@echo "patch: copied $(words $(FIX_FROM_RTL)) RTL files to $(FIX_RTL_DIR) and applied $(FIX_RTL_PATCH) to $$(paste -sd' ' $@.files)"

$(FIX_RTL): $(FIX_RTL_DIR)/patch.log

fix-rtl: $(FIX_RTL_DIR)/patch.log

# Copy the bench and model and apply the bench patch
$(eval $(call top_stamp,$(FIX_STAMPS)/tb.sha,$(FIX_TB_FILES) $(FIX_TB_PATCH),))

$(FIX_TB_DIR)/patch.log: $(FIX_STAMPS)/tb.sha
	@$(call fix_apply,$(FIX_TB_FILES),$(FIX_TB_PATCH),$(FIX_BUILD)/tb_patch.log,$(FIX_TB_FILES))
	@mv $(FIX_BUILD)/tb_patch.log $@
	@mv $(FIX_BUILD)/tb_patch.log.files $@.files
	@echo "patch: copied $(FIX_TB_FILES) to $(FIX_TB_DIR) and applied $(FIX_TB_PATCH) to $$(paste -sd' ' $@.files)"

$(FIX_TB): $(FIX_TB_DIR)/patch.log

fix-tb: $(FIX_TB_DIR)/patch.log

# Synthesize the patched top with the base's script and settings
$(eval $(call top_stamp,$(FIX_STAMPS)/synth.sha,$(FIX_RTL) $(TOP_PORT_LIB) $(TOP_SDC) tools/top_synth.tcl,$(TOP_SYNTH_THREADS)))

$(FIX_NETLIST): $(FIX_STAMPS)/synth.sha
	mkdir -p $(FIX_SYNTH)
	@echo "synthesis: patched top from $(FIX_RTL_DIR), log in $(FIX_SYNTH)/synth.log"
	THREADS=$(TOP_SYNTH_THREADS) TOP_SDC=$(TOP_SDC) $(GATESYN) tools/top_synth.tcl $(FIX_SYNTH) $(TOP_PORT_LIB) $(FIX_RTL) \
		> $(FIX_SYNTH)/synth.log 2>&1 || (tail -30 $(FIX_SYNTH)/synth.log; exit 1)
	grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(FIX_SYNTH)/synth.log

fix-synth: $(FIX_NETLIST)

# Write the changed revision's design description
$(eval $(call top_stamp,$(FIX_STAMPS)/design.sha,$(FIX_BASE_DESIGN) scripts/patched_design.py $(FIX_RTL) $(FIX_TB),$(FIX_PLUSARG)))

$(FIX_DESIGN): $(FIX_STAMPS)/design.sha
	python3 scripts/patched_design.py $(FIX_BASE_DESIGN) $@ --copies $(FIX_RTL) $(FIX_TB) --model $(FIX_TB_DIR)/lfu_model.sv \
		$(addprefix --plusarg=,$(FIX_PLUSARG))

fix-design: $(FIX_DESIGN)

# Compare points at which a changed netlist differs from its start. eqcheck
# pairs the registers by name and sweeps once, listing every point that it
# can't prove equal; the list must be exactly POINTS_EXPECTED. Scan enable is
# held low and the scan outputs are left out, since two layouts stitch their
# chains in their own orders. Each run
# works in its own real folder, since eqcheck refuses paths through links.
POINTS_START ?= $(TOP_FINAL).v
POINTS_CHANGED ?= $(FIX_TOP_BUILD)/final/lfu_top.v
POINTS_EXPECTED ?= eco/changed_points.txt
POINTS_OUT ?= $(FIX_BUILD)/points/final

fix-points: $(POINTS_START) $(POINTS_CHANGED) $(POINTS_EXPECTED) $(TOP_PORT_LIB) tools/fix_points.yaml tools/fix_points.py
	rm -rf $(POINTS_OUT)
	mkdir -p $(POINTS_OUT)/in
	for design in start:$(POINTS_START) changed:$(POINTS_CHANGED); do \
		sed -e 's/^\(\s*\)output \[18:0\] scan_out;/\1wire [18:0] scan_out;/' -e '/^module lfu_top/,/);/s/\bscan_out,\s*//' \
			$${design#*:} > $(POINTS_OUT)/in/$${design%%:*}.v || exit 1; \
	done
	cp $(TOP_PORT_LIB) $(POINTS_OUT)/in/lfu_port.lib
	cp tools/fix_points.yaml $(POINTS_OUT)/job.yaml
	@echo "points: $(POINTS_CHANGED) against $(POINTS_START), log in $(POINTS_OUT)/run.log"
	cd $$(realpath $(POINTS_OUT)) && { $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	grep -h "Verdict" $(POINTS_OUT)/run.log || true
	python3 tools/fix_points.py $(POINTS_OUT)/report.json $(POINTS_EXPECTED) --exit-code $$(cat $(POINTS_OUT)/exit_code)

# Base synthesis against the patched synthesis
fix-points-synth: $(TOP_NETLIST) $(FIX_NETLIST)
	$(MAKE) --no-print-directory fix-points POINTS_START=$(TOP_NETLIST) POINTS_CHANGED=$(FIX_NETLIST) \
		POINTS_OUT=$(FIX_BUILD)/points/synth

# Interface revision against the same change on it
fix-points-eco:
	$(MAKE) --no-print-directory fix-points POINTS_START=$(ECO_FINAL).v POINTS_CHANGED=$(ECO_FIX_OUT)/final/lfu_top.v \
		POINTS_OUT=$(ECO_FIX_OUT)/points/final

# A netlist against itself must list no point
fix-points-same:
	$(MAKE) --no-print-directory fix-points POINTS_START=$(TOP_FINAL).v POINTS_CHANGED=$(TOP_FINAL).v \
		POINTS_EXPECTED=tests/cases/points/none.txt POINTS_OUT=$(FIX_BUILD)/points/same

# Show the check refusing a list with one point left out
fix-points-bad: $(TOP_NETLIST) $(FIX_NETLIST)
	! $(MAKE) --no-print-directory fix-points POINTS_START=$(TOP_NETLIST) POINTS_CHANGED=$(FIX_NETLIST) \
		POINTS_EXPECTED=tests/cases/points/missing_one.txt POINTS_OUT=$(FIX_BUILD)/points/bad
	@echo "points: the list without one point was refused, as it must be"
