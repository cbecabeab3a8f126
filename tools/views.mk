# Hand-off views of the block, by openroad sessions of flow/views.tcl
#
# The layouts and the partition's views are no prerequisites, so that make never rebuilds a level
# from here, but their checksums are stamped, and a view is written again when they change.
# Each view is written from the final layouts:
#   demap.gds                 the top's GDS, with the partitions merged in (a copy)
#   demap.lef                 the top's abstract, routing-layer obstructions only
#   demap_CORNER.lib          the top's timing view, one session a corner
#   antenna.v, demap.v        each level's final netlist (copies)
#   LEVEL_CORNER.spef         each level's parasitics at each corner
#   demap_MODE_CORNER.sdc     the hand-off constraints (copies of constraints/BLOCK_SDC_NAME_*)

VIEWS_DIR ?= $(BUILD)/views
# The routed top's folder
VIEWS_TOP_DIR ?= $(demap_DIR)
views_antenna_dir = $(antenna_DIR)
views_demap_dir = $(VIEWS_TOP_DIR)
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
BLOCK_SDC_DIR ?= $(BUILD)/checks/block_sdc
VIEWS_ENV = VIEWS_DIR=$(abspath $(VIEWS_DIR)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) PARTITION_LEF=$(abspath $(PARTITION_VIEWS))/antenna.lef \
  TOP_NETLIST=$(abspath $(VIEWS_DIR))/demap.v
VIEWS_RUN = /usr/bin/time -f 'views-time %e %U %S' $(PINNED) $(OPENROAD) -threads $(THREADS) -exit -no_init $(CURDIR)/flow/views.tcl
# The wall and CPU time of a session, from its log
views_time = awk '/^views-time/ { printf "%.0f s, CPU %.0f s", $$2, $$3 + $$4 }' $(1)

# Copies of the final GDS and netlists
$(VIEWS_DIR)/demap_gds.sum: FORCE
	$(call stamp,$(VIEWS_TOP_DIR)/final.gds,)
$(VIEWS_DIR)/demap.gds: $(VIEWS_DIR)/demap_gds.sum
	@echo "views: demap.gds"
	@cp $(VIEWS_TOP_DIR)/final.gds $@.new && mv $@.new $@

$(VIEWS_DIR)/%_netlist.sum: FORCE
	$(call stamp,$(views_$*_dir)/final.v,)
$(VIEWS_DIR)/%.v: $(VIEWS_DIR)/%_netlist.sum
	@echo "views: $*.v"
	@cp $(views_$*_dir)/final.v $@.new && mv $@.new $@

# Parasitics, one session a level; the platform's rules hold one corner, written for each
$(VIEWS_DIR)/antenna_spef.sum: FORCE
	$(call stamp,$(antenna_DIR)/final.def flow/views.tcl,)
$(VIEWS_DIR)/demap_spef.sum: FORCE
	$(call stamp,$(VIEWS_TOP_DIR)/final.def $(PARTITION_VIEWS)/antenna.lef flow/views.tcl,)
$(VIEWS_DIR)/antenna_ss.spef: VIEWS_LEFS =
$(VIEWS_DIR)/demap_ss.spef: VIEWS_LEFS = $(abspath $(PARTITION_VIEWS))/antenna.lef
$(VIEWS_DIR)/%_ss.spef: $(VIEWS_DIR)/%_spef.sum
	@echo "views: $* parasitics"
	@mkdir -p $(VIEWS_DIR)/logs
	@$(VIEWS_ENV) VIEWS_STEP=extract LEVEL=$* VIEWS_DEF=$(abspath $(views_$*_dir))/final.def \
	  VIEWS_LEFS="$(VIEWS_LEFS)" $(VIEWS_RUN) > $(VIEWS_DIR)/logs/extract_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/extract_$*.log; exit 1; }; \
	  echo "  $$(grep -h RCX-0045 $(VIEWS_DIR)/logs/extract_$*.log | sed 's/.*\] //'); $$($(call views_time,$(VIEWS_DIR)/logs/extract_$*.log))"
$(VIEWS_DIR)/%_tt.spef $(VIEWS_DIR)/%_ff.spef: $(VIEWS_DIR)/%_ss.spef ;

# The top's abstract
$(VIEWS_DIR)/demap_lef.sum: FORCE
	$(call stamp,$(VIEWS_TOP_DIR)/final.def $(PARTITION_VIEWS)/antenna.lef flow/views.tcl,)
$(VIEWS_DIR)/demap.lef: $(VIEWS_DIR)/demap_lef.sum
	@echo "views: demap.lef"
	@mkdir -p $(VIEWS_DIR)/logs
	@$(VIEWS_ENV) VIEWS_STEP=lef VIEWS_DEF=$(abspath $(VIEWS_TOP_DIR))/final.def \
	  $(VIEWS_RUN) > $(VIEWS_DIR)/logs/lef.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/lef.log; exit 1; }; \
	  echo "  $$($(call views_time,$(VIEWS_DIR)/logs/lef.log))"

# The top's timing view, one session a corner, on the partition's view of that corner
$(VIEWS_DIR)/demap_lib_%.sum: $(VIEWS_DIR)/demap.v $(VIEWS_DIR)/demap_%.spef FORCE
	$(call stamp,$(VIEWS_DIR)/demap.v $(VIEWS_DIR)/demap_$*.spef $(PARTITION_VIEWS)/antenna_$*.lib \
	  $(PARTITION_VIEWS)/antenna.lef $(DEMAP_SDC) flow/views.tcl,)
$(VIEWS_DIR)/demap_%.lib: $(VIEWS_DIR)/demap_lib_%.sum
	@echo "views: demap_$*.lib"
	@mkdir -p $(VIEWS_DIR)/logs
	@$(VIEWS_ENV) VIEWS_STEP=lib CORNER=$* SIGNOFF_MODE=func VIEWS_SDC=$(CURDIR)/$(DEMAP_SDC) \
	  $(VIEWS_RUN) > $(VIEWS_DIR)/logs/lib_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/lib_$*.log; exit 1; }; \
	  echo "  $$(grep -h "^views: .*WNS" $(VIEWS_DIR)/logs/lib_$*.log | sed 's/^views: //'); $$($(call views_time,$(VIEWS_DIR)/logs/lib_$*.log))"

# The hand-off constraints
$(VIEWS_DIR)/demap_%.sdc: constraints/$(BLOCK_SDC_NAME)_%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

VIEWS = $(VIEWS_DIR)/demap.gds $(VIEWS_DIR)/demap.lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/demap_$(corner).lib) \
  $(VIEWS_DIR)/antenna.v $(VIEWS_DIR)/demap.v \
  $(foreach level,antenna demap,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(level)_$(corner).spef)) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/demap_$(mode)_$(corner).sdc))

views: $(VIEWS)
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS)) | awk '{ printf "  %12s  %s\n", $$5, $$9 }'

# The hand-off SDC against the project's, timed on the routed top at each mode and corner
# BLOCK_SDC_WRITE=1 writes the hand-off files first, from the project's sessions. BLOCK_SDC_JOBS
# pairs of mode and corner are timed side by side, on the same CPUS.
BLOCK_SDC ?= constraints/$(BLOCK_SDC_NAME)_{mode}_{corner}.sdc
BLOCK_SDC_WRITE ?=
BLOCK_SDC_JOBS ?= 1
block-sdc-check: $(VIEWS_DIR)/demap.v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/demap_$(corner).spef)
	@$(VIEWS_ENV) VIEWS_TOOL="$(PINNED) $(OPENROAD)" $(PYTHON) tests/check_block_sdc.py --out $(BLOCK_SDC_DIR) \
	  --block '$(BLOCK_SDC)' --jobs $(BLOCK_SDC_JOBS) --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) $(if $(BLOCK_SDC_WRITE),--write)

.PHONY: views block-sdc-check
# Stamps and views made by pattern rules are kept, so that an unchanged view is not written again.
.PRECIOUS: $(VIEWS_DIR)/%_netlist.sum $(VIEWS_DIR)/demap_lib_%.sum $(VIEWS_DIR)/%_ss.spef $(VIEWS_DIR)/%_tt.spef \
  $(VIEWS_DIR)/%_ff.spef $(VIEWS_DIR)/%.v $(VIEWS_DIR)/demap_%.lib
