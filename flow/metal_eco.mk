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
