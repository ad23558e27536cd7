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
	@new=$$$$(mktemp $$@.XXXXXX) && { sha256sum $(2); echo '$(3)'; } > $$$$new && \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "stamp: $$@ changed"; fi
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

# Port paths of one level timed flat and through its timing models, each
# at the slow corner for setup and the fast one for hold, under the
# functional constraints (handoff-correlation-LEVEL) or the shift ones
# (handoff-correlation-shift-LEVEL). A top is timed flat with its
# partitions' netlists and parasitics, from the folder of the partition's
# model that its libraries name.
HANDOFF_CORRELATION := $(HANDOFF)/correlation
HANDOFF_CORRELATION_LIMIT ?= 5
HANDOFF_CORRELATION_DOC ?= doc/handoff_correlation.rst
HANDOFF_CORRELATION_BEFORE ?=
HANDOFF_CORRELATION_SOURCE ?= the final layouts of this build
HANDOFF_CORRELATION_APART ?=
correlation_port_views = $(patsubst %/,%,$(dir $(filter %/lfu_port_slow.lib,$(1))))
correlation_port_files = $(if $(1),$(addprefix $(1)/,lfu_port.v lfu_port_slow.spef lfu_port_fast.spef))
# Tables of one level and mode: the functional mode's in the level's
# folder, the shift mode's in a folder below it
# $(1) level, $(2) mode
correlation_folder = $(HANDOFF_CORRELATION)/$(1)$(if $(filter-out func,$(2)),/$(2))
# $(1) level, $(2) design, $(3) constraints folder, $(4) output folder,
# $(5) corner, $(6) role, $(7) libraries, $(8) mode
correlation_env = env -u SCAN_ENABLE_FREE CORR_ROLE=$(6) CORR_LEVEL=$(1) CORR_DESIGN=$(2) CORR_CORNER=$(5) CORR_MODE=$(8) \
  CORR_SDC=$(3)/$(8).sdc CORR_LIBS="$(7)" CORR_TABLE=$(call correlation_folder,$(1),$(8))/$(6)_$(5).tsv \
  CORR_NETLIST=$(4)/$(1).v CORR_SPEF=$(4)/$(1)_$(5).spef CORR_MODEL=$(4)/$(1)_$(5).lib CORR_WORK=$(call correlation_folder,$(1),$(8))
# $(1) level, $(2) design, $(3) constraints folder, $(4) output folder,
# $(5) corner, $(6) libraries, $(7) partition views folder, $(8) mode
define correlation_sessions
	@$$(call handoff_session,$$(call correlation_env,$(1),$(2),$(3),$(4),$(5),flat,$$(filter-out %/lfu_port_$(5).lib,$(6)),$(8)) \
	  $(if $(7),CORR_PORT_NETLIST=$(7)/lfu_port.v CORR_PORT_SPEF=$(7)/lfu_port_$(5).spef),scripts/handoff_correlation.tcl,$(call correlation_folder,$(1),$(8))/flat_$(5).log)
	@$$(call handoff_session,$$(call correlation_env,$(1),$(2),$(3),$(4),$(5),model,$(6),$(8)) \
	  CORR_REFERENCES=$(call correlation_folder,$(1),$(8))/flat_$(5).tsv,scripts/handoff_correlation.tcl,$(call correlation_folder,$(1),$(8))/model_$(5).log)
endef
# Whether a top's timing derates its partitions' model arcs, in the layout's
# timer and in sign-off's, which reads the abstracts first
# $(1) level, $(2) constraints folder, $(3) output folder, $(4) slow
# libraries, $(5) partition views folder, $(6) timer's role
correlation_arc_env = ARC_LABEL="$(1) $(6)" ARC_LIBS="$(4)" ARC_NETLIST=$(3)/$(1).v ARC_SPEF=$(3)/$(1)_slow.spef \
  ARC_SDC=$(2)/func.sdc ARC_INSTANCE=u_port0 ARC_OUTPUT="sch_rsp_data[19]" ARC_INPUT="sch_req_voq[4]" \
  ARC_LEFS="$(filter-out $(FLOW_HOME)/platforms/asap7/lef/fake%,$(TOP_FLAT_LEFS)) $(call correlation_macro_lefs,$(4)) $(5)/lfu_port.lef"
# Abstracts of the macros whose libraries a level's timing reads
correlation_macro_lefs = $(patsubst %.lib,$(FLOW_HOME)/platforms/asap7/lef/%.lef,$(notdir $(filter $(TOP_FLAT_LIB_DIR)/fake%.lib,$(1))))
define correlation_arcs
	@$(call correlation_arc_env,$(1),$(2),$(3),$(4),$(5),layout) $(HANDOFF_TIMER) -threads 1 -exit \
	  scripts/model_arc_derate.tcl > $(HANDOFF_CORRELATION)/$(1)/arcs_layout.log 2>&1 || { tail -3 $(HANDOFF_CORRELATION)/$(1)/arcs_layout.log; exit 1; }
	@$(call correlation_arc_env,$(1),$(2),$(3),$(4),$(5),sign-off) $(OPENROAD) -no_init -threads 1 -exit \
	  scripts/model_arc_derate.tcl > $(HANDOFF_CORRELATION)/$(1)/arcs_signoff.log 2>&1 || { tail -3 $(HANDOFF_CORRELATION)/$(1)/arcs_signoff.log; exit 1; }
	@grep -h "^arc-derate:" $(HANDOFF_CORRELATION)/$(1)/arcs_layout.log $(HANDOFF_CORRELATION)/$(1)/arcs_signoff.log
endef

# $(1) level, $(2) design, $(3) constraints folder, $(4) output folder,
# $(5) slow libraries, $(6) fast libraries
define handoff_correlation
$(HANDOFF_CORRELATION)/$(1)/model_fast.tsv: $(4)/$(1).lef $(3)/func.sdc scripts/handoff_correlation.tcl scripts/model_arc_derate.tcl \
  $(call correlation_port_files,$(call correlation_port_views,$(5)))
	@mkdir -p $$(@D)
	@echo "correlation: $(1), logs in $$(@D)"
$(call correlation_sessions,$(1),$(2),$(3),$(4),slow,$(5),$(call correlation_port_views,$(5)),func)
$(call correlation_sessions,$(1),$(2),$(3),$(4),fast,$(6),$(call correlation_port_views,$(5)),func)
$(if $(call correlation_port_views,$(5)),$(call correlation_arcs,$(1),$(3),$(4),$(5),$(call correlation_port_views,$(5))))

.PHONY: handoff-correlation-$(1)
handoff-correlation-$(1): $(HANDOFF_CORRELATION)/$(1)/model_fast.tsv
$(if $(filter $(1),$(HANDOFF_CORRELATION_APART)),,handoff-correlation: handoff-correlation-$(1))
$(if $(filter $(1),$(HANDOFF_CORRELATION_APART)),,handoff-correlation-shift: handoff-correlation-shift-$(1))

$(call correlation_folder,$(1),shift)/model_fast.tsv: $(4)/$(1).lef $(3)/shift.sdc scripts/handoff_correlation.tcl \
  $(call correlation_port_files,$(call correlation_port_views,$(5)))
	@mkdir -p $$(@D)
	@echo "correlation: $(1) shift, logs in $$(@D)"
$(call correlation_sessions,$(1),$(2),$(3),$(4),slow,$(5),$(call correlation_port_views,$(5)),shift)
$(call correlation_sessions,$(1),$(2),$(3),$(4),fast,$(6),$(call correlation_port_views,$(5)),shift)

.PHONY: handoff-correlation-shift-$(1)
handoff-correlation-shift-$(1): $(call correlation_folder,$(1),shift)/model_fast.tsv
endef

# Table the port paths of every level, flat against the models, into the
# integration notes' fragment, and fail on a group whose model reads more
# than the limit above flat timing. HANDOFF_CORRELATION_BEFORE may name the
# folder of an earlier run to set beside this one. A level named in
# HANDOFF_CORRELATION_APART before its hand-off level is defined is tabled
# in a fragment of its own instead.
.PHONY: handoff-correlation
handoff-correlation:
	@python3 scripts/handoff_correlation.py --limit $(HANDOFF_CORRELATION_LIMIT) --results $(HANDOFF_CORRELATION) \
	  --views $(HANDOFF) --rst $(HANDOFF_CORRELATION_DOC) --source "$(HANDOFF_CORRELATION_SOURCE)" $(if $(HANDOFF_CORRELATION_BEFORE),--before $(HANDOFF_CORRELATION_BEFORE)) \
	  $(filter-out $(HANDOFF_CORRELATION_APART),$(HANDOFF_LEVELS))

# The same levels in the shift mode, into a fragment of their own
HANDOFF_CORRELATION_SHIFT_DOC ?= doc/handoff_correlation_shift.rst
.PHONY: handoff-correlation-shift
handoff-correlation-shift:
	@python3 scripts/handoff_correlation.py --limit $(HANDOFF_CORRELATION_LIMIT) --results $(HANDOFF_CORRELATION) \
	  --views $(HANDOFF) --rst $(HANDOFF_CORRELATION_SHIFT_DOC) --source "$(HANDOFF_CORRELATION_SOURCE)" \
	  --modes shift --rule handoff-correlation-shift $(filter-out $(HANDOFF_CORRELATION_APART),$(HANDOFF_LEVELS))

# Show the correlation table failing on bad timer tables of both modes,
# made from the partition's good ones, and the timer sessions on a mode that
# doesn't fit. HANDOFF_CORRELATION_TEST_LEVEL names another partition level.
HANDOFF_CORRELATION_TEST_LEVEL ?= lfu_port
.PHONY: handoff-correlation-tests
handoff-correlation-tests: $(HANDOFF_CORRELATION)/$(HANDOFF_CORRELATION_TEST_LEVEL)/model_fast.tsv \
  $(HANDOFF_CORRELATION)/$(HANDOFF_CORRELATION_TEST_LEVEL)/shift/model_fast.tsv
	@TIMER="$(HANDOFF_TIMER) -threads 1" scripts/test_handoff_correlation.sh $(HANDOFF_CORRELATION) $(HANDOFF) \
	  $(HANDOFF_CORRELATION_TEST_LEVEL) $(HANDOFF_CORRELATION_LIMIT)

# Libraries that write a level's models: a partition's view, made for the
# top's layout without derates, gives way to the partition's hand-off model
# of the same corner, whose checks hold the partition's own derates. The
# view build/NAME/views/lfu_port_slow.lib stands for the hand-off level NAME.
# $(1) libraries, $(2) corner
handoff_port_model = $(HANDOFF)/$(notdir $(patsubst %/views/lfu_port_$(2).lib,%,$(1)))/$(notdir $(patsubst %/views/lfu_port_$(2).lib,%,$(1)))_$(2).lib
handoff_model_libs = $(foreach lib,$(1),$(if $(filter %/views/lfu_port_$(2).lib,$(lib)),$(call handoff_port_model,$(lib),$(2)),$(lib)))

# Views of one level: GDS, abstract, timing models and parasitics at the
# slow and fast corners, netlist, and the constraints of each mode. The
# timing models are written one corner a session, from the functional
# constraints without port drivers, with scan enable free so that they time
# the chains too. The constraints' derates stay in, so that the models'
# setup and hold checks hold the derated clock insertion and data paths
# inside the level, which the chip's own derates can't reach.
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

$(eval $(call handoff_stamp,$(6)/stamps/views.sha,$(3) $(5)/func.sdc flow/common/write_handoff_views.tcl flow/common/write_views.tcl \
  flow/common/flatten_sdc.tcl $(call handoff_model_libs,$(7),slow) $(call handoff_model_libs,$(8),fast),))

$(6)/$(1).lef: $(6)/stamps/views.sha
	@mkdir -p $(6)/work
	@$(TCLSH) flow/common/flatten_sdc.tcl $(5)/func.sdc | grep -v "^set_driving_cell" > $(6)/work/views.sdc
	@echo "handoff: $(1) views, logs in $(6)/work"
	@$(call handoff_session,SCAN_ENABLE_FREE=1 VIEW_DB=$(3) VIEW_SDC=$(6)/work/views.sdc VIEW_RCX=$(HANDOFF_RCX) \
	  VIEW_LIBS="$(call handoff_model_libs,$(7),slow)" VIEW_LIB=$(6)/$(1)_slow.lib VIEW_SPEF=$(6)/$(1)_slow.spef VIEW_LEF=$$@.new \
	  VIEW_NETLIST=$(6)/$(1).v,flow/common/write_handoff_views.tcl,$(6)/work/views_slow.log)
	@$(call handoff_session,SCAN_ENABLE_FREE=1 VIEW_DB=$(3) VIEW_SDC=$(6)/work/views.sdc VIEW_RCX=$(HANDOFF_RCX) \
	  VIEW_LIBS="$(call handoff_model_libs,$(8),fast)" VIEW_LIB=$(6)/$(1)_fast.lib VIEW_SPEF=$(6)/$(1)_fast.spef,flow/common/write_handoff_views.tcl,$(6)/work/views_fast.log)
	@grep -h "^views:" $(6)/work/views_slow.log $(6)/work/views_fast.log | sed 's/\.new$$$$//'
	@mv $$@.new $$@

$(6)/$(1)_slow.lib $(6)/$(1)_fast.lib $(6)/$(1)_slow.spef $(6)/$(1)_fast.spef $(6)/$(1).v: $(6)/$(1).lef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(mode))))

.PHONY: handoff-$(1)
handoff-$(1): $(6)/$(1).gds $(6)/$(1).lef $(foreach mode,$(HANDOFF_MODES),$(6)/$(1)_$(mode).sdc)

$(eval $(call handoff_correlation,$(1),$(2),$(5),$(6),$(7),$(8)))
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

# The late change's top and its interface ECO
HANDOFF_FIX_FINAL ?= $(FIX_TOP_BUILD)/final/lfu_top
$(eval $(call handoff_level,lfu_top_fix,lfu_top,$(HANDOFF_FIX_FINAL).odb,$(HANDOFF_FIX_FINAL).gds,constraints/lfu_top,$(HANDOFF)/lfu_top_fix,\
  $(call handoff_top_libs,SS,slow),$(call handoff_top_libs,FF,fast)))

HANDOFF_ECO_FIX_FINAL ?= $(ECO_FIX_OUT)/final/lfu_top
ifneq ($(wildcard constraints/lfu_top_eco/func.sdc),)
$(eval $(call handoff_level,lfu_top_eco_fix,lfu_top,$(HANDOFF_ECO_FIX_FINAL).odb,$(HANDOFF_ECO_FIX_FINAL).gds,constraints/lfu_top_eco,$(HANDOFF)/lfu_top_eco_fix,\
  $(call handoff_top_libs,SS,slow),$(call handoff_top_libs,FF,fast)))
endif

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# Show the constraint check failing on bad hand-off constraints
handoff-tests: $(HANDOFF)/lfu_port/lfu_port_func.sdc
	@TIMER="$(HANDOFF_TIMER) -threads $(HANDOFF_THREADS)" LIBS="$(call port_libs,SS)" \
	  scripts/test_check_handoff_sdc.sh $(HANDOFF)/lfu_port lfu_port constraints/lfu_port/func.sdc
