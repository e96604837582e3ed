# Release 1.6: the patched model's tests, its plain-block cases and the check of descriptor bit 71
#
# The model and the testbench are locked, so their plain-block changes are patches, applied here to
# a copy of release 1.5's sources after the RTL patch of release 1.6 (when it is present).

PLAIN_TESTS_BUILD = build/$(DESIGN_TOP)_plain_tests
PLAIN_TESTS_SOURCE = $(PLAIN_TESTS_BUILD)/source
PLAIN_TESTS_PATCHES = $(ECO_PATCHES) $(lp_PATCHES) $(wildcard eco/gate_bypass.patch) \
    eco/gate_bypass_model.patch $(wildcard eco/gate_bypass_bench.patch)

.PHONY: plain-tests-source plain-model-test plain-cases plain-cases-check descriptor-bit-check descriptor-bit-fault

$(PLAIN_TESTS_BUILD)/source.inputs: $(ECO_SOURCE_FILES) $(PLAIN_TESTS_PATCHES) FORCE
	@mkdir -p $(PLAIN_TESTS_BUILD)
	@sha256sum $(ECO_SOURCE_FILES) $(PLAIN_TESTS_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PLAIN_TESTS_SOURCE)/applied: $(PLAIN_TESTS_BUILD)/source.inputs
	@$(call patched_copy,$(PLAIN_TESTS_SOURCE),$(PLAIN_TESTS_PATCHES))

plain-tests-source: $(PLAIN_TESTS_SOURCE)/applied

# The model's tests, which also compare every case file with what the generator writes
plain-model-test: plain-tests-source
	cd $(PLAIN_TESTS_SOURCE) && python3 -m unittest discover model

# Plain-block cases written by the patched generator into tests/cases
plain-cases: plain-tests-source
	rm -rf $(PLAIN_TESTS_BUILD)/cases
	python3 $(PLAIN_TESTS_SOURCE)/model/make_cases.py --out $(PLAIN_TESTS_BUILD)/cases
	cp $(PLAIN_TESTS_BUILD)/cases/plain_* tests/cases/

# Every case, earlier releases' and the plain ones, written again and compared byte for byte
plain-cases-check: plain-tests-source
	rm -rf $(PLAIN_TESTS_BUILD)/cases
	python3 $(PLAIN_TESTS_SOURCE)/model/make_cases.py --out $(PLAIN_TESTS_BUILD)/cases
	diff -r --exclude=README.rst $(PLAIN_TESTS_BUILD)/cases $(PLAIN_TESTS_SOURCE)/tests/cases
	@echo "$$(ls $(PLAIN_TESTS_BUILD)/cases | wc -l) case files written again, all equal to the committed ones"

# No case of an earlier release sets descriptor bit 71, which those releases ignore
descriptor-bit-check: plain-tests-source
	python3 scripts/check_descriptor_bit.py $$(ls $(PLAIN_TESTS_SOURCE)/tests/cases/*.in.hex | grep -v /plain_)

# The same check on a copy of the shapes case with the bit set in its second job, which must fail
descriptor-bit-fault: plain-tests-source
	rm -rf $(PLAIN_TESTS_BUILD)/fault && mkdir -p $(PLAIN_TESTS_BUILD)/fault
	cp $(PLAIN_TESTS_SOURCE)/tests/cases/shapes.in.hex $(PLAIN_TESTS_BUILD)/fault/
	python3 tests/faults/descriptor_bit_71.py $(PLAIN_TESTS_BUILD)/fault/shapes.in.hex 2
	! python3 scripts/check_descriptor_bit.py $(PLAIN_TESTS_BUILD)/fault/shapes.in.hex > $(PLAIN_TESTS_BUILD)/fault/check.log
	cat $(PLAIN_TESTS_BUILD)/fault/check.log
	grep -q 'FAIL  shapes: job 2 ' $(PLAIN_TESTS_BUILD)/fault/check.log
