# Release 1.6: plain blocks, a functional ECO on release 1.5's routed block
#
# A part (flow/part.mk) with release 1.5's sources and three more patches in eco/: the RTL change,
# its model and case generator, and its testbench. It has no placement of its own. Its routed
# database is release 1.5's with the change of eco/gate_bypass.tcl made, and the paths that it made
# repaired, by flow/7_logic_eco.tcl in place of the routing and repair stages, so that 'make bypass'
# builds release 1.5 (when its database is missing), the change, final timing and views.

bypass_NAME = $(DESIGN_TOP)_bypass
bypass_PATCHES = $(lp_PATCHES) eco/gate_bypass.patch $(wildcard eco/gate_bypass_model.patch eco/gate_bypass_bench.patch)
bypass_SDC_NAME = $(lp_NAME)
bypass_SETTINGS = $(compact_SETTINGS)
bypass_DESIGN = bypass/design.json
bypass_MUTANTS ?= $(wildcard eco/bypass_mutants/*.patch)
bypass_CI_FLOW =
bypass_SIGNOFF_MORE = bypass-mutants
# A scale read in a plain job changes no port, so the survivors run once more with a monitor of
# u_pool_scale's reads, in the plain workload alone. Five mutants run side by side, to keep CI short.
bypass_MUTANT_ENV = MUTANT_MONITOR=tests/bypass_scale_reads.sv \
    MUTANT_MONITOR_RUN="+test=plain_block +cases=build/$(DESIGN_TOP)_bypass/source/tests/cases" \
    MUTANT_JOBS=5 MUTANT_BUILD_JOBS=2
bypass_VARS = PICTURE_VT= PICTURE_GATES=1 PICTURE_SLICES=build/$(DESIGN_TOP)_bypass/results/slices.tsv \
    PICTURE_NEW=build/$(DESIGN_TOP)_bypass/results/change.tsv CHECK_CHANGE=build/$(DESIGN_TOP)_bypass/results/change.tsv

# The abstract is release 1.5's: its SHA-256 from release 1.5's hand-off, and the file where that
# part is built
bypass_BASE_LEF = build/$(DESIGN_TOP)_compact/handoff/$(DESIGN_TOP).lef
bypass_BASE_LEF_SHA256 = c07f34469158f2d9c42e9d7adfc6c2fe66086af4689026727d3790856275226c

$(eval $(call part,bypass))

# Release 1.5's routed block, whose DEF must be the one signed off
BYPASS_START = build/$(DESIGN_TOP)_compact/results
BYPASS_START_DEF_SHA256 = ae292051d3b1696070ed0bc08cfa170421693d3008f410c0387beade76f8c7bc
BYPASS_STAGE = $(bypass_BUILD)/change
BYPASS_SCRIPT = eco/gate_bypass.tcl
BYPASS_INPUTS = $(BYPASS_START)/6_final.odb $(BYPASS_START)/6_final.def $(BYPASS_START)/6_final.spef \
    $(BYPASS_START)/scan_chains.tsv $(BYPASS_START)/spare_map.tsv $(BYPASS_START)/slices.tsv \
    $(BYPASS_START)/slice_registers.tsv $(bypass_RESULTS)/1_synth.v flow/7_logic_eco.tcl $(BYPASS_SCRIPT) scripts/eco_patch.py \
    flow/settings.tcl $(bypass_SETTINGS) $(bypass_SDC_FUNC)

.PHONY: bypass-start bypass-change ci-bypass

# CI: the part's sources and tests, the patched model's tests and cases, the check that no earlier
# case sets descriptor bit 71 (and its fault), and the mutants of the change, side by side once the
# copies are made. The change itself needs release 1.5's routed block, so it runs in
# 'make bypass-signoff' and not in CI.
ci-bypass:
	$(MAKE) bypass-source plain-tests-source
	$(MAKE) -j 3 bypass-ci plain-checks bypass-mutants

.PHONY: plain-checks

plain-checks:
	$(MAKE) plain-model-test plain-cases-check descriptor-bit-check descriptor-bit-fault

bypass: bypass-start

bypass-start: compact-source
	@$(compact_make) final $(BYPASS_START)/6_final.spef

# The change, in the part's own make, where it stands in for the routing and repair stages
bypass-change: bypass-start bypass-source
	@$(bypass_make) $(bypass_RESULTS)/6_eco.odb

$(bypass_RESULTS)/change.inputs: $(BYPASS_INPUTS) FORCE
	@mkdir -p $(bypass_RESULTS)
	@sha256sum $(BYPASS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(bypass_RESULTS)/6_eco.odb: $(bypass_RESULTS)/change.inputs
	@echo "functional ECO of release 1.6, log in $(BYPASS_STAGE)/7_logic_eco.log"
	@found=$$(sha256sum < $(BYPASS_START)/6_final.def | cut -d' ' -f1); \
	    test "$$found" = $(BYPASS_START_DEF_SHA256) \
	    || { echo "release 1.5's routed DEF has SHA-256 $$found, not $(BYPASS_START_DEF_SHA256)"; exit 1; }
	@rm -rf $(BYPASS_STAGE) && mkdir -p $(BYPASS_STAGE) $(bypass_BUILD)/logs $(bypass_BUILD)/reports
	@cp $(BYPASS_START)/6_final.odb $(BYPASS_STAGE)/start.odb
	@cp $(BYPASS_START)/6_final.def $(BYPASS_STAGE)/start.def
	@cp $(BYPASS_START)/6_final.spef $(BYPASS_STAGE)/start.spef
	@cp $(BYPASS_START)/scan_chains.tsv $(BYPASS_STAGE)/
	@ECO_DIR=$(abspath $(BYPASS_STAGE)) ECO_CHANGE=$(abspath $(BYPASS_SCRIPT)) ECO_SYNTH=$(abspath $(bypass_RESULTS)/1_synth.v) \
	    $(call layout_command,7_logic_eco) > $(BYPASS_STAGE)/7_logic_eco.log 2>&1 \
	    || { tail -20 $(BYPASS_STAGE)/7_logic_eco.log; exit 1; }
	@cp $(BYPASS_STAGE)/7_logic_eco.def $(bypass_RESULTS)/6_eco.def
	@cp $(BYPASS_STAGE)/scan_chains.tsv $(BYPASS_STAGE)/change.tsv $(bypass_RESULTS)/
	@cp $(BYPASS_START)/spare_map.tsv $(BYPASS_START)/slices.tsv $(BYPASS_START)/slice_registers.tsv $(bypass_RESULTS)/
	@cp $(BYPASS_STAGE)/7_logic_eco.odb $@
