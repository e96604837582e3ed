# Command lines of synthesis (gatesyn), layout (laypnr) and equivalence (eqcheck), included by the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# Synthesis: tools/synth.tcl reads its inputs from the environment
define synth_command
DESIGN_TOP=$(DESIGN_TOP) SYNTH_RESULTS=$(RESULTS) SYNTH_REPORTS=$(REPORTS) NUM_CORES=$(NUM_CORES) \
SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SIGNOFF_SDC_DIR=/opt/signoff SYNTH_SDC=$(SDC_FUNC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
RTL_FILES="$(SYNTH_RTL)" $(GATESYN) tools/synth.tcl
endef

# The same synthesis with cells grouped by module, for a count by unit
synth_by_unit_command = SYNTH_BY_UNIT=1 $(subst SYNTH_RESULTS=$(RESULTS),SYNTH_RESULTS=$(BUILD)/by_unit,$(synth_command))

# Layout: $(call layout_command,STAGE) runs flow/STAGE.tcl
layout_command = FLOW_HOME=$(FLOW_HOME) RESULTS=$(abspath $(RESULTS)) LOGS=$(abspath $(LOGS)) \
    REPORTS=$(abspath $(REPORTS)) FLOW_SDC=$(abspath $(SDC_FUNC)) NUM_CORES=$(NUM_CORES) \
    $(LAYPNR) -exit flow/$(1).tcl

# Messages of the timer about constraints that match nothing
unmatched_constraint_pattern = \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# Equivalence of a netlist against the RTL, in a real folder (the checker refuses paths through links):
# $(call equivalence_command,NETLIST,FOLDER). The scan outputs leave both designs, scan_en is held at 0.
define equivalence_command
rm -rf $(2) && mkdir -p $(2)/ref $(2)/net $(2)/lib
cp $(EQUIVALENCE_LIBS) $(2)/lib/
cp -r $(RESULTS)/stages $(2)/stages
$(GATESYN) ref --top $(DESIGN_TOP) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out \
    --findings $(2)/ref/findings.txt -o $(2)/ref/$(DESIGN_TOP).v $(SYNTH_RTL)
python3 tools/drop_scan_outputs.py $(1) $(2)/net/$(DESIGN_TOP).v
{ echo "input_paths:"; \
  echo "  - ['ref/$(DESIGN_TOP).v', 'ref/$(DESIGN_TOP).v.boxes']"; \
  echo "  - ['net/$(DESIGN_TOP).v', 'ref/$(DESIGN_TOP).v.boxes']"; \
  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIVALENCE_LIBS),'lib/$(notdir $(lib))')))]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: ['core_clk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "ignored_cells: ['TAPCELL_ASAP7_75t_L']"; \
  echo "hints: ['stages']"; \
  echo "budget_wall_s: 1800"; \
  echo "threads: $(NUM_CORES)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equivalence.log'"; } > $(2)/job.yaml
cd $(2) && $(EQCHECK) --config job.yaml
endef
empty :=
space := $(empty) $(empty)
comma := ,
