# Physical design settings

# Speed grade: empty for the 1.05 GHz block, 1g2 for the 1.2 GHz grade (make GRADE=1g2), which
# builds the two-lane block at clk_core 0.833 ns in its own folder, with the define DEMAP_1G2 and
# constraints of its own
GRADE ?=
ifeq ($(GRADE),1g2)
ifneq ($(or $(LANES),2),2)
$(error the 1.2 GHz grade is built at two lanes only)
endif
BUILD ?= build/grade1g2
else ifneq ($(GRADE),)
$(error GRADE is empty or 1g2)
endif
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
THREADS ?= 4
CPUS ?= 0-3

# The grade's files carry this suffix
GRADE_SUFFIX = $(if $(GRADE),_$(GRADE))

# Sources
RTL_PACKAGE = rtl/demap_pkg.sv $(filter-out rtl/demap_pkg.sv,$(wildcard rtl/*_pkg.sv))
RTL_MODULES = $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
ANTENNA_RTL ?= $(RTL_PACKAGE) $(filter-out rtl/demap.sv,$(RTL_MODULES))
DEMAP_RTL ?= $(RTL_PACKAGE) $(RTL_MODULES)
ANTENNA_SDC = constraints/antenna$(GRADE_SUFFIX).sdc
DEMAP_SDC = constraints/demap$(GRADE_SUFFIX).sdc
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
# The two-lane partition's 13 SRAMs stand in upright columns of two west of the logic, and its die
# width (um) is held at release 1.1's so that the partition's abstract, and with it the top's
# floorplan and pins, stay as they are. The utilization above then only checks that the logic fits.
# The one-lane partition's 7 SRAMs stand in one row north of the logic, and its height is derived
# for the utilization.
# The 1.2 GHz grade's partition takes the width that its logic needs at the utilization, and
# grows into the top's column, whose outline (TOP_DIE) is the two-lane block's.
ifeq ($(LANES),1)
SRAM_ARRANGEMENT = row
PARTITION_DIE_WIDTH =
else ifeq ($(GRADE),1g2)
SRAM_ARRANGEMENT = columns
PARTITION_DIE_WIDTH =
else
SRAM_ARRANGEMENT = columns
PARTITION_DIE_WIDTH = 172.368
endif
antenna_SETTINGS = PARTITION_DIE_WIDTH SRAM_ARRANGEMENT
export PARTITION_DIE_WIDTH SRAM_ARRANGEMENT

# Spare cells
# Each cluster holds these cells and a tie cell of its own. Clusters stand on a grid of
# SPARE_PITCH (um) over each logic region, wherever a register lies within SPARE_DISTANCE (um),
# the longest connection that a metal-only fix can make in a tenth of the period at the slow
# corner. The physical design guide, section Spare cells, derives the mix and both distances.
SPARE_CELLS = NAND2x1_ASAP7_75t_R 6 NOR2x1_ASAP7_75t_R 4 INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 \
  AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1
SPARE_TIE = TIELOx1_ASAP7_75t_R
SPARE_PITCH = 43.2
SPARE_DISTANCE = 48
export SPARE_CELLS SPARE_TIE SPARE_PITCH SPARE_DISTANCE

# Decoupling capacitance
# The need exceeds the free rows of every partition region and of the top's column, so decap
# takes each region's free sites but a reserve of 100 - DECAP_SHARE percent, nearest to the clock
# gates, the tree's leaf drivers, the SRAM edges and the bus stations first.
DECAP_CELLS = DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
DECAP_SHARE = 90
antenna_STATIONS = u_ingress.* decision* u_loop_counter.loop_cycles* gen_lane*.mf_* gen_lane*power*
demap_STATIONS = ctl_q* cfg_q* dec_q* ant_rst_n* mf_q* loop_q* u_station.*
export DECAP_CELLS DECAP_SHARE

# Clock tree and repair, in ps
# The skew limit covers the registers. The hold margin is kept at both corners for the wires
# that detailed routing adds. Setup repair keeps a margin as well, because with none it left the
# two-lane partition's worst multiply path at -3.0 ps on the global routes once the spares were in.
CTS_MAX_SKEW = 30
CTS_MAX_SLEW = 60
SETUP_MARGIN = 10
HOLD_MARGIN = 10
# The top keeps twice the margin, since flat timing read the samples' hold into a partition
# 7 ps below what the top reads on the partition's fast view.
TOP_HOLD_MARGIN = 20
# Hold repair at the top leaves at least this much setup slack at the slow corner.
TOP_HOLD_SETUP_GUARD = 20
export CTS_MAX_SKEW CTS_MAX_SLEW SETUP_MARGIN HOLD_MARGIN TOP_HOLD_MARGIN TOP_HOLD_SETUP_GUARD
# The top's clock slew ECO, after routing, holds every register and SRAM clock pin under this slew
# at the typical corner, 5 ps inside sign-off's limit of 60 ps, which is the tree builder's target.
ECO_CLOCK_SLEW = 55
export ECO_CLOCK_SLEW
# The tree builder's own buffer choice went to RVT in the one-lane partition, whose registers then
# sat 100 ps deeper than the two-lane partition's on SLVT. Every input budget counts from the mean
# register arrival, so the lane gate's enable, near the root, missed setup by 31 ps. The one-lane
# partition therefore builds from SLVT buffers. The two-lane partition keeps the builder's choice,
# since the same list shortened its tree by 20 ps and took that from the top's paths into it.
ifeq ($(LANES),1)
CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
else
CTS_BUFFERS =
endif
export CTS_BUFFERS

# Abstract
# The slow corner comes first, and its session also writes the LEF.
ABSTRACT_CORNERS = ss tt ff

# Top level
# The top runs its own stage scripts (flow/top_*) on the partition's LEF and Liberty views.
# Its column is sized for TOP_UTILIZATION, and the channels and the south strip are TOP_CHANNEL
# wide, at most 12 um, unless the die's ratio needs a taller south strip.
# The two-lane top stacks its four SRAMs on the column's axis. The one-lane partitions are wide for
# their height, so the one-lane die takes its ratio from a taller south strip, and the column
# holds its SRAMs in two columns of two. That column is sized at 55%, below the two-lane target,
# because the two-lane top's first placement at 60% overflowed the router in the south strip.
# Each lane count has its own committed pin file and hand-off constraints
# (constraints/BLOCK_SDC_NAME_MODE_CORNER.sdc).
TOP_CHANNEL = 10.8
TOP_ASPECT = 1.2
ifeq ($(LANES),1)
TOP_UTILIZATION = 55
TOP_SRAM_COLUMNS = 2
TOP_PIN_FILE = flow/top_pins_1l.txt
BLOCK_SDC_NAME = demap_1l_block
else
TOP_UTILIZATION = 60
TOP_SRAM_COLUMNS = 1
TOP_PIN_FILE = flow/top_pins.txt
BLOCK_SDC_NAME = demap$(GRADE_SUFFIX)_block
endif
PARTITION_VIEWS ?= $(BUILD)/antenna/abstract
# The routed partition's layout, merged into the top's GDS
PARTITION_GDS ?= $(BUILD)/antenna/final.gds
demap_PREFIX = top_
# A top whose partitions' sample pins need not stand under the committed pins keeps the committed
# pins (TOP_PINS_KEPT): the grade, whose partitions are wider, and the one-lane top, whose column
# width follows its logic and moves the east partitions by a track or so with each change of it.
ifeq ($(GRADE),1g2)
TOP_DIE = 452.304 376.920
TOP_PINS_KEPT = 1
else ifeq ($(LANES),1)
TOP_DIE =
TOP_PINS_KEPT = 1
else
TOP_DIE =
TOP_PINS_KEPT =
endif
demap_SETTINGS = TOP_UTILIZATION TOP_CHANNEL TOP_ASPECT TOP_SRAM_COLUMNS PARTITION_VIEWS $(if $(TOP_DIE),TOP_DIE)
export TOP_UTILIZATION TOP_CHANNEL TOP_ASPECT TOP_SRAM_COLUMNS TOP_DIE TOP_PINS_KEPT
export TOP_PARTITION_VIEWS = $(abspath $(PARTITION_VIEWS))
export TOP_PIN_FILE := $(abspath $(TOP_PIN_FILE))

$(BUILD)/demap/1_floorplan.sum: flow/top_load.tcl flow/top_floorplan.tcl flow/top_floorplan.py $(PARTITION_VIEWS)/antenna.lef
$(BUILD)/demap/2_macros.sum: flow/top_load.tcl flow/top_macros.tcl
$(BUILD)/demap/3_pins.sum: flow/top_load.tcl flow/top_pins.tcl $(TOP_PIN_FILE)
$(BUILD)/demap/4_scan.sum: flow/top_load.tcl flow/top_scan.tcl
$(BUILD)/demap/5_grid.sum: flow/top_load.tcl flow/top_grid.tcl
$(BUILD)/demap/6_place.sum: flow/top_load.tcl flow/top_place.tcl $(PARTITION_VIEWS)/antenna_ss.lib
$(BUILD)/demap/demap_place.png: export BLOCK_LEFS = $(TOP_PARTITION_VIEWS)/antenna.lef

# Release 1.5, the counter clear made in metal on release 1.4's routed top
# The plan is taken from the start's netlist. The clear enters the counters' logic in one gate
# where a reset pin lies COUNTER_CLEAR_DEEP gates or more ahead of a register, and through a buffer
# nearer. The change routes on COUNTER_CLEAR_LAYERS only, the fewest that routed it clean.
RELEASE15_DIR = $(BUILD)/demap_r15
RELEASE15_SOURCES = $(RELEASE15_DIR)/src
RELEASE15_PATCHED = $(RELEASE15_SOURCES)/patched
METAL_START = $(BUILD)/demap/metal_start
COUNTER_CLEAR_DEEP = 3
COUNTER_CLEAR_LAYERS = M2-M4
$(RELEASE15_DIR)/plan.sum: $(METAL_START)/final.v flow/counter_clear.py FORCE
	$(call stamp,$(METAL_START)/final.v flow/counter_clear.py,)
$(RELEASE15_DIR)/plan.tcl: $(RELEASE15_DIR)/plan.sum
	@echo "plan: counter clear"
	@$(PYTHON) flow/counter_clear.py $(METAL_START)/final.v --liberty $(PLATFORM_DIR)/lib/NLDM --output $@ \
	  > $(RELEASE15_DIR)/plan.log 2>&1 || { cat $(RELEASE15_DIR)/plan.log; rm -f $@; exit 1; }
	@grep -v "reading" $(RELEASE15_DIR)/plan.log | sed 's/^plan: /  /'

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
