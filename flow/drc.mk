# DRC window coverage: several sign-off DRC draws of one GDS, and the windows that none of them read

# Each draw checks 68 of the 336 windows of 10 um. The draws run side by side with 'make -j 2
# drc-draws', each in its own folder. The GDS and DEF named by the configuration must be built
# first (for the grade, 'make grade'), since a draw builds nothing.
DRC_CONFIG ?= signoff/$(DESIGN_TOP)_1250mhz.toml
DRC_DEF ?= build/$(DESIGN_TOP)_1250mhz/results/6_final.def
DRC_GDS ?= $(basename $(DRC_DEF)).gds
DRC_SEEDS ?= 1 2 3 4 5 6 7 8
DRC_DRAW_CORES ?= 2
DRC_DRAWS ?= build/drc_draws/$(notdir $(basename $(DRC_CONFIG)))
PYTHON_EXE ?= python3

.PHONY: drc-draws drc-coverage drc-new-cells $(addprefix drc-draw-,$(DRC_SEEDS))

drc-draws: $(addprefix drc-draw-,$(DRC_SEEDS))

$(addprefix drc-draw-,$(DRC_SEEDS)): drc-draw-%:
	@test -s $(DRC_GDS) || { echo "FAIL drc-draw-$*: $(DRC_GDS) is missing or empty"; exit 1; }
	signoff run $(DRC_CONFIG) --only drc --seed $* -j $(DRC_DRAW_CORES) --out $(DRC_DRAWS)/seed_$*

# Reads every draw folder under DRC_DRAWS, whichever seeds made them
drc-coverage:
	PYTHON_EXE=$(PYTHON_EXE) sh scripts/drc_coverage.sh $(DRC_DEF) $(DRC_DRAWS)/coverage \
	    $(sort $(wildcard $(DRC_DRAWS)/seed_*/drc))

# For a functional change: whether the windows that hold its new cells were read (DRC_CHANGE names
# its change table), from the list that drc-coverage wrote
DRC_CHANGE ?=
drc-new-cells:
	@test -n "$(DRC_CHANGE)" || { echo "FAIL drc-new-cells: give DRC_CHANGE, a change table"; exit 1; }
	python3 scripts/drc_new_cells.py $(DRC_DEF) $(DRC_CHANGE) $(DRC_DRAWS)/coverage/windows.txt
