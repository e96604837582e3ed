# Release 1.3: the 1.25 GHz speed grade of release 1.2, in release 1.2's outline
#
# The grade is a part (flow/part.mk): release 1.2's sources with the grade's own RTL patches for
# speed (grade/speed/), its constraints and the settings of flow/grade_1250mhz.tcl. 'make
# grade-TARGET' runs TARGET of this Makefile on the grade, such as grade-place, grade-final,
# grade-checks or grade-handoff.

GRADE = $(DESIGN_TOP)_1250mhz
grade_NAME = $(GRADE)
grade_PATCHES = $(sort $(wildcard grade/speed/*.patch))
grade_SETTINGS = flow/grade_1250mhz.tcl
grade_DESIGN = grade/design.json
grade_MUTANTS ?= $(wildcard grade/mutants/*.patch)
grade_VARS =

$(eval $(call part,grade))

# Input stream of release 1.2 against the grade's, a bounded check of both copies from one start state
.PHONY: grade-stream-in-equivalence

grade-stream-in-equivalence: eco-source grade-source
	sby -f -j 2 --prefix $(grade_BUILD)/stream_in_equivalence scripts/stream_in_equivalence.sby
