# Hand-off views for chip integration, and read-back checks of them

# Run after 'make final views'. The rules read the build's files and never rerun a layout stage.
HANDOFF = $(BUILD)/handoff
HANDOFF_CHECK = $(BUILD)/handoff_check
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func scan_shift
PYTHON_EXE ?= python3

handoff_environment = FLOW_HOME=$(FLOW_HOME) RESULTS=$(abspath $(RESULTS)) LOGS=$(abspath $(LOGS)) \
    REPORTS=$(abspath $(REPORTS)) FLOW_SDC=$(abspath $(SDC_FUNC)) NUM_CORES=$(NUM_CORES)

HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_TOP)_$(mode)_$(corner).sdc))
HANDOFF_FILES = $(HANDOFF)/$(DESIGN_TOP).gds $(HANDOFF)/$(DESIGN_TOP).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_TOP)_$(corner).lib) \
    $(HANDOFF)/$(DESIGN_TOP).v $(HANDOFF)/$(DESIGN_TOP).spef $(HANDOFF_SDC) \
    $(HANDOFF)/slices.tcl $(HANDOFF)/slice_map.tcl $(HANDOFF)/scan_chains.tsv $(HANDOFF)/scan_chains.txt

.PHONY: handoff handoff-check handoff-check-lef handoff-check-liberty handoff-check-sdc

handoff: $(HANDOFF_FILES)
	$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF) $(RESULTS) > $(HANDOFF)/manifest.txt
	@cat $(HANDOFF)/manifest.txt

$(HANDOFF) $(HANDOFF_CHECK):
	mkdir -p $@

# Views as the layout wrote them
$(HANDOFF)/$(DESIGN_TOP).gds: $(RESULTS)/6_final.gds | $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN_TOP).v: $(RESULTS)/6_final.v | $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN_TOP).spef: $(RESULTS)/6_final.spef | $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN_TOP).lef: $(RESULTS)/$(DESIGN_TOP).lef | $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN_TOP)_%.lib: $(RESULTS)/$(DESIGN_TOP)_%.lib | $(HANDOFF)
	cp $< $@

$(HANDOFF)/slices.tcl $(HANDOFF)/slice_map.tcl: $(HANDOFF)/%: flow/% | $(HANDOFF)
	cp $< $@

# Stand-alone constraints, one file for each mode and corner (stem MODE_CORNER)
$(HANDOFF)/$(DESIGN_TOP)_%.sdc: $(RESULTS)/6_final.def $(RESULTS)/6_final.spef $(SDC_FUNC) $(SDC_SCAN_SHIFT) \
        scripts/handoff_sdc.tcl | $(HANDOFF) $(LOGS)
	@echo "constraints $*, log in $(LOGS)/handoff_sdc_$*.log"
	@stem=$*; $(handoff_environment) HANDOFF_MODE=$${stem%_*} HANDOFF_CORNER=$${stem##*_} HANDOFF_OUTPUT=$(abspath $@) \
	    openroad -exit -no_init -threads $(NUM_CORES) scripts/handoff_sdc.tcl > $(LOGS)/handoff_sdc_$*.log 2>&1 \
	    || { tail -20 $(LOGS)/handoff_sdc_$*.log; exit 1; }

# Scan chains as the netlist holds them
$(HANDOFF)/scan_chains.tsv: $(HANDOFF)/$(DESIGN_TOP).v $(RESULTS)/scan_chains.tsv scripts/handoff_scan_chains.tcl | $(LOGS)
	@echo "scan chains, log in $(LOGS)/handoff_scan_chains.log"
	@$(handoff_environment) HANDOFF_NETLIST=$(abspath $<) HANDOFF_STITCH_TABLE=$(abspath $(RESULTS)/scan_chains.tsv) \
	    HANDOFF_OUTPUT=$(abspath $(HANDOFF)) sta -no_init -no_splash -exit scripts/handoff_scan_chains.tcl \
	    > $(LOGS)/handoff_scan_chains.log 2>&1 || { tail -20 $(LOGS)/handoff_scan_chains.log; exit 1; }

$(HANDOFF)/scan_chains.txt: $(HANDOFF)/scan_chains.tsv ;

# Read-back checks
# Each check prints one PASS or FAIL line into its log. $(call verdict,COMMAND,LOG) shows the log without the
# kit's Liberty notes and sets status=1 unless the check exited 0 with a PASS line.
verdict = { $(1); } > $(2) 2>&1; code=$$?; grep -v '^Warning 1212:' $(2); \
    if [ $$code -ne 0 ] || ! grep -q '^PASS' $(2); then grep -q '^FAIL' $(2) || echo "FAIL no verdict in $(2)"; status=1; fi

# Every check runs, and the target fails if any of them did.
handoff-check:
	@status=0; \
	for target in handoff-check-lef handoff-check-liberty handoff-check-sdc; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

lef_check = FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/readback_lef_gds.py $(abspath $(1)) $(abspath $(2))

handoff-check-lef: | $(HANDOFF_CHECK)
	@status=0; \
	$(call verdict,$(call lef_check,$(HANDOFF)/$(DESIGN_TOP).lef,$(HANDOFF)/$(DESIGN_TOP).gds),$(HANDOFF_CHECK)/lef_gds.log); \
	exit $$status

# The Liberty check compares with the routed block's own port slacks under the project's constraints.
$(HANDOFF_CHECK)/block_port_slacks_%.tsv: $(RESULTS)/6_final.def $(RESULTS)/6_final.spef $(SDC_FUNC) \
        scripts/readback_port_slacks.tcl | $(HANDOFF_CHECK)
	@echo "port slacks of the block at $*, log in $(HANDOFF_CHECK)/block_port_slacks_$*.log"
	@$(handoff_environment) CHECK_CORNER=$* CHECK_OUTPUT=$(abspath $@) openroad -exit -no_init -threads $(NUM_CORES) \
	    scripts/readback_port_slacks.tcl > $(HANDOFF_CHECK)/block_port_slacks_$*.log 2>&1 \
	    || { tail -5 $(HANDOFF_CHECK)/block_port_slacks_$*.log; exit 1; }

# $(call liberty_check,CORNER,LIBERTY,SDC)
liberty_check = $(handoff_environment) CHECK_CORNER=$(1) CHECK_LIBERTY=$(abspath $(2)) CHECK_SDC=$(abspath $(3)) \
    CHECK_NETLIST=$(abspath $(HANDOFF)/$(DESIGN_TOP).v) CHECK_REFERENCE=$(abspath $(HANDOFF_CHECK))/block_port_slacks_$(1).tsv \
    CHECK_WORK=$(abspath $(HANDOFF_CHECK))/$(basename $(notdir $(2))) sta -no_init -no_splash -exit scripts/readback_liberty.tcl

handoff-check-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/block_port_slacks_$(corner).tsv)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    $(call verdict,$(call liberty_check,$$corner,$(HANDOFF)/$(DESIGN_TOP)_$$corner.lib,$(HANDOFF)/$(DESIGN_TOP)_func_$$corner.sdc),$(HANDOFF_CHECK)/liberty_$$corner.log); \
	done; \
	exit $$status

# $(call sdc_check,CORNER,SDC)
sdc_check = $(handoff_environment) CHECK_CORNER=$(1) CHECK_SDC=$(abspath $(2)) CHECK_NETLIST=$(abspath $(HANDOFF)/$(DESIGN_TOP).v) \
    sta -no_init -no_splash -exit scripts/readback_sdc.tcl

handoff-check-sdc: | $(HANDOFF_CHECK)
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        $(call verdict,$(call sdc_check,$$corner,$(HANDOFF)/$(DESIGN_TOP)_$${mode}_$$corner.sdc),$(HANDOFF_CHECK)/sdc_$${mode}_$$corner.log); \
	    done; \
	done; \
	exit $$status
