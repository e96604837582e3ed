# Release 1.5: release 1.4 in a die of at most 28,000 um2
#
# A part (flow/part.mk): release 1.4's sources (release 1.2's with the power patch of lp/power/) and
# release 1.4's constraints, laid out in an outline of its own by the settings of
# flow/area_recovery.tcl. 'make compact-TARGET' runs TARGET of this Makefile on it, such as
# compact-place, compact-final, compact-signoff, compact-checks or compact-handoff. Its abstract is
# checked against its own GDS only, since it defines a new site.

compact_NAME = $(DESIGN_TOP)_compact
compact_PATCHES = $(lp_PATCHES)
compact_SDC_NAME = $(lp_NAME)
compact_SETTINGS = flow/area_recovery.tcl
compact_DESIGN = compact/design.json
compact_MUTANTS ?= $(lp_MUTANTS)
compact_BASE_LEF =
compact_BASE_LEF_SHA256 =
compact_VARS = PICTURE_VT= PICTURE_GATES=1 PICTURE_SLICES=build/$(DESIGN_TOP)_compact/results/slices.tsv

$(eval $(call part,compact))
