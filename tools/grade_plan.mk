# 1 GHz grade plan: release 1.2's final partition and base top timed with
# laypnr at the grade's constraints, alone and flat, and their failing paths
# classified by unit and class

GRADE_PLAN := build/grade_plan
GRADE_PLAN_LAYPNR ?= /usr/local/bin/laypnr
GRADE_PLAN_JOBS := 4
GRADE_PLAN_VIEWS := build/lfu_port/views
GRADE_PLAN_TOP := build/top_flow/final/lfu_top

# The layouts are read as they stand. No rule here names them as a
# prerequisite, since their own rules could then rebuild them.
GRADE_PLAN_INPUTS := $(GRADE_PLAN_VIEWS)/lfu_port.v $(GRADE_PLAN_VIEWS)/lfu_port.lef \
	$(foreach corner,slow fast,$(GRADE_PLAN_VIEWS)/lfu_port_$(corner).spef $(GRADE_PLAN_VIEWS)/lfu_port_$(corner).lib) \
	$(GRADE_PLAN_TOP).v $(GRADE_PLAN_TOP).spef

# Sessions by level, mode and corner: setup at the slow corner, hold at the
# fast one, each written as a report of the timer
GRADE_PLAN_SESSIONS := $(foreach level,port top flat,$(foreach mode,func shift,$(foreach corner,slow fast,\
	$(GRADE_PLAN)/timing/$(level).$(mode).$(corner).json)))
GRADE_PLAN_FLAT_LOGS := $(foreach run,func.slow func.fast shift.slow shift.fast,$(GRADE_PLAN)/flat/$(run).log)

# Words of a session's stem, and its corner's Liberty and check
grade_plan_level = $(word 1,$(subst ., ,$*))
grade_plan_mode = $(word 2,$(subst ., ,$*))
grade_plan_corner = $(word 3,$(subst ., ,$*))
grade_plan_kit = $(if $(filter slow,$(grade_plan_corner)),SS,FF)
grade_plan_check = $(if $(filter slow,$(grade_plan_corner)),setup,hold)

# Each level's netlists, views, parasitics and constraints
GRADE_PLAN_port_DESIGN := lfu_port
GRADE_PLAN_port_NETLISTS := $(GRADE_PLAN_VIEWS)/lfu_port.v
GRADE_PLAN_port_LEFS = $(TOP_FLAT_LEFS)
grade_plan_port_libs = $(call top_flat_libs,$(grade_plan_kit))
grade_plan_port_spef = $(GRADE_PLAN_VIEWS)/lfu_port_$(grade_plan_corner).spef
GRADE_PLAN_port_SDC := constraints/lfu_port_1ghz

GRADE_PLAN_top_DESIGN := lfu_top
GRADE_PLAN_top_NETLISTS := $(GRADE_PLAN_TOP).v
GRADE_PLAN_top_LEFS = $(TOP_FLAT_LEFS) $(GRADE_PLAN_VIEWS)/lfu_port.lef
grade_plan_top_libs = $(call top_flat_libs,$(grade_plan_kit)) $(GRADE_PLAN_VIEWS)/lfu_port_$(grade_plan_corner).lib
grade_plan_top_spef = $(GRADE_PLAN_TOP).spef
GRADE_PLAN_top_SDC := constraints/lfu_top_1ghz

GRADE_PLAN_flat_DESIGN := lfu_top
GRADE_PLAN_flat_NETLISTS := $(GRADE_PLAN_VIEWS)/lfu_port.v $(GRADE_PLAN_TOP).v
GRADE_PLAN_flat_LEFS = $(TOP_FLAT_LEFS)
grade_plan_flat_libs = $(call top_flat_libs,$(grade_plan_kit))
grade_plan_flat_spef = $(GRADE_PLAN_TOP).spef
GRADE_PLAN_flat_SDC := constraints/lfu_top_1ghz

.PHONY: grade-plan grade-plan-force
grade-plan-force:

# Time one level in one mode at one corner
$(GRADE_PLAN)/timing/%.json: grade-plan-force
	@mkdir -p $(@D)
	GRADE_LEVEL=$(grade_plan_level) GRADE_MODE=$(grade_plan_mode) GRADE_CORNER=$(grade_plan_corner) \
	GRADE_CHECK=$(grade_plan_check) GRADE_DESIGN=$(GRADE_PLAN_$(grade_plan_level)_DESIGN) \
	GRADE_SDC=$(GRADE_PLAN_$(grade_plan_level)_SDC)/$(grade_plan_mode).sdc \
	GRADE_LEFS="$(GRADE_PLAN_$(grade_plan_level)_LEFS)" GRADE_LIBS="$(grade_plan_$(grade_plan_level)_libs)" \
	GRADE_NETLISTS="$(GRADE_PLAN_$(grade_plan_level)_NETLISTS)" GRADE_SPEF=$(grade_plan_$(grade_plan_level)_spef) \
	GRADE_PORT_SPEF=$(GRADE_PLAN_VIEWS)/lfu_port_$(grade_plan_corner).spef GRADE_OUT=$@ \
		$(GRADE_PLAN_LAYPNR) -threads 1 -exit -no_init scripts/grade_timing.tcl > $(basename $@).log 2>&1 \
		|| (tail -5 $(basename $@).log; exit 1)
	@grep -h "^timing: .*worst slack" $(basename $@).log | sed "s/^timing:/timing: $*,/"

# Time both levels flat with the project's flat timing script. Negative
# slack or skew ends it with FAIL, which is a result here: a run counts as
# made once it has measured the partitions' clock means.
$(GRADE_PLAN)/flat/%.log: grade-plan-force
	@mkdir -p $(@D)
	-FLAT_MODE=$(word 1,$(subst ., ,$*)) FLAT_CORNER=$(word 2,$(subst ., ,$*)) \
	FLAT_SDC=constraints/lfu_top_1ghz/$(word 1,$(subst ., ,$*)).sdc \
	FLAT_LIBS="$(call top_flat_libs,$(if $(filter slow,$(word 2,$(subst ., ,$*))),SS,FF))" FLAT_LEFS="$(TOP_FLAT_LEFS)" \
	FLAT_TOP_NETLIST=$(GRADE_PLAN_TOP).v FLAT_TOP_SPEF=$(GRADE_PLAN_TOP).spef \
	FLAT_PORT_NETLIST=$(GRADE_PLAN_VIEWS)/lfu_port.v FLAT_PORT_SPEF=$(GRADE_PLAN_VIEWS)/lfu_port_$(word 2,$(subst ., ,$*)).spef \
	FLAT_REPORT=$(basename $@).rpt \
		$(GRADE_PLAN_LAYPNR) -threads 1 -exit -no_init scripts/flat_timing.tcl > $@ 2>&1
	@grep -q "^flat: all registers" $@ && tail -1 $@ | grep -q "^flat: " \
		|| (tail -5 $@; echo "grade-plan: flat $* did not finish"; exit 1)

# Time everything, four sessions at a time, then classify the failing paths
grade-plan:
	@for file in $(GRADE_PLAN_INPUTS); do \
		test -f $$file || { echo "grade-plan: no file $$file"; exit 1; }; \
	done
	$(MAKE) --no-print-directory -j $(GRADE_PLAN_JOBS) $(GRADE_PLAN_SESSIONS) $(GRADE_PLAN_FLAT_LOGS)
	set -o pipefail; grep -h "^flat:" $(GRADE_PLAN_FLAT_LOGS) | tee $(GRADE_PLAN)/flat.log
	set -o pipefail; python3 scripts/grade_paths.py $(GRADE_PLAN_SESSIONS) --out $(GRADE_PLAN)/paths | tee $(GRADE_PLAN)/paths.log
