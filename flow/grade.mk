# Release 1.3: the 1.25 GHz speed grade of release 1.2, in release 1.2's outline
#
# The grade is its own build of release 1.2's sources: a copy of the frozen RTL, testbench, model
# and cases with release 1.2's patches and then the grade's own RTL patches for speed (grade/speed/)
# applied. It runs the same stage scripts as release 1.2 in its own build folder, with its own
# constraints and the settings of flow/grade_1250mhz.tcl. 'make grade-TARGET' runs TARGET of this
# Makefile on the grade, such as grade-place, grade-final, grade-checks or grade-handoff.

GRADE = $(DESIGN_TOP)_1250mhz
GRADE_BUILD = build/$(GRADE)
GRADE_RESULTS = $(GRADE_BUILD)/results
GRADE_SOURCE = $(GRADE_BUILD)/source
GRADE_PATCHES = $(ECO_PATCHES) $(sort $(wildcard grade/speed/*.patch))
GRADE_SIGNOFF_CONFIG = signoff/$(GRADE).toml
GRADE_SETTINGS_FILE = flow/grade_1250mhz.tcl
GRADE_SDC_FUNC = constraints/$(GRADE)_func.sdc
GRADE_SDC_SCAN_SHIFT = constraints/$(GRADE)_scan_shift.sdc

# The abstract of release 1.2, which the grade's must equal line for line
GRADE_BASE_LEF = $(ECO_RESULTS)/$(DESIGN_TOP).lef

grade_make = FLOW_GRADE_SETTINGS=$(abspath $(GRADE_SETTINGS_FILE)) FLOW_SDC_SCAN_SHIFT=$(abspath $(GRADE_SDC_SCAN_SHIFT)) \
    $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) RTL_FILES="$(addprefix $(GRADE_SOURCE)/,$(RTL_FILES))" \
    SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SCAN_SHIFT=$(GRADE_SDC_SCAN_SHIFT) GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) \
    SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) DESIGN_JSON=grade/design.json HANDOFF_DATABASE=block \
    SIGNOFF_PARASITICS=build/signoff/$(GRADE)/parasitics HANDOFF_BASE_LEF=$(GRADE_BASE_LEF) \
    LIBERTY_KINDER_PS=3

.PHONY: grade grade-source grade-signoff grade-ci grade-mutants grade-check-floorplan-final grade-reset-check

# Sources of the grade
$(GRADE_RESULTS)/source.inputs: $(ECO_SOURCE_FILES) $(GRADE_PATCHES) FORCE
	@mkdir -p $(GRADE_RESULTS)
	@sha256sum $(ECO_SOURCE_FILES) $(GRADE_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_SOURCE)/applied: $(GRADE_RESULTS)/source.inputs
	@$(call patched_copy,$(GRADE_SOURCE),$(GRADE_PATCHES))

grade-source: $(GRADE_SOURCE)/applied

# The grade through final timing and views
grade: grade-source
	@$(grade_make) final report views

# Sign-off of the grade, then its own checks, on one routed database
grade-signoff: grade
	status=0; \
	signoff run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grade-checks grade-check-floorplan-final || status=1; \
	exit $$status

# The grade's checks in CI: its sources, the flow through placement, equivalence, the early
# sign-off and the floorplan check
grade-ci: grade-source
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench,coverage
	@$(grade_make) ci-flow

# Mutants of the grade's RTL changes for speed, each built in its own copy of the grade's sources
GRADE_MUTANTS ?= $(wildcard grade/mutants/*.patch)

grade-mutants: $(GRADE_SOURCE)/applied
	@rm -rf $(GRADE_BUILD)/mutants && mkdir -p $(GRADE_BUILD)/mutants
	@sh scripts/eco_mutants.sh grade/design.json $(GRADE_BUILD)/mutants $(GRADE_MUTANTS)

# Floorplan check on the grade's routed database, and the four-state reset check on its RTL
grade-check-floorplan-final: grade-source
	FLOW_HOME=$(FLOW_HOME) FLOW_GRADE_SETTINGS=$(abspath $(GRADE_SETTINGS_FILE)) RESULTS=$(abspath $(GRADE_RESULTS)) \
	    DEF=$(abspath $(GRADE_RESULTS)/6_final.def) openroad -exit -no_init scripts/check_floorplan.tcl

grade-reset-check: grade-source
	@$(MAKE) --no-print-directory -f tools/sim.mk reset-check DESIGN_JSON=grade/design.json BENCH_BUILD=$(GRADE_BUILD)/tb

# Any other target of this Makefile, run on the grade
grade-%: grade-source
	@$(grade_make) $*

# Input stream of release 1.2 against the grade's, a bounded check of both copies from one start state
.PHONY: grade-stream-in-equivalence

grade-stream-in-equivalence: eco-source grade-source
	sby -f -j 2 --prefix $(GRADE_BUILD)/stream_in_equivalence scripts/stream_in_equivalence.sby
