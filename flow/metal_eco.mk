# Metal-only ECO on a copy of the routed block, with a change script from eco/

ECO_NAME ?= eco_trial
ECO_CHANGE ?= eco/trial_inverter_pair.tcl
ECO_DIR = $(BUILD)/$(ECO_NAME)

.PHONY: eco-trial

eco-trial: $(ECO_DIR)/7_metal_eco.def

$(ECO_DIR)/7_metal_eco.def: $(RESULTS)/6_final.odb flow/7_metal_eco.tcl $(ECO_CHANGE) flow/settings.tcl flow/gds_merge.py
	@echo "metal ECO $(ECO_NAME), log in $(ECO_DIR)/7_metal_eco.log"
	@rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	@cp $(RESULTS)/6_final.odb $(ECO_DIR)/start.odb
	@cp $(RESULTS)/6_final.def $(ECO_DIR)/start.def
	@ECO_DIR=$(abspath $(ECO_DIR)) ECO_CHANGE=$(abspath $(ECO_CHANGE)) $(call layout_command,7_metal_eco) \
	    > $(ECO_DIR)/7_metal_eco.log 2>&1 || { tail -20 $(ECO_DIR)/7_metal_eco.log; exit 1; }

# Release 1.2: the frozen sources with the change patches applied, in a copy
# The copy holds the RTL, testbench, model and cases, so that the change's bench, model and
# synthesis read exactly what the patches make. The frozen tree stays as it is.
# The testbench and model are locked, so the runs that test the sequencer mends (the phase sweep
# and the pass-2 pixel rate) and the cases they read are a patch as well, applied in every copy
# after release 1.2's.
MEND_TEST_PATCHES = eco/sequencer_mends_tests.patch
ECO_PATCHES = eco/irq_on_done.patch $(wildcard eco/irq_on_done_bench.patch) $(MEND_TEST_PATCHES)
ECO_SOURCE = $(BUILD)/eco_source
ECO_SOURCE_FILES = $(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.sv model/*.py tests/cases/*) design.json \
    scripts/patched_copy.sh

.PHONY: eco-source

eco-source: $(ECO_SOURCE)/applied

$(RESULTS)/eco_source.inputs: $(ECO_SOURCE_FILES) $(ECO_PATCHES) FORCE | $(RESULTS)
	@sha256sum $(ECO_SOURCE_FILES) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call patched_copy,FOLDER,PATCHES): a copy of the frozen sources with the patches applied in turn
define patched_copy
sh scripts/patched_copy.sh $(1) $(2)
endef

$(ECO_SOURCE)/applied: $(RESULTS)/eco_source.inputs
	@$(call patched_copy,$(ECO_SOURCE),$(ECO_PATCHES))

# Release 1.2: synthesis of the patched copy, the reference netlist of the ECO's equivalence
ECO_SYNTH_BUILD = $(BUILD)/eco_synth
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

.PHONY: eco-synth eco eco-checks eco-check-floorplan

eco-synth: eco-source
	@$(MAKE) --no-print-directory BUILD=$(ECO_SYNTH_BUILD) RTL_FILES="$(ECO_RTL_FILES)" synth

# Release 1.2: the change on a copy of release 1.1's routed database
# The results folder has the block's file names, so that extraction, timing, views, hand-off
# and the own checks run on it as on the block, with BUILD pointing at it and GIVEN_DATABASE
# set, so that its 6_final.odb is never rebuilt from a synthesis of its own.
ECO_BUILD = $(BUILD)/eco
ECO_RESULTS = $(ECO_BUILD)/results
ECO_STAGE = $(ECO_BUILD)/stage
ECO_SCRIPT = eco/irq_on_done.tcl
ECO_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/scan_chains.tsv $(RESULTS)/spare_map.tsv \
    $(RESULTS)/1_synth.v $(RESULTS)/slices.tsv $(RESULTS)/slice_registers.tsv \
    flow/7_metal_eco.tcl $(ECO_SCRIPT) flow/settings.tcl flow/gds_merge.py $(SDC_FUNC)
eco_make = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) GIVEN_DATABASE=1

$(ECO_RESULTS)/eco.inputs: $(ECO_INPUTS) FORCE
	@mkdir -p $(ECO_RESULTS)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/eco.inputs
	@echo "metal ECO of release 1.2, log in $(ECO_STAGE)/7_metal_eco.log"
	@rm -rf $(ECO_STAGE) && mkdir -p $(ECO_STAGE)
	@cp $(RESULTS)/6_final.odb $(ECO_STAGE)/start.odb
	@cp $(RESULTS)/6_final.def $(ECO_STAGE)/start.def
	@ECO_DIR=$(abspath $(ECO_STAGE)) ECO_CHANGE=$(abspath $(ECO_SCRIPT)) $(call layout_command,7_metal_eco) \
	    > $(ECO_STAGE)/7_metal_eco.log 2>&1 || { tail -20 $(ECO_STAGE)/7_metal_eco.log; exit 1; }
	@for kind in def v gds; do cp $(ECO_STAGE)/7_metal_eco.$$kind $(ECO_RESULTS)/6_final.$$kind; done
	@cp $(ECO_STAGE)/scan_chains.tsv $(ECO_STAGE)/spare_use.tsv $(ECO_RESULTS)/
	@cp $(RESULTS)/1_synth.v $(RESULTS)/slices.tsv $(RESULTS)/slice_registers.tsv $(ECO_RESULTS)/
	@awk -F'\t' -v OFS='\t' 'NR == FNR { if (FNR > 1) use[$$2] = $$6; next } \
	    FNR == 1 { print $$0, "use"; next } { print $$0, ($$2 in use) ? use[$$2] : "free" }' \
	    $(ECO_STAGE)/spare_use.tsv $(RESULTS)/spare_map.tsv > $(ECO_RESULTS)/spare_map.tsv
	@cp $(ECO_STAGE)/7_metal_eco.odb $@

# Extraction, final timing and views of the ECO's database
eco: $(ECO_RESULTS)/6_final.odb
	@$(eco_make) $(ECO_RESULTS)/6_final.spef report views

# The project's own checks on the ECO's database, which is what ships
eco-checks: eco
	status=0; \
	$(eco_make) DESIGN_JSON=eco/design.json checks || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan || status=1; \
	exit $$status

eco-check-floorplan:
	FLOW_HOME=$(FLOW_HOME) RESULTS=$(abspath $(ECO_RESULTS)) DEF=$(abspath $(ECO_RESULTS)/6_final.def) \
	    openroad -exit -no_init scripts/check_floorplan.tcl

# Timing of the paths that the change made, in each mode at SS and FF, on the ECO's database
# (eco-paths) and at irq on release 1.1's block (eco-paths-before)
define paths_report
status=0; \
for mode in func scan_shift; do \
    for corner in slow fast; do \
        $(check_environment) RESULTS=$(abspath $(1)) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
            openroad -exit -no_init -threads $(NUM_CORES) scripts/eco_paths.tcl > $(ECO_BUILD)/reports/$(2)_$${mode}_$$corner.rpt 2>&1 || status=1; \
        grep '^eco_paths:' $(ECO_BUILD)/reports/$(2)_$${mode}_$$corner.rpt || status=1; \
    done; \
done; \
exit $$status
endef

.PHONY: eco-paths eco-paths-before

eco-paths: | $(ECO_BUILD)/reports
	@$(call paths_report,$(ECO_RESULTS),eco_paths)

eco-paths-before: | $(ECO_BUILD)/reports
	@$(call paths_report,$(RESULTS),block_paths)

$(ECO_BUILD)/reports:
	mkdir -p $@

# Mutants of the release 1.2 change, each built in its own copy of the change's sources
# The target fails unless the change's testbench catches every one of them.
ECO_MUTANTS ?= $(wildcard tests/eco_mutants/*.patch)

.PHONY: eco-mutants

eco-mutants: $(ECO_SOURCE)/applied
	@rm -rf $(BUILD)/eco_mutants && mkdir -p $(BUILD)/eco_mutants
	@MUTANT_JOBS=3 MUTANT_BUILD_JOBS=2 sh scripts/eco_mutants.sh eco/design.json $(BUILD)/eco_mutants $(ECO_MUTANTS)
