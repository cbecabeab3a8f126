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

# Modules kept as their own hierarchy in synthesis
# Each SRAM channel's read selection stays apart, so no read bit crosses between channels.
antenna_KEEP = store_read_group
demap_KEEP =

# Synthesis
# SLVT may take at most this share of a level's cells. Each try raises the price of leakage.
SLVT_MAX_PCT = 32
LEAK_PRICES = 0.04 0.2 0.6 2

# Floorplan
UTILIZATION = 62
# Each SRAM input gets this many hold buffers in its channel, and the channels are sized to hold
# them and the first read mux level at this density (percent).
SRAM_HOLD_BUFFERS = 5
CHANNEL_DENSITY = 30
SRAM_HALO = 2
CORE_MARGIN = 1.08

# Clock tree and repair, in ps
# The skew limit covers the registers. The hold margin is kept at both corners for the wires
# that detailed routing adds.
CTS_MAX_SKEW = 30
CTS_MAX_SLEW = 60
SETUP_MARGIN = 0
HOLD_MARGIN = 10
# The top keeps twice the margin, since flat timing read the samples' hold into a partition
# 7 ps below what the top reads on the partition's fast view.
TOP_HOLD_MARGIN = 20
# Hold repair at the top leaves at least this much setup slack at the slow corner.
TOP_HOLD_SETUP_GUARD = 20
export CTS_MAX_SKEW CTS_MAX_SLEW SETUP_MARGIN HOLD_MARGIN TOP_HOLD_MARGIN TOP_HOLD_SETUP_GUARD

# Abstract
# The slow corner comes first, and its session also writes the LEF.
ABSTRACT_CORNERS = ss tt ff

# Top level
# The top runs its own stage scripts (flow/top_*) on the partition's LEF and Liberty views.
# Its column is sized for TOP_UTILIZATION, and the channels and the south strip are TOP_CHANNEL
# wide, at most 12 um.
TOP_UTILIZATION = 60
TOP_CHANNEL = 10.8
TOP_ASPECT = 1.2
PARTITION_VIEWS ?= $(BUILD)/antenna/abstract
# The routed partition's layout, merged into the top's GDS
PARTITION_GDS ?= $(BUILD)/antenna/final.gds
demap_PREFIX = top_
demap_SETTINGS = TOP_UTILIZATION TOP_CHANNEL TOP_ASPECT PARTITION_VIEWS
export TOP_UTILIZATION TOP_CHANNEL TOP_ASPECT
export TOP_PARTITION_VIEWS = $(abspath $(PARTITION_VIEWS))

$(BUILD)/demap/1_floorplan.sum: flow/top_load.tcl flow/top_floorplan.tcl flow/top_floorplan.py $(PARTITION_VIEWS)/antenna.lef
$(BUILD)/demap/2_macros.sum: flow/top_load.tcl flow/top_macros.tcl
$(BUILD)/demap/3_pins.sum: flow/top_load.tcl flow/top_pins.tcl flow/top_pins.txt
$(BUILD)/demap/4_scan.sum: flow/top_load.tcl flow/top_scan.tcl
$(BUILD)/demap/5_grid.sum: flow/top_load.tcl flow/top_grid.tcl
$(BUILD)/demap/6_place.sum: flow/top_load.tcl flow/top_place.tcl $(PARTITION_VIEWS)/antenna_ss.lib
$(BUILD)/demap/demap_place.png: export BLOCK_LEFS = $(TOP_PARTITION_VIEWS)/antenna.lef

# Stages after synthesis, in order
STAGES = 1_floorplan 2_macros 3_pins 4_scan 5_grid 6_place 7_groute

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

# Release 1.1, a functional ECO on the routed top of release 1.0
# The patch changes a copy of the sources in the ECO's folder. The ECO stage starts from the
# routed top and the synthesis netlist that release 1.0's rules build, and leaves both as they are.
ECO_PATCH = eco/release-1.1.patch
ECO_DIR ?= $(BUILD)/demap_eco1
ECO_SOURCES = $(ECO_DIR)/src
ECO_RTL = $(addprefix $(ECO_SOURCES)/,$(DEMAP_RTL))
ECO_START = $(BUILD)/demap/10_finish.odb
# Repair of the new logic aims this far (ps) above the global routes' setup slack, for the detailed
# wires to come.
ECO_SETUP_MARGIN = 10

# Copy the sources and apply the patch
$(ECO_DIR)/src.sum: $(ECO_PATCH) FORCE
	$(call stamp,$(ECO_PATCH) $(DEMAP_RTL) $(wildcard tb/*.sv tb/models/*.sv model/*.py),)
$(ECO_SOURCES)/patched: $(ECO_DIR)/src.sum
	@echo "eco: patching a copy of the sources"
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@cp -r rtl tb model $(ECO_SOURCES)/
	@patch -p1 -s -d $(ECO_SOURCES) < $(ECO_PATCH)
	@touch $@
$(ECO_RTL): $(ECO_SOURCES)/patched ;

eco-sources: $(ECO_SOURCES)/patched

# Edits of the routed top: the registers whose inputs changed get their new fan-in cones
ECO_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
ECO_CELL_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef) $(PARTITION_VIEWS)/antenna.lef
ECO_CELL_LIBS = $(foreach group,AO_RVT AO_LVT AO_SLVT INVBUF_RVT INVBUF_LVT INVBUF_SLVT OA_RVT OA_LVT OA_SLVT \
  SIMPLE_RVT SIMPLE_LVT SIMPLE_SLVT,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_SS_nldm_2*.lib.gz))
$(ECO_DIR)/edits.sum: $(BUILD)/demap/synth.v $(ECO_DIR)/synth.v $(BUILD)/demap/final.v flow/eco_patch.py FORCE
	$(call stamp,$(filter-out FORCE,$^),)
$(ECO_DIR)/edits.tcl: $(ECO_DIR)/edits.sum
	@echo "eco: edits of the routed top"
	@$(PYTHON) flow/eco_patch.py $(BUILD)/demap/synth.v $(ECO_DIR)/synth.v $(BUILD)/demap/final.v \
	  --lef $(ECO_CELL_LEFS) --liberty $(ECO_CELL_LIBS) --output $@ > $(ECO_DIR)/edits.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/edits.log; exit 1; }
	@grep -v "^eco:   " $(ECO_DIR)/edits.log | sed 's/^eco: /  /'

.PHONY: eco-sources
