# THREE-ENGINE DERIVATIVE: UNIT BENCHES
# The decoder and verdict benches of the patched copy, built with three engines around the
# derivative's scheduler and verdict, through the unit bench rules of the testbench make file.
# The copy is made only when one of the files that the lists name is missing.
PDCCH3_UNIT_DIR := build/pdcch3/units
PDCCH3_UNIT_LISTS := $(wildcard pdcch3/unit/*_tb.f)
PDCCH3_UNIT_TREE_FILES := $(filter build/eco/tree/%,$(if $(PDCCH3_UNIT_LISTS),$(shell cat $(PDCCH3_UNIT_LISTS))))
PDCCH3_UNIT_NEEDS_TREE := $(if $(filter-out $(wildcard $(PDCCH3_UNIT_TREE_FILES)),$(PDCCH3_UNIT_TREE_FILES)),eco-tree)

.PHONY: pdcch3-units

pdcch3-units: | $(PDCCH3_UNIT_NEEDS_TREE)
	@test -n "$(PDCCH3_UNIT_LISTS)" || { echo "no unit bench lists in pdcch3/unit"; exit 1; }
	$(MAKE) --no-print-directory units UNIT_LISTS="$(PDCCH3_UNIT_LISTS)" UNIT_DIR=$(PDCCH3_UNIT_DIR)
