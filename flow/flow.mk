# Physical design settings

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
THREADS ?= 4
CPUS ?= 0-3

# Sources
RTL_PACKAGE = rtl/demap_pkg.sv $(filter-out rtl/demap_pkg.sv,$(wildcard rtl/*_pkg.sv))
RTL_MODULES = $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
ANTENNA_RTL ?= $(RTL_PACKAGE) $(filter-out rtl/demap.sv,$(RTL_MODULES))
DEMAP_RTL ?= $(RTL_PACKAGE) $(RTL_MODULES)
ANTENNA_SDC = constraints/antenna.sdc
DEMAP_SDC = constraints/demap.sdc
DEMAP_BLACKBOX = antenna

# Synthesis
# SLVT may take at most this share of a level's cells. Each try raises the price of leakage.
SLVT_MAX_PCT = 32
LEAK_PRICES = 0.04 0.2 0.6 2

# Floorplan
UTILIZATION = 62
SRAM_CHANNEL = 18
SRAM_HALO = 2
CORE_MARGIN = 1.08

# Stages after synthesis, in order
STAGES = 1_floorplan 2_macros 3_pins 4_scan 5_grid 6_place

# Content stamps
# A stamp holds the checksums of a stage's inputs and settings. It is rewritten only when they
# change, so a stage runs again on changed content and never on a newer date alone.
define stamp
	@mkdir -p $(@D)
	@{ $(foreach v,$2,echo '$(v)=$($(v))';) sha256sum $1; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:
