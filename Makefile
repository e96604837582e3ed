# Peipus-SE from RTL to GDS, hand-off views and sign-off

include flow/settings.mk
include tools/tools.mk
-include flow/backend.mk
-include flow/handoff.mk
-include flow/metal_eco.mk
-include flow/part.mk
-include flow/grade.mk
-include flow/power_recovery.mk
-include flow/area_recovery.mk
-include flow/bypass.mk
-include flow/drc.mk
-include flow/gate_bypass_tests.mk
-include flow/memory_busy.mk

SIGNOFF_CONFIG = signoff/$(DESIGN_TOP).toml

.PHONY: all synth synth-by-unit floorplan place cts route eco final report views signoff \
    equivalence early check-floorplan ci-flow ci ci-block ci-eco model-test picture congestion-map clean FORCE
.DELETE_ON_ERROR:

all: final report views

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
eco: $(RESULTS)/6_eco.odb
final: $(RESULTS)/6_final.odb

$(RESULTS) $(LOGS) $(REPORTS):
	mkdir -p $@

# Stage inputs by content
# Each stage reruns when the content of its inputs changes, not their dates: the stamp below is rewritten
# only when the list of hashes differs, and the stage depends on the stamp.
define stage_inputs
$(RESULTS)/$(1).inputs: $(2) FORCE | $(RESULTS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# A part (flow/part.mk) adds its own settings file (PART_SETTINGS), which release 1.2 does not have.
PART_SETTINGS ?=
LAYOUT_SETTINGS = flow/settings.tcl $(PART_SETTINGS) $(SDC_FUNC)

$(eval $(call stage_inputs,1_synth,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl flow/settings.mk))
$(eval $(call stage_inputs,2_floorplan,$(RESULTS)/1_synth.v $(LAYOUT_SETTINGS) flow/2_floorplan.tcl flow/pin_placement.tcl flow/pdn.tcl flow/scan_swap.tcl))
$(eval $(call stage_inputs,3_place,$(RESULTS)/2_floorplan.odb $(LAYOUT_SETTINGS) flow/3_place.tcl flow/slices.tcl flow/slice_map.tcl flow/scan_stitch.tcl flow/spares.tcl))
$(eval $(call stage_inputs,4_cts,$(RESULTS)/3_place.odb $(LAYOUT_SETTINGS) flow/4_cts.tcl $(wildcard tools/hooks/4_cts.tcl)))
$(eval $(call stage_inputs,5_route,$(RESULTS)/4_cts.odb $(LAYOUT_SETTINGS) flow/5_route.tcl))
$(eval $(call stage_inputs,5_route_spef,$(RESULTS)/5_route.odb flow/settings.tcl flow/extract.tcl))
$(eval $(call stage_inputs,6_eco,$(RESULTS)/5_route.odb $(RESULTS)/5_route.spef $(LAYOUT_SETTINGS) flow/6_eco.tcl flow/slice_map.tcl $(wildcard tools/hooks/6_eco.tcl)))
$(eval $(call stage_inputs,6_final,$(RESULTS)/6_eco.odb $(LAYOUT_SETTINGS) flow/6_final.tcl flow/gds_merge.py))
$(eval $(call stage_inputs,6_final_spef,$(RESULTS)/6_final.odb flow/settings.tcl flow/extract.tcl))
$(eval $(call stage_inputs,6_report,$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(LAYOUT_SETTINGS) flow/6_report.tcl))
$(eval $(call stage_inputs,views,$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(LAYOUT_SETTINGS) $(SDC_SCAN_SHIFT) flow/views.tcl $(wildcard tools/hooks/views.tcl)))

# Synthesis
# It reads a copy of the RTL, which the equivalence check reads too, so that both see the same text.
$(RESULTS)/1_synth.v: $(RESULTS)/1_synth.inputs | $(LOGS) $(REPORTS)
	@echo "synthesis, log in $(LOGS)/1_synth.log"
	@rm -rf $(RESULTS)/rtl && mkdir -p $(RESULTS)/rtl && cp $(RTL_FILES) $(RESULTS)/rtl/
	@$(synth_command) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@cp $(SDC_FUNC) $(RESULTS)/1_synth.sdc

# Cells of each unit, from a build that keeps the modules apart
synth-by-unit: $(RESULTS)/1_synth.v | $(REPORTS)
	@echo "synthesis by unit, report in $(REPORTS)/synth_by_unit.rpt"
	@$(synth_by_unit_command) > $(REPORTS)/synth_by_unit.rpt 2>&1 || { tail -20 $(REPORTS)/synth_by_unit.rpt; exit 1; }

# Layout stages
# A constraint that names nothing is only a warning to the timer, so the log is searched for it.
$(RESULTS)/%.odb: $(RESULTS)/%.inputs | $(LOGS) $(REPORTS)
	@echo "$*, log in $(LOGS)/$*.log"
	@$(call layout_command,$*) > $(LOGS)/$*.log 2>&1 || { tail -20 $(LOGS)/$*.log; exit 1; }
	@! grep -E '$(unmatched_constraint_pattern)' $(LOGS)/$*.log

# A database given from elsewhere, such as the ECO's, is never rebuilt from a synthesis of its
# own folder. make does not pass -o to the makes that a recipe starts, so the variable does this.
ifdef GIVEN_DATABASE
$(RESULTS)/6_final.odb:
	@test -f $@ || { echo "no database $@"; exit 1; }
endif

# The same for its parasitics, where a check on a bad input is given them (GIVEN_PARASITICS)
ifdef GIVEN_PARASITICS
$(RESULTS)/6_final.spef:
	@test -f $@ || { echo "no parasitics $@"; exit 1; }
endif

# Parasitics of a routed stage, from its DEF
# The same extraction as the sign-off's (OpenRCX with the kit's rules on a database read from
# the DEF), so that repair, reports and views time what the sign-off times.
$(RESULTS)/%.spef: $(RESULTS)/%_spef.inputs | $(LOGS)
	@echo "extraction of $*, log in $(LOGS)/$*_extract.log"
	@FLOW_HOME=$(FLOW_HOME) RESULTS=$(abspath $(RESULTS)) LOGS=$(abspath $(LOGS)) REPORTS=$(abspath $(REPORTS)) \
	    EXTRACT_DEF=$(abspath $(RESULTS)/$*.def) EXTRACT_SPEF=$(abspath $@) \
	    openroad -exit -no_init -threads 1 flow/extract.tcl > $(LOGS)/$*_extract.log 2>&1 \
	    || { tail -20 $(LOGS)/$*_extract.log; exit 1; }

# Final timing on those parasitics
report: $(RESULTS)/6_report.done

$(RESULTS)/6_report.done: $(RESULTS)/6_report.inputs | $(LOGS)
	@echo "6_report, log in $(LOGS)/6_report.log"
	@$(call layout_command,6_report) > $(LOGS)/6_report.log 2>&1 || { tail -20 $(LOGS)/6_report.log; exit 1; }
	@! grep -E '$(unmatched_constraint_pattern)' $(LOGS)/6_report.log
	@touch $@

# Hand-off views, one session for each mode and corner
views: $(RESULTS)/views.done

$(RESULTS)/views.done: $(RESULTS)/views.inputs | $(LOGS)
	for mode in func scan_shift; do \
	    for corner in slow typical fast; do \
	        VIEW_MODE=$$mode VIEW_CORNER=$$corner $(call layout_command,views) > $(LOGS)/views_$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(LOGS)/views_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	touch $@

# Checks on the placed design
equivalence: $(RESULTS)/3_place.odb
	$(call equivalence_command,$(RESULTS)/3_place.v,$(shell realpath -m $(BUILD))/equivalence)

early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def

check-floorplan: $(RESULTS)/3_place.odb
	FLOW_HOME=$(FLOW_HOME) RESULTS=$(abspath $(RESULTS)) DEF=$(abspath $(RESULTS)/3_place.def) \
	    openroad -exit -no_init scripts/check_floorplan.tcl

ci-flow: place equivalence early check-floorplan

# The model's own tests, then sign-off's source checks and the flow through placement, for
# release 1.2, the 1.25 GHz grade and releases 1.4 to 1.6. After the model's tests, six
# independent branches run side by side, each in folders of its own: release 1.1's sources and
# flow, release 1.2's patched copy with its mutants, the grade, releases 1.4 and 1.5, and release
# 1.6's patched copy with the mutants of its change. Run
# one after the other, the first four took 32.5 minutes on the development machine, over CI's 20.
model-test:
	python3 model/make_cases.py --coverage > /dev/null
	python3 -m unittest discover model

ci: model-test
	$(MAKE) -j 6 ci-block ci-eco grade-ci lp-ci compact-ci ci-bypass

ci-block:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) ci-flow

ci-eco:
	$(MAKE) eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only design,bench,coverage
	$(MAKE) eco-mutants

# Whole sign-off from this checkout: the sign-off command, then the project's own checks.
# SIGNOFF_FLAGS passes options such as --record to the sign-off command.
# Release 1.1's block is signed off first, then the release 1.2 ECO on its database, which ships.
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_CONFIG = signoff/$(DESIGN_TOP)_eco.toml
signoff: final report views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory eco-synth eco || exit 1; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# Picture of the routed block for the README
# PICTURE_USED can name a tab-separated list of the spare cells that a metal-only change connected
# (columns instance and use), which are then marked. The picture fails if the list is missing or empty,
# or names a cell that is not a spare of the DEF.
# PICTURE_VT names a Vt (only SLVT) whose logic cells are marked and counted in the legend.
# PICTURE_GATES, when not empty, marks the clock gates, those in the SRAM wrappers in a colour of their own.
# PICTURE_NEW can name the change table of a functional ECO, whose added cells are then marked.
# The picture shows the database that ships, the release 1.2 ECO's, with the spares that it used.
# A speed grade's build (GRADE_SETTINGS set, as in 'make grade-picture') draws its own routed
# database instead, to doc/BUILD_layout.png, with its SLVT cells marked.
ifeq ($(PART_SETTINGS),)
PICTURE_DATABASE ?= $(ECO_RESULTS)/6_final.odb
PICTURE_DEF ?= $(ECO_RESULTS)/6_final.def
PICTURE_OUT ?= doc/peipus_se_layout.png
PICTURE_USED ?= $(ECO_RESULTS)/spare_use.tsv
PICTURE_VT ?=
else
PICTURE_DATABASE ?= $(RESULTS)/6_final.odb
PICTURE_DEF ?= $(RESULTS)/6_final.def
PICTURE_OUT ?= doc/$(notdir $(BUILD))_layout.png
PICTURE_USED ?=
PICTURE_VT ?= SLVT
PICTURE_SLICES ?=
PICTURE_NEW ?=
endif

picture: $(PICTURE_DATABASE)
	klayout -zz -r scripts/layout_picture.py -rd def=$(PICTURE_DEF) -rd out=$(PICTURE_OUT) \
	    $(if $(PICTURE_USED),-rd used=$(PICTURE_USED)) $(if $(PICTURE_VT),-rd vt=$(PICTURE_VT)) \
	    $(if $(PICTURE_GATES),-rd gates=1) $(if $(PICTURE_SLICES),-rd slices=$(PICTURE_SLICES)) \
	    $(if $(PICTURE_NEW),-rd new=$(PICTURE_NEW))

# Congestion map of the placed block's global route on one layer (M6 by default), as a picture in
# the reports. The router's own route stops on overflow, so this one is allowed to keep it.
CONGESTION_LAYER ?= M6
congestion-map: $(RESULTS)/4_cts.odb | $(REPORTS)
	DEF=$(abspath $(RESULTS)/4_cts.def) LAYER=$(CONGESTION_LAYER) OUT_CSV=$(abspath $(REPORTS))/congestion_$(CONGESTION_LAYER).csv \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_CORES) -gui scripts/congestion_heatmap.tcl \
	    > $(LOGS)/congestion_map.log 2>&1
	python3 scripts/congestion_map.py $(REPORTS)/congestion_$(CONGESTION_LAYER).csv $(RESULTS)/4_cts.def \
	    $(REPORTS)/congestion_$(CONGESTION_LAYER).png

clean:
	rm -rf $(BUILD)

FORCE:
