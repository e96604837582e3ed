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
ECO_PATCHES = eco/irq_on_done.patch $(wildcard eco/irq_on_done_bench.patch)
ECO_SOURCE = $(BUILD)/eco_source
ECO_SOURCE_FILES = $(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.sv model/*.py tests/cases/*) design.json

.PHONY: eco-source

eco-source: $(ECO_SOURCE)/applied

$(RESULTS)/eco_source.inputs: $(ECO_SOURCE_FILES) $(ECO_PATCHES) FORCE | $(RESULTS)
	@sha256sum $(ECO_SOURCE_FILES) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCE)/applied: $(RESULTS)/eco_source.inputs
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb model tests $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@sha256sum $(ECO_PATCHES) > $@

# Mutants of the release 1.2 change, each built in its own copy of the change's sources
# The target fails unless the change's testbench catches every one of them.
ECO_MUTANTS ?= $(wildcard tests/eco_mutants/*.patch)

.PHONY: eco-mutants

eco-mutants: $(ECO_SOURCE)/applied
	@rm -rf $(BUILD)/eco_mutants && mkdir -p $(BUILD)/eco_mutants
	@sh scripts/eco_mutants.sh eco/design.json $(BUILD)/eco_mutants $(ECO_MUTANTS)
