# Simulation targets that run Poppy

BENCH_BUILD ?= build/tb
RESET_CHECK_SEED ?= 1
DESIGN_JSON ?= design.json

# Four-state reset check: registers start unknown, and no control output may stay
# unknown once the minimum reset has ended. Poppy's exit status alone is not enough,
# because the bench reports a failure with BENCH FAIL and an ordinary $finish.
.PHONY: reset-check
reset-check:
	mkdir -p $(BENCH_BUILD)
	python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print("\n".join(d["files"] + d["bench"]["files"]))' > $(BENCH_BUILD)/reset_check.f
	python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])' > $(BENCH_BUILD)/reset_check.period
	poppy sim -f $(BENCH_BUILD)/reset_check.f --top peipus_se_tb --seed $(RESET_CHECK_SEED) \
	  +test=reset_known +period_ns=$$(cat $(BENCH_BUILD)/reset_check.period) > $(BENCH_BUILD)/reset_check.log 2>&1; \
	  status=$$?; \
	  cat $(BENCH_BUILD)/reset_check.log; \
	  test $$status -eq 0 \
	    && ! grep -q 'BENCH FAIL' $(BENCH_BUILD)/reset_check.log \
	    && test "$$(tail -n 1 $(BENCH_BUILD)/reset_check.log)" = "BENCH PASS"

# One testbench run for scripts outside tools/: the file list SIM_FILES, the simulator's
# seed SIM_SEED and the plusargs SIM_ARGS, with the log in SIM_LOG. The exit status is the
# simulator's; the caller reads the log.
SIM_FILES ?=
SIM_SEED ?= 1
SIM_ARGS ?=
SIM_LOG ?= $(BENCH_BUILD)/sim_run.log

.PHONY: sim-run
sim-run:
	poppy sim -f $(SIM_FILES) --top peipus_se_tb --timescale 1ns/1ps --seed $(SIM_SEED) $(SIM_ARGS) > $(SIM_LOG) 2>&1
