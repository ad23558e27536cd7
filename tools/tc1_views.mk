# Hand-off views of the one-class derivative's three levels, named after
# them, made only where the 850 MHz folders are in use

ifeq ($(PORT_BUILD)$(TOP_BUILD),build/lfu_portbuild/top_flow)

TC1_ECO_BUILD := build/top_1tc_eco
TC1_HANDOFF_LEVELS := lfu_port_1tc lfu_top_1tc lfu_top_1tc_eco
HANDOFF_CORRELATION_APART += $(TC1_HANDOFF_LEVELS)

.PHONY: tc1-force
tc1-force:

$(TC1_PORT_BUILD)/final/final.odb: tc1-force
	$(MAKE) --no-print-directory port-1tc-final

$(TC1_TOP_BUILD)/final/lfu_top.odb: tc1-force
	$(MAKE) --no-print-directory top-1tc-final

$(TC1_ECO_BUILD)/final/lfu_top.odb: tc1-force
	$(MAKE) --no-print-directory eco-1tc-final

# Top libraries of one corner: cells, the derivative's SRAMs and its
# partition's view. The view already holds the partition's derates in its
# checks, and the hand-off rule writes the top's models from the
# partition's hand-off model in its place, which holds the same.
# $(1) Liberty corner (SS or FF), $(2) corner name
TC1_TOP_SRAMS := fakeram7_128x64 fakeram7_64x28
tc1_top_libs = $(filter-out $(addprefix $(TOP_FLAT_LIB_DIR)/,$(addsuffix .lib,$(TOP_SRAMS))),$(call top_flat_libs,$(1))) \
  $(addprefix $(TOP_FLAT_LIB_DIR)/,$(addsuffix .lib,$(TC1_TOP_SRAMS))) $(TC1_PORT_BUILD)/views/lfu_port_$(2).lib

$(eval $(call handoff_level,lfu_port_1tc,lfu_port,$(TC1_PORT_BUILD)/final/final.odb,\
  $(TC1_PORT_BUILD)/orfs/results/asap7/lfu_port/base/6_final.gds,constraints/lfu_port_1tc,$(HANDOFF)/lfu_port_1tc,\
  $(call port_libs,SS),$(call port_libs,FF)))

$(eval $(call handoff_level,lfu_top_1tc,lfu_top,$(TC1_TOP_BUILD)/final/lfu_top.odb,\
  $(TC1_TOP_BUILD)/final/lfu_top.gds,constraints/lfu_top_1tc,$(HANDOFF)/lfu_top_1tc,\
  $(call tc1_top_libs,SS,slow),$(call tc1_top_libs,FF,fast)))

$(eval $(call handoff_level,lfu_top_1tc_eco,lfu_top,$(TC1_ECO_BUILD)/final/lfu_top.odb,\
  $(TC1_ECO_BUILD)/final/lfu_top.gds,constraints/lfu_top_1tc_eco,$(HANDOFF)/lfu_top_1tc_eco,\
  $(call tc1_top_libs,SS,slow),$(call tc1_top_libs,FF,fast)))

handoff: $(addprefix handoff-,$(TC1_HANDOFF_LEVELS))

# Correlation of the derivative's hand-off models with flat timing in the
# functional and the shift mode, in a fragment of its own
.PHONY: handoff-correlation-1tc
handoff-correlation-1tc: $(addprefix handoff-correlation-,$(TC1_HANDOFF_LEVELS)) \
  $(addprefix handoff-correlation-shift-,$(TC1_HANDOFF_LEVELS))
	python3 scripts/handoff_correlation.py --limit $(HANDOFF_CORRELATION_LIMIT) --results $(HANDOFF_CORRELATION) \
	  --views $(HANDOFF) --rst doc/handoff_correlation_1tc.rst --source "$(HANDOFF_CORRELATION_SOURCE)" \
	  --modes func,shift --rule handoff-correlation-1tc $(TC1_HANDOFF_LEVELS)

endif
