# Hand-off views of every level, with laypnr as the timer

HANDOFF := build/handoff
HANDOFF_TIMER ?= $(LAYPNR)
HANDOFF_THREADS ?= 2
HANDOFF_RCX := $(ASAP7_DIR)/rcx_patterns.rules
HANDOFF_MODES := func shift
TCLSH ?= tclsh

# Rewrite a stamp only when the content of its inputs changes, so that make
# redoes a view for a new content and never for a new date alone.
# $(1) stamp, $(2) files, which are brought up to date first, $(3) settings
define handoff_stamp
$(1): handoff-force $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $$@ changed"; fi
endef

.PHONY: handoff handoff-force handoff-tests
handoff-force:

# Run one timer session, keeping its log
# $(1) environment, $(2) script, $(3) log
handoff_session = $(1) $(HANDOFF_TIMER) -threads $(HANDOFF_THREADS) -exit $(2) > $(3) 2>&1 || { tail -5 $(3); exit 1; }

# Top libraries of one corner: cells, SRAMs and the partition's view
# $(1) Liberty corner (SS or FF), $(2) corner name
handoff_top_libs = $(call top_flat_libs,$(1)) $(TOP_PORT_VIEWS)/lfu_port_$(2).lib

# Constraints of one mode. Each corner's session writes the mode's
# constraints as the timer holds them, with every port budget counting from
# a register of that corner, and the two are merged. The merged file is
# then read alone, without the sign-off helper, at each corner and its
# slacks compared with those of the original constraints.
# $(1) level, $(2) design, $(3) final database, $(4) GDS (unused here),
# $(5) constraints folder, $(6) output folder, $(7) slow libraries,
# $(8) fast libraries, $(9) mode
define handoff_mode
$(eval $(call handoff_stamp,$(6)/stamps/$(9).sha,$(3) $(5)/$(9).sdc $(6)/$(1).v $(6)/$(1)_slow.spef $(6)/$(1)_fast.spef \
  flow/common/write_handoff_sdc.tcl flow/common/merge_handoff_sdc.tcl scripts/check_handoff_sdc.tcl,$(7) $(8)))

$(6)/$(1)_$(9).sdc: $(6)/stamps/$(9).sha
	@mkdir -p $(6)/work
	@echo "handoff: $(1) $(9) constraints, logs in $(6)/work"
	@$(call handoff_session,env -u SCAN_ENABLE_FREE SDC_CORNER=slow SDC_LIBS="$(7)" SDC_DB=$(3) \
	  SDC_SPEF=$(6)/$(1)_slow.spef SDC_IN=$(5)/$(9).sdc SDC_OUT=$(6)/work/$(9)_slow.sdc,flow/common/write_handoff_sdc.tcl,$(6)/work/$(9)_slow.log)
	@$(call handoff_session,env -u SCAN_ENABLE_FREE SDC_CORNER=fast SDC_LIBS="$(8)" SDC_DB=$(3) \
	  SDC_SPEF=$(6)/$(1)_fast.spef SDC_IN=$(5)/$(9).sdc SDC_OUT=$(6)/work/$(9)_fast.sdc,flow/common/write_handoff_sdc.tcl,$(6)/work/$(9)_fast.log)
	@grep -h "^handoff:" $(6)/work/$(9)_slow.log $(6)/work/$(9)_fast.log | grep -v wrote
	@$(TCLSH) flow/common/merge_handoff_sdc.tcl $(6)/work/$(9)_slow.sdc $(6)/work/$(9)_fast.sdc $(6)/work/$(1)_$(9).sdc
	@$(call handoff_check,$(1),$(2),$(5)/$(9).sdc,$(6),$(7),slow,$(9),max)
	@$(call handoff_check,$(1),$(2),$(5)/$(9).sdc,$(6),$(8),fast,$(9),min)
	@cp $(6)/work/$(1)_$(9).sdc $$@
endef

# Read the original constraints at one corner, then the hand-off ones alone,
# and compare the side that the corner signs off
# $(1) level, $(2) design, $(3) output folder, $(4) libraries, $(5) corner, $(6) mode
handoff_check_env = CHECK_LABEL="$(1) $(6) $(5)" CHECK_LIBS="$(4)" CHECK_NETLIST=$(3)/$(1).v CHECK_DESIGN=$(2) \
  CHECK_SPEF=$(3)/$(1)_$(5).spef CHECK_TABLE=$(3)/work/$(6)_$(5).slack
# $(1) level, $(2) design, $(3) original constraints, $(4) output folder,
# $(5) libraries, $(6) corner, $(7) mode, $(8) side
define handoff_check
$(call handoff_session,$(call handoff_check_env,$(1),$(2),$(4),$(5),$(6),$(7)) CHECK_ROLE=reference \
  CHECK_SDC=$(3),scripts/check_handoff_sdc.tcl,$(4)/work/$(7)_$(6)_reference.log) && \
$(call handoff_session,$(call handoff_check_env,$(1),$(2),$(4),$(5),$(6),$(7)) CHECK_ROLE=handoff \
  CHECK_SDC=$(4)/work/$(1)_$(7).sdc CHECK_SIDES=$(8),scripts/check_handoff_sdc.tcl,$(4)/work/$(7)_$(6)_check.log) && \
grep -h "^handoff-check: \(setup,\|hold,\|PASS\)" $(4)/work/$(7)_$(6)_check.log; \
grep -q "^handoff-check: PASS" $(4)/work/$(7)_$(6)_check.log
endef

# Views of one level: GDS, abstract, timing models and parasitics at the
# slow and fast corners, netlist, and the constraints of each mode. The
# timing models are written one corner a session, from the functional
# constraints without port drivers and derates, with scan enable free so
# that they time the chains too.
# $(1) level, $(2) design, $(3) final database, $(4) GDS, $(5) constraints
# folder, $(6) output folder, $(7) slow libraries, $(8) fast libraries
define handoff_level
HANDOFF_LEVELS += $(1)

$(4): $(3)
$(eval $(call handoff_stamp,$(6)/stamps/gds.sha,$(4),))

$(6)/$(1).gds: $(6)/stamps/gds.sha
	@mkdir -p $$(@D)
	@cp $(4) $$@
	@echo "handoff: wrote $$@"

$(eval $(call handoff_stamp,$(6)/stamps/views.sha,$(3) $(5)/func.sdc flow/common/write_views.tcl flow/common/flatten_sdc.tcl $(7) $(8),))

$(6)/$(1).lef: $(6)/stamps/views.sha
	@mkdir -p $(6)/work
	@$(TCLSH) flow/common/flatten_sdc.tcl $(5)/func.sdc | grep -v "^set_driving_cell\|^set_timing_derate" > $(6)/work/views.sdc
	@echo "handoff: $(1) views, logs in $(6)/work"
	@$(call handoff_session,SCAN_ENABLE_FREE=1 VIEW_DB=$(3) VIEW_SDC=$(6)/work/views.sdc VIEW_RCX=$(HANDOFF_RCX) \
	  VIEW_LIBS="$(7)" VIEW_LIB=$(6)/$(1)_slow.lib VIEW_SPEF=$(6)/$(1)_slow.spef VIEW_LEF=$$@.new \
	  VIEW_NETLIST=$(6)/$(1).v,flow/common/write_views.tcl,$(6)/work/views_slow.log)
	@$(call handoff_session,SCAN_ENABLE_FREE=1 VIEW_DB=$(3) VIEW_SDC=$(6)/work/views.sdc VIEW_RCX=$(HANDOFF_RCX) \
	  VIEW_LIBS="$(8)" VIEW_LIB=$(6)/$(1)_fast.lib VIEW_SPEF=$(6)/$(1)_fast.spef,flow/common/write_views.tcl,$(6)/work/views_fast.log)
	@grep -h "^views:" $(6)/work/views_slow.log $(6)/work/views_fast.log | sed 's/\.new$$$$//'
	@mv $$@.new $$@

$(6)/$(1)_slow.lib $(6)/$(1)_fast.lib $(6)/$(1)_slow.spef $(6)/$(1)_fast.spef $(6)/$(1).v: $(6)/$(1).lef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(mode))))

.PHONY: handoff-$(1)
handoff-$(1): $(6)/$(1).gds $(6)/$(1).lef $(foreach mode,$(HANDOFF_MODES),$(6)/$(1)_$(mode).sdc)
endef

# The partition, the base top and, once its constraints are there, the
# interface ECO's top
$(eval $(call handoff_level,lfu_port,lfu_port,$(PORT_FINAL_DB),$(PORT_GDS),constraints/lfu_port,$(HANDOFF)/lfu_port,\
  $(call port_libs,SS),$(call port_libs,FF)))

$(eval $(call handoff_level,lfu_top,lfu_top,$(TOP_FINAL_DB),$(TOP_FINAL).gds,constraints/lfu_top,$(HANDOFF)/lfu_top,\
  $(call handoff_top_libs,SS,slow),$(call handoff_top_libs,FF,fast)))

HANDOFF_ECO_FINAL ?= build/top_eco/final/lfu_top
ifneq ($(wildcard constraints/lfu_top_eco/func.sdc),)
$(eval $(call handoff_level,lfu_top_eco,lfu_top,$(HANDOFF_ECO_FINAL).odb,$(HANDOFF_ECO_FINAL).gds,constraints/lfu_top_eco,$(HANDOFF)/lfu_top_eco,\
  $(call handoff_top_libs,SS,slow),$(call handoff_top_libs,FF,fast)))
endif

# The metal-only change of release 1.2 on the base top and on the interface
# ECO's top
HANDOFF_FIX_FINAL ?= build/top_fix/final/lfu_top
$(eval $(call handoff_level,lfu_top_fix,lfu_top,$(HANDOFF_FIX_FINAL).odb,$(HANDOFF_FIX_FINAL).gds,constraints/lfu_top,$(HANDOFF)/lfu_top_fix,\
  $(call handoff_top_libs,SS,slow),$(call handoff_top_libs,FF,fast)))

HANDOFF_ECO_FIX_FINAL ?= build/top_eco_fix/final/lfu_top
ifneq ($(wildcard constraints/lfu_top_eco/func.sdc),)
$(eval $(call handoff_level,lfu_top_eco_fix,lfu_top,$(HANDOFF_ECO_FIX_FINAL).odb,$(HANDOFF_ECO_FIX_FINAL).gds,constraints/lfu_top_eco,$(HANDOFF)/lfu_top_eco_fix,\
  $(call handoff_top_libs,SS,slow),$(call handoff_top_libs,FF,fast)))
endif

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# Show the constraint check failing on bad hand-off constraints
handoff-tests: $(HANDOFF)/lfu_port/lfu_port_func.sdc
	@TIMER="$(HANDOFF_TIMER) -threads $(HANDOFF_THREADS)" LIBS="$(call port_libs,SS)" \
	  scripts/test_check_handoff_sdc.sh $(HANDOFF)/lfu_port lfu_port constraints/lfu_port/func.sdc
