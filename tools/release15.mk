# Release 1.5 targets

# Release 1.5: the patched RTL synthesized by gatesyn with release 1.4's settings, for the proofs
RELEASE15_RTL = $(addprefix $(RELEASE15_SOURCES)/,$(DEMAP_RTL))
$(RELEASE15_DIR)/synth.sum: $(RELEASE15_PATCHED) $(DEMAP_SDC) tools/synth.tcl flow/cell_report.py FORCE
	$(call stamp,$(RELEASE15_RTL) $(DEMAP_SDC) tools/synth.tcl flow/cell_report.py,SLVT_MAX_PCT LEAK_PRICES demap_KEEP $(SYNTH_LANES))
$(RELEASE15_DIR)/synth.v: $(RELEASE15_DIR)/synth.sum
	@echo "synthesis: demap, release 1.5"
	@for price in $(LEAK_PRICES); do \
	  echo "  leakage price $$price"; \
	  SYNTH_TOP=demap SYNTH_DIR=$(RELEASE15_DIR) SYNTH_THREADS=$(THREADS) SYNTH_LEAK_PRICE=$$price \
	  SYNTH_RTL="$(RELEASE15_RTL)" SYNTH_SDC=$(DEMAP_SDC) SYNTH_BLACKBOX="$(DEMAP_BLACKBOX)" SYNTH_KEEP="$(demap_KEEP)" \
	  SYNTH_DEFINES="$(SYNTH_DEFINES)" $(PINNED) $(GATESYN) tools/synth.tcl > $(RELEASE15_DIR)/synth.log 2>&1 \
	  || { tail -20 $(RELEASE15_DIR)/synth.log; exit 1; }; \
	  if $(PYTHON) flow/cell_report.py $@ --slvt-max $(SLVT_MAX_PCT) --output $(RELEASE15_DIR)/synth_report.txt; then exit 0; fi; \
	done; rm -f $@; echo "no leakage price kept SLVT under $(SLVT_MAX_PCT)%"; exit 1

demap-release15-synth: $(RELEASE15_DIR)/synth.v

# Release 1.5: the counter clear by laypnr on release 1.4's routed top, from make demap-metal-start
$(METAL_START)/final.v $(METAL_START)/10_finish.odb:
	@test -f $@ || { echo "no $@: run make demap-metal-start"; exit 1; }
$(RELEASE15_DIR)/counter_clear.sum: $(METAL_START)/10_finish.odb $(RELEASE15_DIR)/plan.tcl $(DEMAP_SDC) $(DEMAP_VIEWS) \
  flow/common.tcl flow/counter_clear.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),THREADS SPARE_DISTANCE COUNTER_CLEAR_DEEP COUNTER_CLEAR_LAYERS)
$(RELEASE15_DIR)/10_finish.odb: $(RELEASE15_DIR)/counter_clear.sum
	@echo "layout stage counter_clear: demap, release 1.5"
	@cd $(RELEASE15_DIR) && LEVEL=demap STAGE=counter_clear SDC=$(CURDIR)/$(DEMAP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_DIR=$(CURDIR)/flow THREADS=$(THREADS) START_DB=$(abspath $(METAL_START))/10_finish.odb PLAN=plan.tcl \
	  SPARE_DISTANCE=$(SPARE_DISTANCE) COUNTER_CLEAR_DEEP=$(COUNTER_CLEAR_DEEP) ROUTING_LAYERS=$(COUNTER_CLEAR_LAYERS) \
	  $(PINNED) $(LAYPNR) -exit $(CURDIR)/flow/counter_clear.tcl > counter_clear.log 2>&1 || { tail -30 counter_clear.log; exit 1; }
	@grep -h "^report:" $(RELEASE15_DIR)/counter_clear.log | grep -v " slack .* on the global routes" | sed 's/^report: /  /' || true
$(RELEASE15_DIR)/final.def $(RELEASE15_DIR)/final.v $(RELEASE15_DIR)/used_spares.txt: $(RELEASE15_DIR)/10_finish.odb ;

# Release 1.5's GDS with the partition's layout merged in, as release 1.4's
$(RELEASE15_DIR)/final_gds.sum: $(RELEASE15_DIR)/final.def FORCE
	$(call stamp,$(RELEASE15_DIR)/final.def $(PARTITION_VIEWS)/antenna.lef $(PARTITION_GDS),)
$(RELEASE15_DIR)/final.gds: $(RELEASE15_DIR)/final_gds.sum
	@echo "gds: demap, release 1.5"
	@cd $(RELEASE15_DIR) && $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output klayout.lyt --lef-files $(DEMAP_LEFS) --reference-dir .
	@cd $(RELEASE15_DIR) && GDS_ALLOW_EMPTY='fakeram.*' $(PINNED) $(KLAYOUT) -zz -rd design_name=demap -rd in_def=final.def \
	  -rd in_files="$(ANTENNA_GDS) $(abspath $(PARTITION_GDS))" -rd seal_file="" -rd out_file=final.gds -rd tech_file=klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > merge.log 2>&1 || { tail -20 merge.log; exit 1; }
	@grep -h "ERROR\|WARNING" $(RELEASE15_DIR)/merge.log | sed 's/^/  /' || true

demap-release15: $(RELEASE15_DIR)/final.def $(RELEASE15_DIR)/final.gds

.PHONY: demap-release15-synth demap-release15
