# Tool steps: synthesis by gatesyn, layout by laypnr, pictures by openroad

include flow/flow.mk
include tools/views.mk

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
PINNED = taskset -c $(CPUS)

# A lane count other than 2 (make LANES=1) is read as the define DEMAP_LANES and stamped, and the
# 1.2 GHz grade (make GRADE=1g2) as the define DEMAP_1G2
SYNTH_LANES = $(if $(filter-out 2,$(LANES)),LANES) $(if $(GRADE),GRADE)
SYNTH_DEFINES = $(if $(filter-out 2,$(LANES)),DEMAP_LANES=$(LANES)) $(if $(filter 1g2,$(GRADE)),DEMAP_1G2)

# One level's rules: $(1) level, $(2) RTL, $(3) SDC, $(4) black boxes
define level_rules
$(1)_DIR = $(BUILD)/$(1)

# Synthesis
$$($(1)_DIR)/synth.sum: $(2) $(3) tools/synth.tcl flow/cell_report.py FORCE
	$$(call stamp,$(2) $(3) tools/synth.tcl flow/cell_report.py,SLVT_MAX_PCT LEAK_PRICES $(1)_KEEP $$(SYNTH_LANES))

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth.sum
	@echo "synthesis: $(1)"
	@for price in $$(LEAK_PRICES); do \
	  echo "  leakage price $$$$price"; \
	  SYNTH_TOP=$(1) SYNTH_DIR=$$($(1)_DIR) SYNTH_THREADS=$$(THREADS) SYNTH_LEAK_PRICE=$$$$price \
	  SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_BLACKBOX="$(4)" SYNTH_KEEP="$$($(1)_KEEP)" SYNTH_DEFINES="$$(SYNTH_DEFINES)" \
	  $$(PINNED) $$(GATESYN) tools/synth.tcl > $$($(1)_DIR)/synth.log 2>&1 || { tail -20 $$($(1)_DIR)/synth.log; exit 1; }; \
	  if $$(PYTHON) flow/cell_report.py $$@ --slvt-max $$(SLVT_MAX_PCT) --output $$($(1)_DIR)/synth_report.txt; then exit 0; fi; \
	done; rm -f $$@; echo "no leakage price kept SLVT under $$(SLVT_MAX_PCT)%"; exit 1

$(1)-synth: $$($(1)_DIR)/synth.v

# Layout stages
$$($(1)_DIR)/1_floorplan.sum: $$($(1)_DIR)/synth.v $(3) flow/common.tcl flow/load.tcl flow/floorplan.tcl flow/floorplan.py flow/cell_report.py FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),UTILIZATION SRAM_HOLD_BUFFERS CHANNEL_DENSITY SRAM_HALO CORE_MARGIN $$($(1)_SETTINGS))
$$($(1)_DIR)/plan.tcl: $$($(1)_DIR)/1_floorplan.odb ;
$$($(1)_DIR)/2_macros.sum: $$($(1)_DIR)/1_floorplan.odb $$($(1)_DIR)/plan.tcl flow/common.tcl flow/load.tcl flow/macros.tcl FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))
$$($(1)_DIR)/3_pins.sum: $$($(1)_DIR)/2_macros.odb flow/common.tcl flow/load.tcl flow/pins.tcl flow/pins.py FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))
$$($(1)_DIR)/4_scan.sum: $$($(1)_DIR)/3_pins.odb flow/common.tcl flow/load.tcl flow/scan.tcl FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))
$$($(1)_DIR)/5_grid.sum: $$($(1)_DIR)/4_scan.odb $$($(1)_DIR)/plan.tcl flow/common.tcl flow/load.tcl flow/grid.tcl FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))
$$($(1)_DIR)/6_place.sum: $$($(1)_DIR)/5_grid.odb $(3) flow/common.tcl flow/load.tcl flow/place.tcl flow/spares.tcl FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),THREADS SPARE_CELLS SPARE_TIE SPARE_PITCH SPARE_DISTANCE)

$$($(1)_DIR)/%.odb: $$($(1)_DIR)/%.sum
	@echo "layout stage $$*: $(1)"
	@cd $$($(1)_DIR) && LEVEL=$(1) STAGE=$$* SDC=$(CURDIR)/$(3) PLATFORM_DIR=$$(PLATFORM_DIR) \
	  FLOW_DIR=$(CURDIR)/flow PYTHON=$$(PYTHON) THREADS=$$(THREADS) UTILIZATION=$$(UTILIZATION) \
	  SRAM_HOLD_BUFFERS=$$(SRAM_HOLD_BUFFERS) CHANNEL_DENSITY=$$(CHANNEL_DENSITY) SRAM_HALO=$$(SRAM_HALO) CORE_MARGIN=$$(CORE_MARGIN) \
	  DECAP_STATIONS="$$($(1)_STATIONS)" \
	  $$(PINNED) $$(LAYPNR) -exit $(CURDIR)/flow/$$($(1)_PREFIX)$$(word 2,$$(subst _, ,$$*)).tcl > $$*.log 2>&1 \
	  || { tail -30 $$*.log; exit 1; }
	@grep -h "^report:" $$($(1)_DIR)/$$*.log | sed 's/^report: /  /' || true

$(1)-floorplan: $$($(1)_DIR)/1_floorplan.odb
$(1)-macros: $$($(1)_DIR)/2_macros.odb
$(1)-pins: $$($(1)_DIR)/3_pins.odb
$(1)-scan: $$($(1)_DIR)/4_scan.odb
$(1)-grid: $$($(1)_DIR)/5_grid.odb
$(1)-place: $$($(1)_DIR)/6_place.odb $$($(1)_DIR)/$(1)_place.png

# Picture of the placement
$$($(1)_DIR)/$(1)_place.png: $$($(1)_DIR)/6_place.odb flow/picture.tcl
	@echo "picture: $$@"
	@cd $$($(1)_DIR) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$$(PLATFORM_DIR) DEF=6_place.def IMAGE=$(1)_place.png \
	  $$(PINNED) $$(OPENROAD) -exit -no_init $(CURDIR)/flow/picture.tcl > picture.log 2>&1 || { tail -20 picture.log; exit 1; }

# Constraints and taps before routing
$(1)-early: $$($(1)_DIR)/synth.v
	signoff run signoff/$(1).toml --early $$($(1)_DIR)/synth.v

.PHONY: $(1)-synth $(1)-floorplan $(1)-macros $(1)-pins $(1)-scan $(1)-grid $(1)-place $(1)-early
.PRECIOUS: $$($(1)_DIR)/%.odb $$($(1)_DIR)/%.sum
endef

$(eval $(call level_rules,antenna,$(ANTENNA_RTL),$(ANTENNA_SDC),))

# Antenna global route
$(antenna_DIR)/7_groute.sum: $(antenna_DIR)/6_place.odb $(ANTENNA_SDC) flow/common.tcl flow/load.tcl flow/groute.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),THREADS)

antenna-groute: $(antenna_DIR)/7_groute.odb

# Antenna back end: scan stitching, clock tree, route and fill
$(antenna_DIR)/7_stitch.sum: $(antenna_DIR)/6_place.odb $(ANTENNA_SDC) flow/common.tcl flow/backend.tcl flow/stitch.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),THREADS)
$(antenna_DIR)/8_cts.sum: $(antenna_DIR)/7_stitch.odb $(ANTENNA_SDC) flow/common.tcl flow/backend.tcl flow/cts.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),THREADS CTS_MAX_SKEW CTS_MAX_SLEW CTS_BUFFERS SETUP_MARGIN HOLD_MARGIN)
$(antenna_DIR)/9_route.sum: $(antenna_DIR)/8_cts.odb $(ANTENNA_SDC) flow/common.tcl flow/backend.tcl flow/route.tcl flow/spares.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),THREADS SETUP_MARGIN HOLD_MARGIN DECAP_CELLS DECAP_SHARE antenna_STATIONS)
$(antenna_DIR)/10_finish.sum: $(antenna_DIR)/9_route.odb $(ANTENNA_SDC) flow/common.tcl flow/backend.tcl flow/finish.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),THREADS)
$(antenna_DIR)/scan_chains.txt: $(antenna_DIR)/7_stitch.odb ;
$(antenna_DIR)/final.def: $(antenna_DIR)/10_finish.odb ;

# Final GDS, merged by KLayout from the DEF and the cell layouts as the stock flow merges it
# The .lyt finds its LEFs relative to the DEF's folder, so both are written there.
ANTENNA_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)
ANTENNA_GDS = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
KLAYOUT ?= klayout
$(antenna_DIR)/final.gds: $(antenna_DIR)/final.def
	@echo "gds: antenna"
	@cd $(antenna_DIR) && $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output klayout.lyt --lef-files $(ANTENNA_LEFS) --reference-dir .
	@cd $(antenna_DIR) && GDS_ALLOW_EMPTY='fakeram.*' $(PINNED) $(KLAYOUT) -zz -rd design_name=antenna -rd in_def=final.def \
	  -rd in_files="$(ANTENNA_GDS)" -rd seal_file="" -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > merge.log 2>&1 || { tail -20 merge.log; exit 1; }
	@grep -h "ERROR\|WARNING" $(antenna_DIR)/merge.log | sed 's/^/  /' || true

antenna-stitch: $(antenna_DIR)/7_stitch.odb $(antenna_DIR)/scan_chains.txt
antenna-cts: $(antenna_DIR)/8_cts.odb
antenna-route: $(antenna_DIR)/9_route.odb
antenna-finish: $(antenna_DIR)/final.def $(antenna_DIR)/final.gds

.PHONY: antenna-stitch antenna-cts antenna-route antenna-finish

# Antenna abstract for the top level, one session a corner
ANTENNA_ABSTRACT = $(antenna_DIR)/abstract
$(ANTENNA_ABSTRACT)/abstract.sum: $(antenna_DIR)/10_finish.odb $(ANTENNA_SDC) flow/abstract.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),ABSTRACT_CORNERS)

$(ANTENNA_ABSTRACT)/antenna.lef: $(ANTENNA_ABSTRACT)/abstract.sum
	@for corner in $(ABSTRACT_CORNERS); do \
	  echo "abstract: antenna $$corner"; \
	  ( cd $(antenna_DIR) && LEVEL=antenna CORNER=$$corner SDC=$(CURDIR)/$(ANTENNA_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	    THREADS=$(THREADS) $(PINNED) $(LAYPNR) -exit $(CURDIR)/flow/abstract.tcl > abstract/$$corner.log 2>&1 ) \
	    || { tail -30 $(ANTENNA_ABSTRACT)/$$corner.log; exit 1; }; \
	  grep -h "^report:" $(ANTENNA_ABSTRACT)/$$corner.log | sed 's/^report: /  /'; \
	done

antenna-abstract: $(ANTENNA_ABSTRACT)/antenna.lef

.PHONY: antenna-groute antenna-abstract
$(eval $(call level_rules,demap,$(DEMAP_RTL),$(DEMAP_SDC),$(DEMAP_BLACKBOX)))

# Top global route
$(demap_DIR)/7_groute.sum: $(demap_DIR)/6_place.odb $(DEMAP_SDC) flow/common.tcl flow/top_load.tcl flow/top_groute.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),THREADS)

demap-groute: $(demap_DIR)/7_groute.odb

.PHONY: demap-groute

# Top back end: scan stitching, clock tree, route and fill, on the partition's views
DEMAP_VIEWS = $(PARTITION_VIEWS)/antenna_ss.lib $(PARTITION_VIEWS)/antenna_ff.lib
$(demap_DIR)/7_stitch.sum: $(demap_DIR)/6_place.odb $(DEMAP_SDC) $(DEMAP_VIEWS) flow/common.tcl flow/top_backend.tcl flow/top_stitch.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),THREADS)
$(demap_DIR)/8_cts.sum: $(demap_DIR)/7_stitch.odb $(DEMAP_SDC) $(DEMAP_VIEWS) flow/common.tcl flow/top_backend.tcl flow/top_cts.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),THREADS CTS_MAX_SKEW CTS_MAX_SLEW SETUP_MARGIN TOP_HOLD_MARGIN TOP_HOLD_SETUP_GUARD)
$(demap_DIR)/9_route.sum: $(demap_DIR)/8_cts.odb $(DEMAP_SDC) $(DEMAP_VIEWS) flow/common.tcl flow/top_backend.tcl flow/top_route.tcl flow/spares.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),THREADS SETUP_MARGIN TOP_HOLD_MARGIN TOP_HOLD_SETUP_GUARD DECAP_CELLS DECAP_SHARE demap_STATIONS)
# Clock slew ECO on the routed top (flow/top_eco.tcl), in three sessions: find at the typical
# corner, apply on the slow and fast corners, and check at the typical corner again
$(demap_DIR)/9_eco.sum: $(demap_DIR)/9_route.odb $(DEMAP_SDC) $(DEMAP_VIEWS) $(PARTITION_VIEWS)/antenna_tt.lib flow/common.tcl flow/top_late.tcl flow/top_eco.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),THREADS ECO_CLOCK_SLEW)
$(demap_DIR)/9_eco.odb: $(demap_DIR)/9_eco.sum
	@echo "layout stage 9_eco: demap"
	@for step in find apply check; do \
	  ( cd $(demap_DIR) && LEVEL=demap STAGE=9_eco ECO_STEP=$$step ECO_DB=$$(if [ $$step = find ]; then echo 9_route.odb; else echo 9_eco.odb; fi) \
	    SDC=$(CURDIR)/$(DEMAP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) \
	    $(PINNED) $(LAYPNR) -exit $(CURDIR)/flow/top_eco.tcl > 9_eco_$$step.log 2>&1 ) \
	    || { tail -30 $(demap_DIR)/9_eco_$$step.log; rm -f $@; exit 1; }; \
	  grep -h "^report:" $(demap_DIR)/9_eco_$$step.log | sed 's/^report: /  /'; \
	done
$(demap_DIR)/10_finish.sum: $(demap_DIR)/9_eco.odb $(DEMAP_SDC) $(DEMAP_VIEWS) flow/common.tcl flow/top_late.tcl flow/top_finish.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),THREADS)
$(demap_DIR)/scan_chains.txt: $(demap_DIR)/7_stitch.odb ;
$(demap_DIR)/final.def: $(demap_DIR)/10_finish.odb ;

# Final GDS with the partition's layout merged in
# The partition's GDS is no prerequisite, so that make never rebuilds the partition from here, but
# its checksum is stamped.
DEMAP_LEFS = $(ANTENNA_LEFS) $(abspath $(PARTITION_VIEWS))/antenna.lef
$(demap_DIR)/final_gds.sum: $(demap_DIR)/final.def FORCE
	$(call stamp,$(demap_DIR)/final.def $(PARTITION_VIEWS)/antenna.lef $(PARTITION_GDS),)
$(demap_DIR)/final.gds: $(demap_DIR)/final_gds.sum
	@echo "gds: demap"
	@cd $(demap_DIR) && $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output klayout.lyt --lef-files $(DEMAP_LEFS) --reference-dir .
	@cd $(demap_DIR) && GDS_ALLOW_EMPTY='fakeram.*' $(PINNED) $(KLAYOUT) -zz -rd design_name=demap -rd in_def=final.def \
	  -rd in_files="$(ANTENNA_GDS) $(abspath $(PARTITION_GDS))" -rd seal_file="" -rd out_file=final.gds -rd tech_file=klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > merge.log 2>&1 || { tail -20 merge.log; exit 1; }
	@grep -h "ERROR\|WARNING" $(demap_DIR)/merge.log | sed 's/^/  /' || true

demap-stitch: $(demap_DIR)/7_stitch.odb $(demap_DIR)/scan_chains.txt
demap-cts: $(demap_DIR)/8_cts.odb
demap-route: $(demap_DIR)/9_route.odb
demap-eco: $(demap_DIR)/9_eco.odb
demap-finish: $(demap_DIR)/final.def $(demap_DIR)/final.gds

.PHONY: demap-stitch demap-cts demap-route demap-eco demap-finish

# Flat timing of both routed levels, four partition copies in the top
# The layouts are no prerequisites, so that make never rebuilds a level from here.
FLAT_DIR ?= $(BUILD)/flat
FLAT_SDC ?= $(DEMAP_SDC)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= ss ff
FLAT_TOP_DIR ?= $(demap_DIR)
flat-timing:
	@FLAT_DIR=$(FLAT_DIR) FLAT_SDC=$(FLAT_SDC) FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) CPUS=$(CPUS) THREADS=$(THREADS) LAYPNR=$(LAYPNR) OPENROAD=$(OPENROAD) \
	  PARTITION_NETLIST=$(antenna_DIR)/final.v PARTITION_DEF=$(antenna_DIR)/final.def \
	  PARTITION_LEF=$(PARTITION_VIEWS)/antenna.lef TOP_NETLIST=$(FLAT_TOP_DIR)/final.v TOP_DEF=$(FLAT_TOP_DIR)/final.def \
	  tools/flat_timing.sh

.PHONY: flat-timing

# Picture of the merged top: placement, decap, spare clusters, SRAMs and partitions, the M7-M9 grid dimmed
# The layout is no prerequisite, so that make never rebuilds the top from here.
# PICTURE_TOP_DIR draws another routed top, and PICTURE_USED marks the clusters of the spares that a
# metal-only change lists as used.
PICTURE_DIR ?= $(BUILD)/checks/picture
PICTURE_TOP_DIR ?= $(demap_DIR)
PICTURE_USED ?=
demap-picture:
	@echo "picture: $(PICTURE_DIR)/demap_layout.png"
	@mkdir -p $(PICTURE_DIR)
	@$(PINNED) $(PYTHON) flow/block_picture.py $(PICTURE_TOP_DIR)/final.gds --def $(PICTURE_TOP_DIR)/final.def \
	  --partition-def $(antenna_DIR)/final.def $(if $(PICTURE_USED),--used $(PICTURE_USED)) \
	  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  --output $(PICTURE_DIR)/demap_layout.png > $(PICTURE_DIR)/demap_layout.log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/demap_layout.log; exit 1; }

.PHONY: demap-picture

# Static drop estimate of the placed top, with the instance power of a sign-off run
# The sign-off run's partition power goes in as DROP_PARTITION_MW. ZERO_LAYERS=M9 and the like
# solve again with those layers near zero resistance.
DROP_POWER ?= $(BUILD)/signoff/demap/power/instances.tsv
DROP_PARTITION_MW ?= 119.07
demap-drop: $(demap_DIR)/6_place.odb
	@for net in VDD VSS; do \
	  ( cd $(demap_DIR) && DB=6_place.odb POWER=$(abspath $(DROP_POWER)) PARTITION_MW=$(DROP_PARTITION_MW) \
	    BUMPS=bumps.txt NET=$$net THREADS=$(THREADS) $(PINNED) $(LAYPNR) -exit $(CURDIR)/flow/drop_estimate.tcl \
	    > drop_$$net.log 2>&1 ) || { tail -20 $(demap_DIR)/drop_$$net.log; exit 1; }; \
	  grep -h "Worstcase IR drop\|Percentage drop" $(demap_DIR)/drop_$$net.log | sed "s/^/  $$net: /"; \
	done

.PHONY: demap-drop

# Metal-only trial change on each level's start, into METAL_TRIAL/LEVEL for sign-off's frozen check
# The start is no prerequisite, so that make never rebuilds a level from here. The top's trial takes
# the partition's views and sign-off report along, which its configuration reads under the build.
METAL_TRIAL ?= $(BUILD)/metal_trial
antenna-metal-trial demap-metal-trial: %-metal-trial:
	@echo "metal trial: $*"
	@test -f $(BUILD)/$*/metal_start/10_finish.odb || { echo "no $(BUILD)/$*/metal_start: run make $*-metal-start"; exit 1; }
	@mkdir -p $(METAL_TRIAL)/$*
	@cd $(BUILD)/$* && LEVEL=$* STAGE=metal_trial PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) \
	  $(PINNED) $(LAYPNR) -exit $(CURDIR)/flow/metal_trial.tcl > metal_start/trial.log 2>&1 \
	  || { tail -20 metal_start/trial.log; exit 1; }
	@grep -h "^report:" $(BUILD)/$*/metal_start/trial.log | sed 's/^report: /  /'
	@mv $(BUILD)/$*/trial.def $(METAL_TRIAL)/$*/final.def
	@mv $(BUILD)/$*/trial.odb $(METAL_TRIAL)/$*/final.odb
	@cp $(BUILD)/$*/synth.v $(BUILD)/$*/final.gds $(METAL_TRIAL)/$*/
	@if [ $* = demap ]; then \
	  mkdir -p $(METAL_TRIAL)/antenna/abstract && cp $(BUILD)/antenna/abstract/antenna.lef $(BUILD)/antenna/abstract/antenna_*.lib \
	    $(METAL_TRIAL)/antenna/abstract/ && \
	  for run in antenna antenna_1l antenna_1g2; do \
	    if [ -f $(BUILD)/signoff/$$run/report.json ]; then \
	      mkdir -p $(METAL_TRIAL)/signoff/$$run && cp $(BUILD)/signoff/$$run/report.json $(METAL_TRIAL)/signoff/$$run/; \
	    fi; \
	  done; \
	fi

.PHONY: antenna-metal-trial demap-metal-trial

# Setup path classes of a level by laypnr: every endpoint under PATH_SLACK ps at the slow corner, on
# the placement (PATH_STAGE=6_place) or the routed layout (10_finish), grouped by flow/path_classes.py
# The layout is no prerequisite, so that make never rebuilds a level from here.
PATH_STAGE ?= 6_place
PATH_SLACK ?= 0
antenna-path-classes demap-path-classes: %-path-classes:
	@test -f $(BUILD)/$*/$(PATH_STAGE).odb || { echo "no $(BUILD)/$*/$(PATH_STAGE).odb"; exit 1; }
	@cd $(BUILD)/$* && LEVEL=$* STAGE=$(PATH_STAGE) SDC=$(CURDIR)/$(if $(filter demap,$*),$(DEMAP_SDC),$(ANTENNA_SDC)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) SLACK_MAX=$(PATH_SLACK) \
	  OUTPUT=path_classes_$(PATH_STAGE).tsv $(PINNED) $(LAYPNR) -exit $(CURDIR)/flow/path_classes.tcl \
	  > path_classes_$(PATH_STAGE).log 2>&1 || { tail -20 path_classes_$(PATH_STAGE).log; exit 1; }
	@$(PYTHON) flow/path_classes.py $(BUILD)/$*/path_classes_$(PATH_STAGE).tsv --top 100

.PHONY: antenna-path-classes demap-path-classes
