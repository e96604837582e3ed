# Release 1.4: release 1.2 at 893 ps with the memories' clocks gated, in release 1.2's outline
#
# A part (flow/part.mk): release 1.2's sources with the power patch (lp/power/), its constraints
# and the settings of flow/power_recovery.tcl. 'make lp-TARGET' runs TARGET of this Makefile on
# it, such as lp-place, lp-final, lp-signoff, lp-checks or lp-handoff. Its picture marks the clock
# gates.

lp_NAME = $(DESIGN_TOP)_lp
lp_PATCHES = $(sort $(wildcard lp/power/*.patch))
lp_SETTINGS = flow/power_recovery.tcl
lp_DESIGN = lp/design.json
lp_MUTANTS ?= $(wildcard lp/mutants/*.patch)
lp_VARS = PICTURE_VT= PICTURE_GATES=1

$(eval $(call part,lp))
