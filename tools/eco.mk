# ECO steps: synthesis of the patched RTL by gatesyn, the ECO stage by laypnr

# Synthesis with release 1.0's settings
$(ECO_DIR)/synth.sum: $(ECO_SOURCES)/patched $(DEMAP_SDC) tools/synth.tcl flow/cell_report.py FORCE
	$(call stamp,$(ECO_RTL) $(DEMAP_SDC) tools/synth.tcl flow/cell_report.py,SLVT_MAX_PCT LEAK_PRICES demap_KEEP)

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.sum
	@echo "synthesis: demap, release 1.1"
	@for price in $(LEAK_PRICES); do \
	  echo "  leakage price $$price"; \
	  SYNTH_TOP=demap SYNTH_DIR=$(ECO_DIR) SYNTH_THREADS=$(THREADS) SYNTH_LEAK_PRICE=$$price \
	  SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(DEMAP_SDC) SYNTH_BLACKBOX="$(DEMAP_BLACKBOX)" SYNTH_KEEP="$(demap_KEEP)" SYNTH_DEFINES= \
	  $(PINNED) $(GATESYN) tools/synth.tcl > $(ECO_DIR)/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth.log; exit 1; }; \
	  if $(PYTHON) flow/cell_report.py $@ --slvt-max $(SLVT_MAX_PCT) --output $(ECO_DIR)/synth_report.txt; then exit 0; fi; \
	done; rm -f $@; echo "no leakage price kept SLVT under $(SLVT_MAX_PCT)%"; exit 1

eco-synth: $(ECO_DIR)/synth.v

.PHONY: eco-synth

# The ECO stage on the routed top
$(ECO_DIR)/eco.sum: $(ECO_START) $(ECO_DIR)/edits.tcl $(DEMAP_SDC) $(DEMAP_VIEWS) flow/common.tcl flow/eco.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),THREADS ECO_SETUP_MARGIN)
$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.sum
	@echo "layout stage eco: demap, release 1.1"
	@cd $(ECO_DIR) && LEVEL=demap STAGE=eco SDC=$(CURDIR)/$(DEMAP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow \
	  THREADS=$(THREADS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_START=$(abspath $(ECO_START)) ECO_EDITS=edits.tcl \
	  $(PINNED) $(LAYPNR) -exit $(CURDIR)/flow/eco.tcl > eco.log 2>&1 || { tail -30 eco.log; exit 1; }
	@grep -h "^report:" $(ECO_DIR)/eco.log | sed 's/^report: /  /' || true
$(ECO_DIR)/final.def: $(ECO_DIR)/eco.odb ;

eco-layout: $(ECO_DIR)/eco.odb

.PHONY: eco-layout

# The ECO's GDS with the partition's layout merged in, as the top's
$(ECO_DIR)/final_gds.sum: $(ECO_DIR)/final.def FORCE
	$(call stamp,$(ECO_DIR)/final.def $(PARTITION_VIEWS)/antenna.lef $(PARTITION_GDS),)
$(ECO_DIR)/final.gds: $(ECO_DIR)/final_gds.sum
	@echo "gds: demap, release 1.1"
	@cd $(ECO_DIR) && $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output klayout.lyt --lef-files $(DEMAP_LEFS) --reference-dir .
	@cd $(ECO_DIR) && GDS_ALLOW_EMPTY='fakeram.*' $(PINNED) $(KLAYOUT) -zz -rd design_name=demap -rd in_def=final.def \
	  -rd in_files="$(ANTENNA_GDS) $(abspath $(PARTITION_GDS))" -rd seal_file="" -rd out_file=final.gds -rd tech_file=klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > merge.log 2>&1 || { tail -20 merge.log; exit 1; }
	@grep -h "ERROR\|WARNING" $(ECO_DIR)/merge.log | sed 's/^/  /' || true

eco-finish: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds

.PHONY: eco-finish
