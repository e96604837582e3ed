# Hand-off views for chip integration, and read-back checks of them

# Run after 'make final views'. The rules read the build's files and never rerun a layout stage.
HANDOFF = $(BUILD)/handoff
HANDOFF_CHECK = $(BUILD)/handoff_check
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func scan_shift
PYTHON_EXE ?= python3

handoff_environment = FLOW_HOME=$(FLOW_HOME) RESULTS=$(abspath $(RESULTS)) LOGS=$(abspath $(LOGS)) \
    REPORTS=$(abspath $(REPORTS)) FLOW_SDC=$(abspath $(SDC_FUNC)) NUM_CORES=$(NUM_CORES)

# The functional views keep the names of release 1.0; the others carry their mode.
view_name = $(DESIGN_TOP)$(if $(filter func,$(1)),,_$(1))_$(2)
HANDOFF_LIBERTY = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(call view_name,$(mode),$(corner)).lib))
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_TOP)_$(mode)_$(corner).sdc))
HANDOFF_FILES = $(HANDOFF)/$(DESIGN_TOP).gds $(HANDOFF)/$(DESIGN_TOP).lef $(HANDOFF_LIBERTY) \
    $(HANDOFF)/$(DESIGN_TOP).v $(HANDOFF)/$(DESIGN_TOP).spef $(HANDOFF_SDC) \
    $(HANDOFF)/slices.tcl $(HANDOFF)/slice_map.tcl $(HANDOFF)/scan_chains.tsv $(HANDOFF)/scan_chains.txt \
    $(HANDOFF)/spare_map.tsv

.PHONY: handoff handoff-parasitics handoff-check handoff-check-lef handoff-check-liberty handoff-check-sdc

# Release 1.2 ships the ECO's database, so these targets run on it, with the sign-off parasitics
# of the ECO's configuration. HANDOFF_DATABASE=block hands off the routed block itself.
HANDOFF_DATABASE ?= eco
ifeq ($(HANDOFF_DATABASE),eco)
handoff handoff-parasitics handoff-check handoff-check-lef handoff-check-liberty handoff-check-sdc:
	@$(eco_make) HANDOFF_DATABASE=block SIGNOFF_PARASITICS=build/signoff/$(DESIGN_TOP)_eco/parasitics \
	    HANDOFF_BASE_LEF=$(RESULTS)/$(DESIGN_TOP).lef $@
else

handoff: $(HANDOFF_FILES) handoff-parasitics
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

$(HANDOFF)/slices.tcl: flow/slices.tcl | $(HANDOFF)
	cp $< $@

# A part that derives its slice columns from its array width takes that setting along
$(HANDOFF)/slice_map.tcl: flow/slice_map.tcl $(PART_SETTINGS) | $(HANDOFF)
	cp $< $@
	$(if $(PART_SETTINGS),grep -h '^set slice_stream_width ' $(PART_SETTINGS) >> $@ || true)

# Spare cells, with the use of each on the ECO's database
$(HANDOFF)/spare_map.tsv: $(RESULTS)/spare_map.tsv | $(HANDOFF)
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

# Sign-off parasitics for the Liberty read-back
# A whole sign-off run empties its folder when it starts, so the read-back works on a copy that
# make handoff takes, with the SHA-256 of each file in its log. A copy is rewritten only when its
# content differs, so that the block's reference is timed again only then.
SIGNOFF_PARASITICS ?= build/signoff/$(DESIGN_TOP)/parasitics
PARASITICS_COPY = $(HANDOFF_CHECK)/signoff_parasitics
SIGNOFF_CORNER_slow = SS
SIGNOFF_CORNER_typical = TT
SIGNOFF_CORNER_fast = FF

handoff-parasitics: | $(HANDOFF_CHECK)
	@mkdir -p $(PARASITICS_COPY)
	@for corner in $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_CORNER_$(corner))); do \
	    source=$(SIGNOFF_PARASITICS)/$$corner.spef; \
	    if [ ! -f $$source ]; then echo "handoff: no sign-off parasitics $$source, run the sign-off first"; exit 1; fi; \
	    cmp -s $$source $(PARASITICS_COPY)/$$corner.spef || cp $$source $(PARASITICS_COPY)/$$corner.spef || exit 1; \
	done
	@{ echo "Copied from $(SIGNOFF_PARASITICS)"; cd $(PARASITICS_COPY) && sha256sum *.spef; } > $(PARASITICS_COPY)/copy.log
	@cat $(PARASITICS_COPY)/copy.log

# Only make handoff writes the copy.
$(PARASITICS_COPY)/%.spef:
	@echo "FAIL liberty: no copy of the sign-off parasitics $@ (make handoff takes it from $(SIGNOFF_PARASITICS))"
	@exit 1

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

# With HANDOFF_BASE_LEF, the abstract must also equal that release's line for line. With
# HANDOFF_BASE_LEF_SHA256 as well, its SHA-256 must be that one, which holds where the release's
# own abstract has not been built; a missing HANDOFF_BASE_LEF alone fails, naming the file.
HANDOFF_BASE_LEF ?=
HANDOFF_BASE_LEF_SHA256 ?=
lef_base_check = ( lef=$(HANDOFF)/$(DESIGN_TOP).lef; \
    if [ -n "$(HANDOFF_BASE_LEF_SHA256)" ]; then \
        found=$$(sha256sum $$lef | cut -d " " -f 1); \
        if [ "$$found" != "$(HANDOFF_BASE_LEF_SHA256)" ]; then \
            echo "FAIL lef: SHA-256 $$found, not the base abstract's $(HANDOFF_BASE_LEF_SHA256)"; \
            [ ! -f $(HANDOFF_BASE_LEF) ] || diff $(HANDOFF_BASE_LEF) $$lef | head -20; exit 1; \
        fi; \
        if [ ! -f $(HANDOFF_BASE_LEF) ]; then \
            echo "PASS lef: SHA-256 equal to the base abstract's ($(HANDOFF_BASE_LEF) is not built here, so only the checksum was compared)"; exit 0; \
        fi; \
    elif [ ! -f $(HANDOFF_BASE_LEF) ]; then \
        echo "FAIL lef: the base abstract $(HANDOFF_BASE_LEF) is missing"; exit 1; \
    fi; \
    if cmp -s $(HANDOFF_BASE_LEF) $$lef; then \
        echo "PASS lef: equal to $(HANDOFF_BASE_LEF) line for line"; \
    else echo "FAIL lef: differs from $(HANDOFF_BASE_LEF)"; diff $(HANDOFF_BASE_LEF) $$lef | head -20; exit 1; fi )

handoff-check-lef: | $(HANDOFF_CHECK)
	@status=0; \
	$(call verdict,$(call lef_check,$(HANDOFF)/$(DESIGN_TOP).lef,$(HANDOFF)/$(DESIGN_TOP).gds),$(HANDOFF_CHECK)/lef_gds.log); \
	$(if $(HANDOFF_BASE_LEF),$(call verdict,$(lef_base_check),$(HANDOFF_CHECK)/lef_base.log);) \
	exit $$status

# The Liberty check compares with the routed block's own port slacks under the same mode's constraints,
# timed on the sign-off's parasitics: $(HANDOFF_CHECK)/block_port_slacks_MODE_CORNER.tsv
define block_reference
$(HANDOFF_CHECK)/block_port_slacks_$(1)_$(2).tsv: $(RESULTS)/6_final.def $(PARASITICS_COPY)/$(SIGNOFF_CORNER_$(2)).spef \
        $(SDC_FUNC) $(SDC_SCAN_SHIFT) scripts/readback_port_slacks.tcl | $(HANDOFF_CHECK)
	@echo "port slacks of the block in $(1) at $(2), log in $(HANDOFF_CHECK)/block_port_slacks_$(1)_$(2).log"
	@$(handoff_environment) CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_PARASITICS=$(abspath $(PARASITICS_COPY)) \
	    CHECK_OUTPUT=$$(abspath $$@) openroad -exit -no_init -threads $(NUM_CORES) scripts/readback_port_slacks.tcl \
	    > $(HANDOFF_CHECK)/block_port_slacks_$(1)_$(2).log 2>&1 || { tail -5 $(HANDOFF_CHECK)/block_port_slacks_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call block_reference,$(mode),$(corner)))))

# $(call liberty_check,MODE,CORNER): the block's reference first, then the view in its one-instance top.
# LIBERTY_KINDER_PS is how much kinder than the block a view may read a port.
LIBERTY_KINDER_PS ?= 5
liberty_check = $(MAKE) --no-print-directory $(HANDOFF_CHECK)/block_port_slacks_$(1)_$(2).tsv && \
    $(handoff_environment) LIBERTY_KINDER_PS=$(LIBERTY_KINDER_PS) CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBERTY=$(abspath $(HANDOFF)/$(call view_name,$(1),$(2)).lib) \
    CHECK_SDC=$(abspath $(HANDOFF)/$(DESIGN_TOP)_$(1)_$(2).sdc) CHECK_NETLIST=$(abspath $(HANDOFF)/$(DESIGN_TOP).v) \
    CHECK_REFERENCE=$(abspath $(HANDOFF_CHECK))/block_port_slacks_$(1)_$(2).tsv \
    CHECK_WORK=$(abspath $(HANDOFF_CHECK))/$(call view_name,$(1),$(2)) sta -no_init -no_splash -exit scripts/readback_liberty.tcl

handoff-check-liberty: | $(HANDOFF_CHECK)
	@status=0; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call verdict,$(call liberty_check,$(mode),$(corner)),$(HANDOFF_CHECK)/liberty_$(mode)_$(corner).log);)) \
	exit $$status

# $(call sdc_check,MODE,CORNER,SDC)
sdc_check = $(handoff_environment) CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(abspath $(3)) \
    CHECK_NETLIST=$(abspath $(HANDOFF)/$(DESIGN_TOP).v) sta -no_init -no_splash -exit scripts/readback_sdc.tcl

handoff-check-sdc: | $(HANDOFF_CHECK)
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        $(call verdict,$(call sdc_check,$$mode,$$corner,$(HANDOFF)/$(DESIGN_TOP)_$${mode}_$$corner.sdc),$(HANDOFF_CHECK)/sdc_$${mode}_$$corner.log); \
	    done; \
	done; \
	exit $$status
endif
