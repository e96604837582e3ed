# Parts: builds of release 1.2's sources with patches of their own
#
# A part is its own build of release 1.2's sources: a copy of the frozen RTL, testbench, model and
# cases with release 1.2's patches and then the part's own RTL patches applied. It runs the same
# stage scripts as release 1.2 in its own build folder (build/NAME), with its own constraints
# (constraints/NAME_func.sdc and NAME_scan_shift.sdc), its own design description, sign-off
# configuration (signoff/NAME.toml) and a settings file that flow/settings.tcl reads last.
# 'make PREFIX-TARGET' runs TARGET of this Makefile on the part, such as PREFIX-place,
# PREFIX-final, PREFIX-checks or PREFIX-handoff.
#
# A part sets, before '$(eval $(call part,PREFIX))':
#   PREFIX_NAME       its name, which names its build folder, constraints and configuration
#   PREFIX_PATCHES    its RTL patches, applied after release 1.2's
#   PREFIX_SETTINGS   its layout settings file
#   PREFIX_DESIGN     its design description
#   PREFIX_MUTANTS    hand-made mutants of its patches
#   PREFIX_VARS       more variables for its makes (optional)
#   PREFIX_SDC_NAME   the name of the constraints it reads, where it shares another part's (optional)
#   PREFIX_MUTANT_ENV variables for its mutant runs, such as a monitor (optional)
#   PREFIX_SIGNOFF_MORE  more targets that its sign-off runs after the own checks (optional)
#   PREFIX_CI_FLOW    the flow targets that CI runs on it (optional; by default the flow through
#                     placement, and empty for a part that starts from another's routed block)
#   PREFIX_BASE_LEF   an abstract that its own must equal, with PREFIX_BASE_LEF_SHA256 (optional; by
#                     default release 1.2's, and empty for a part with an outline of its own)

# The abstract of release 1.2, which a part's must equal line for line. Its SHA-256 is that of
# release 1.2's hand-off abstract (equal in the release 1.2 and 1.3 records), so that a clone that
# builds only a part can check its abstract; where release 1.2 is built, the files are compared too.
PART_BASE_LEF = $(ECO_RESULTS)/$(DESIGN_TOP).lef
PART_BASE_LEF_SHA256 = c8d14a0b165586397b97b5cf271a08673a037855af1aa4eb5f79a935bb050616

define part
$(1)_BUILD = build/$$($(1)_NAME)
$(1)_RESULTS = $$($(1)_BUILD)/results
$(1)_SOURCE = $$($(1)_BUILD)/source
$(1)_ALL_PATCHES = $$(ECO_PATCHES) $$($(1)_PATCHES)
$(1)_SIGNOFF_CONFIG = signoff/$$($(1)_NAME).toml
$(1)_SDC_NAME ?= $$($(1)_NAME)
$(1)_CI_FLOW ?= ci-flow
$(1)_SDC_FUNC = constraints/$$($(1)_SDC_NAME)_func.sdc
$(1)_SDC_SCAN_SHIFT = constraints/$$($(1)_SDC_NAME)_scan_shift.sdc
$(1)_BASE_LEF ?= $$(PART_BASE_LEF)
$(1)_BASE_LEF_SHA256 ?= $$(PART_BASE_LEF_SHA256)

$(1)_make = FLOW_PART_SETTINGS=$$(abspath $$($(1)_SETTINGS)) FLOW_SDC_SCAN_SHIFT=$$(abspath $$($(1)_SDC_SCAN_SHIFT)) \
    $$(MAKE) --no-print-directory BUILD=$$($(1)_BUILD) RTL_FILES="$$(addprefix $$($(1)_SOURCE)/,$$(RTL_FILES))" \
    SDC_FUNC=$$($(1)_SDC_FUNC) SDC_SCAN_SHIFT=$$($(1)_SDC_SCAN_SHIFT) PART_SETTINGS=$$($(1)_SETTINGS) \
    SIGNOFF_CONFIG=$$($(1)_SIGNOFF_CONFIG) DESIGN_JSON=$$($(1)_DESIGN) HANDOFF_DATABASE=block \
    SIGNOFF_PARASITICS=build/signoff/$$($(1)_NAME)/parasitics HANDOFF_BASE_LEF=$$($(1)_BASE_LEF) \
    HANDOFF_BASE_LEF_SHA256=$$($(1)_BASE_LEF_SHA256) LIBERTY_KINDER_PS=3 $$($(1)_VARS)

.PHONY: $(1) $(1)-source $(1)-signoff $(1)-ci $(1)-mutants $(1)-check-floorplan-final $(1)-reset-check

# Sources of the part
$$($(1)_RESULTS)/source.inputs: $$(ECO_SOURCE_FILES) $$($(1)_ALL_PATCHES) FORCE
	@mkdir -p $$($(1)_RESULTS)
	@sha256sum $$(ECO_SOURCE_FILES) $$($(1)_ALL_PATCHES) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_SOURCE)/applied: $$($(1)_RESULTS)/source.inputs
	@$$(call patched_copy,$$($(1)_SOURCE),$$($(1)_ALL_PATCHES))

$(1)-source: $$($(1)_SOURCE)/applied

# The part through final timing and views
$(1): $(1)-source
	@$$($(1)_make) final report views

# Sign-off of the part, then its own checks, on one routed database
$(1)-signoff: $(1)
	status=0; \
	signoff run $$($(1)_SIGNOFF_CONFIG) $$(SIGNOFF_FLAGS) || status=1; \
	$$(MAKE) --no-print-directory $(1)-checks $(1)-check-floorplan-final $$($(1)_SIGNOFF_MORE) || status=1; \
	exit $$$$status

# The part's checks in CI: its sources, the flow through placement, equivalence, the early
# sign-off and the floorplan check
$(1)-ci: $(1)-source
	signoff run $$($(1)_SIGNOFF_CONFIG) --only lock,design,bench,coverage
	$$(if $$($(1)_CI_FLOW),@$$($(1)_make) $$($(1)_CI_FLOW))

# Mutants of the part's RTL patches, each built in its own copy of the part's sources
$(1)-mutants: $$($(1)_SOURCE)/applied
	@rm -rf $$($(1)_BUILD)/mutants && mkdir -p $$($(1)_BUILD)/mutants
	@$$($(1)_MUTANT_ENV) sh scripts/eco_mutants.sh $$($(1)_DESIGN) $$($(1)_BUILD)/mutants $$($(1)_MUTANTS)

# Floorplan check on the part's routed database, and the four-state reset check on its RTL
$(1)-check-floorplan-final: $(1)-source
	FLOW_HOME=$$(FLOW_HOME) FLOW_PART_SETTINGS=$$(abspath $$($(1)_SETTINGS)) RESULTS=$$(abspath $$($(1)_RESULTS)) \
	    DEF=$$(abspath $$($(1)_RESULTS)/6_final.def) openroad -exit -no_init scripts/check_floorplan.tcl

$(1)-reset-check: $(1)-source
	@$$(MAKE) --no-print-directory -f tools/sim.mk reset-check DESIGN_JSON=$$($(1)_DESIGN) BENCH_BUILD=$$($(1)_BUILD)/tb

# Any other target of this Makefile, run on the part
$(1)-%: $(1)-source
	@$$($(1)_make) $$*
endef
