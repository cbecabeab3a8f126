# Adrift-DEMAP build

# Lane count, 2 or 1 (make bench LANES=1): the model, bench and synthesis get it as DEMAP_LANES
# The speed grade GRADE (empty, or 1g2 for the 1.2 GHz grade at two lanes) is set in flow/flow.mk.
LANES ?= 2

include tools/tools.mk
include tests/checks.mk

.DEFAULT_GOAL := help

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 6
LEVELS = antenna demap
# Products of make signoff: the two-lane block, the one-lane derivative and the 1.2 GHz grade
PRODUCTS ?= block lanes1 grade1g2

.PHONY: help cases model-check bench function place early floorplan-check check signoff views metal-start

help:
	@echo "make check             everything that CI runs"
	@echo "make cases             regenerate the model's tables and test cases (LANES=1: the one-lane cases)"
	@echo "make bench             every bench run in both simulators (GRADE=1g2: the 1.2 GHz grade's RTL)"
	@echo "make function          sign-off lock, design, bench, coverage and mutants at both levels"
	@echo "                       (GRADE=1g2: the grade's levels antenna_1g2 and demap_1g2)"
	@echo "make LEVEL-place       one level through placement (LEVEL is antenna or demap)"
	@echo "make early             sign-off's early checks on each placed level"
	@echo "make signoff           each product's levels to GDS, the sign-off command and the own checks"
	@echo "                       (RECORD=1 records the figures, RELEASE=1 adds the release runs)"
	@echo "                       PRODUCTS picks some of block, lanes1 and grade1g2 (default all three),"
	@echo "                       such as make signoff PRODUCTS=grade1g2"
	@echo "make netlist-hashes    the built netlists against the signed-off ones (tests/netlist_hashes.txt)"
	@echo "make metal-start       each level's routed layout as the start of a metal-only change"
	@echo "make views             hand-off views of the block from the final layouts, in BUILD/views"
	@echo "                       (the one-lane derivative: make BUILD=build/lanes1 LANES=1 views)"

# Reference model
cases:
	DEMAP_LANES=$(LANES) $(PYTHON) -m model.generate

model-check:
	$(PYTHON) -m model.selftest
	$(PYTHON) -m model.generate
	DEMAP_LANES=1 $(PYTHON) -m model.generate
	git diff --exit-code --stat -- tests/cases rtl/demap_tables_pkg.sv
	test -z "$$(git status --porcelain -- tests/cases)"

# Testbench in both simulators
bench:
	LANES=$(LANES) GRADE=$(GRADE) tests/run_bench.sh both

# Sign-off function checks, one output folder per level
function:
	$(SIGNOFF) run signoff/antenna$(GRADE_SUFFIX).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/antenna$(GRADE_SUFFIX)-function
	$(SIGNOFF) run signoff/demap$(GRADE_SUFFIX).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/demap$(GRADE_SUFFIX)-function

# Both levels through placement
place: antenna-place demap-place

# Constraints and taps on each placed level
early: place
	$(SIGNOFF) run signoff/antenna$(GRADE_SUFFIX).toml --early $(BUILD)/antenna/6_place.def \
	  --out $(BUILD)/signoff/antenna$(GRADE_SUFFIX)-early
	$(SIGNOFF) run signoff/demap$(GRADE_SUFFIX).toml --early $(BUILD)/demap/6_place.def \
	  --out $(BUILD)/signoff/demap$(GRADE_SUFFIX)-early

# Floorplan, pin and scan targets of the placed levels, and placed slack against the open list
floorplan-check: place
	$(PYTHON) flow/check_floorplan.py $(BUILD)/antenna/6_place.def
	$(PYTHON) flow/check_floorplan.py --lef $(BUILD)/antenna/abstract/antenna.lef $(BUILD)/demap/6_place.def
	$(PYTHON) tests/check_flow.py $(BUILD) signoff/pending place

# Everything that CI runs
check:
	tests/ci.sh

# Each product's levels from synthesis to GDS, the sign-off command at each, then the project's own
# checks on the same layouts
signoff:
	SIGNOFF_RECORD=$(RECORD) SIGNOFF_RELEASE=$(RELEASE) SIGNOFF_PRODUCTS="$(PRODUCTS)" tests/signoff.sh

# Start of a metal-only change: each level's routed layout, built from the committed files
metal-start: antenna-metal-start demap-metal-start

antenna-metal-start demap-metal-start: %-metal-start: $(BUILD)/%/final.def
	@mkdir -p $(BUILD)/$*/metal_start
	cp $(BUILD)/$*/final.def $(BUILD)/$*/final.v $(BUILD)/$*/10_finish.odb $(BUILD)/$*/metal_start/
