# Tool steps: synthesis by gatesyn, layout by laypnr, pictures by openroad

include flow/flow.mk

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
PINNED = taskset -c $(CPUS)

# One level's rules: $(1) level, $(2) RTL, $(3) SDC, $(4) black boxes
define level_rules
$(1)_DIR = $(BUILD)/$(1)

# Synthesis
$$($(1)_DIR)/synth.sum: $(2) $(3) tools/synth.tcl flow/cell_report.py FORCE
	$$(call stamp,$(2) $(3) tools/synth.tcl flow/cell_report.py,SLVT_MAX_PCT LEAK_PRICES)

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth.sum
	@echo "synthesis: $(1)"
	@for price in $$(LEAK_PRICES); do \
	  echo "  leakage price $$$$price"; \
	  SYNTH_TOP=$(1) SYNTH_DIR=$$($(1)_DIR) SYNTH_THREADS=$$(THREADS) SYNTH_LEAK_PRICE=$$$$price \
	  SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_BLACKBOX="$(4)" \
	  $$(PINNED) $$(GATESYN) tools/synth.tcl > $$($(1)_DIR)/synth.log 2>&1 || { tail -20 $$($(1)_DIR)/synth.log; exit 1; }; \
	  if $$(PYTHON) flow/cell_report.py $$@ --slvt-max $$(SLVT_MAX_PCT) --output $$($(1)_DIR)/synth_report.txt; then exit 0; fi; \
	done; rm -f $$@; echo "no leakage price kept SLVT under $$(SLVT_MAX_PCT)%"; exit 1

$(1)-synth: $$($(1)_DIR)/synth.v

# Layout stages
$$($(1)_DIR)/1_floorplan.sum: $$($(1)_DIR)/synth.v $(3) flow/load.tcl flow/floorplan.tcl flow/floorplan.py flow/cell_report.py FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),UTILIZATION SRAM_HOLD_BUFFERS CHANNEL_DENSITY SRAM_HALO CORE_MARGIN $$($(1)_SETTINGS))
$$($(1)_DIR)/plan.tcl: $$($(1)_DIR)/1_floorplan.odb ;
$$($(1)_DIR)/2_macros.sum: $$($(1)_DIR)/1_floorplan.odb $$($(1)_DIR)/plan.tcl flow/load.tcl flow/macros.tcl FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))
$$($(1)_DIR)/3_pins.sum: $$($(1)_DIR)/2_macros.odb flow/load.tcl flow/pins.tcl flow/pins.py FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))
$$($(1)_DIR)/4_scan.sum: $$($(1)_DIR)/3_pins.odb flow/load.tcl flow/scan.tcl FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))
$$($(1)_DIR)/5_grid.sum: $$($(1)_DIR)/4_scan.odb $$($(1)_DIR)/plan.tcl flow/load.tcl flow/grid.tcl FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))
$$($(1)_DIR)/6_place.sum: $$($(1)_DIR)/5_grid.odb $(3) flow/load.tcl flow/place.tcl FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),THREADS)

$$($(1)_DIR)/%.odb: $$($(1)_DIR)/%.sum
	@echo "layout stage $$*: $(1)"
	@cd $$($(1)_DIR) && LEVEL=$(1) STAGE=$$* SDC=$(CURDIR)/$(3) PLATFORM_DIR=$$(PLATFORM_DIR) \
	  FLOW_DIR=$(CURDIR)/flow PYTHON=$$(PYTHON) THREADS=$$(THREADS) UTILIZATION=$$(UTILIZATION) \
	  SRAM_HOLD_BUFFERS=$$(SRAM_HOLD_BUFFERS) CHANNEL_DENSITY=$$(CHANNEL_DENSITY) SRAM_HALO=$$(SRAM_HALO) CORE_MARGIN=$$(CORE_MARGIN) \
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
$(antenna_DIR)/7_groute.sum: $(antenna_DIR)/6_place.odb $(ANTENNA_SDC) flow/load.tcl flow/groute.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),THREADS)

antenna-groute: $(antenna_DIR)/7_groute.odb

# Antenna abstract for the top level, one session a corner
ANTENNA_ABSTRACT = $(antenna_DIR)/abstract
$(ANTENNA_ABSTRACT)/abstract.sum: $(antenna_DIR)/7_groute.odb $(ANTENNA_SDC) flow/abstract.tcl FORCE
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
$(demap_DIR)/7_groute.sum: $(demap_DIR)/6_place.odb $(DEMAP_SDC) flow/top_load.tcl flow/top_groute.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),THREADS)

demap-groute: $(demap_DIR)/7_groute.odb

.PHONY: demap-groute
