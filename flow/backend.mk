# The project's own checks on the routed block, for the targets that sign-off does not measure

CHECK_CORNERS = slow typical fast
check_environment = FLOW_HOME=$(FLOW_HOME) RESULTS=$(abspath $(RESULTS)) LOGS=$(abspath $(LOGS)) \
    REPORTS=$(abspath $(REPORTS)) FLOW_SDC=$(abspath $(SDC_FUNC)) NUM_CORES=$(NUM_CORES)

.PHONY: check-insertion check-vt-mix check-slices check-slices-placement scan-flush check-scale-latency checks

check-insertion: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef | $(REPORTS)
	status=0; \
	for corner in $(CHECK_CORNERS); do \
	    $(check_environment) CHECK_CORNER=$$corner $(if $(CHECK_CHANGE),CHECK_CHANGE=$(abspath $(CHECK_CHANGE))) \
	        openroad -exit -no_init scripts/check_insertion.tcl \
	        > $(REPORTS)/insertion_$$corner.rpt 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL) insertion|^Registers added' $(REPORTS)/insertion_$$corner.rpt || { echo "FAIL insertion $$corner: no verdict"; status=1; }; \
	done; \
	exit $$status

check-vt-mix: $(RESULTS)/6_final.odb | $(REPORTS)
	status=0; \
	$(check_environment) CHECK_DEF=$(abspath $(RESULTS)/6_final.def) openroad -exit -no_init -no_splash scripts/check_vt_mix.tcl \
	    > $(REPORTS)/vt_mix.rpt 2>&1 || status=1; \
	grep -v -E '^\[INFO ODB-[0-9]+\]' $(REPORTS)/vt_mix.rpt; \
	grep -q -E '^(PASS|FAIL) vt_mix' $(REPORTS)/vt_mix.rpt || { echo "FAIL vt_mix: no verdict"; status=1; }; \
	exit $$status

check-slices: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef | $(REPORTS)
	status=0; \
	$(check_environment) openroad -exit -no_init scripts/check_slices.tcl > $(REPORTS)/slices.rpt 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) slices|accumulate-path|outside its column' $(REPORTS)/slices.rpt || { echo "FAIL slices: no verdict"; status=1; }; \
	exit $$status

# The lane spread estimated at placement, with ideal clocks and placement wires: a report, not the
# check, whose limit holds on the routed block
check-slices-placement: $(RESULTS)/3_place.odb | $(REPORTS)
	$(check_environment) CHECK_DEF=$(abspath $(RESULTS)/3_place.def) CHECK_SPEF=placement \
	    openroad -exit -no_init scripts/check_slices.tcl > $(REPORTS)/slices_placement.rpt 2>&1 || true
	grep -E 'accumulate-path|slices:' $(REPORTS)/slices_placement.rpt || { echo "FAIL slices at placement: no estimate"; exit 1; }

scan-flush: $(RESULTS)/6_final.odb
	FLOW_HOME=$(FLOW_HOME) tclsh scripts/scan_flush.tcl $(RESULTS)/6_final.v $(RESULTS)/scan_chains.tsv $(BUILD)/scan_flush

check-scale-latency:
	tclsh scripts/check_scale_latency.tcl $(BUILD)/scale_latency

# Every check runs, and the target fails if any of them did.
checks:
	status=0; \
	for target in check-insertion check-vt-mix check-slices scan-flush check-scale-latency; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory -f tools/sim.mk reset-check || status=1; \
	exit $$status
