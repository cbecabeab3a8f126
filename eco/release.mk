# Release 1.5 function patch

# Each target works on the lane count of LANES in its own BUILD, so the one-lane copy is made
# with make BUILD=build/lanes1 LANES=1.
R15_PATCH = eco/release-1.5.patch
R15_DIR = $(BUILD)/demap_r15
R15_SOURCES = $(R15_DIR)/src
R15_CASES = $(R15_SOURCES)/tests/cases$(if $(filter 1,$(LANES)),/lanes1)
R15_BENCH_BUILD = build/tb$(if $(filter 1,$(LANES)),-lanes1)-r15
R15_RUNS = '+case=workload' '+case=gaps' '+case=overflow +clear=saturated' '+case=config_change' \
  '+case=slot_wrap' '+case=pilot_some' '+case=seq_error +clear=timing' '+case=core_reset' \
  '+case=reg_reset' '+test=reset_core +clear=core_reset' '+test=reset_reg +clear=reg_reset' \
  '+test=reset_both' $(if $(filter 2,$(LANES)),'+case=noise_commit')

.PHONY: release15-sources release15-cases release15-bench

# Patched copy of the sources
$(R15_DIR)/src.sum: $(R15_PATCH) FORCE
	@test "$(LANES)" = 2 -o "$(BUILD)" != build || { echo "release 1.5: LANES=$(LANES) needs BUILD=build/lanes1"; exit 1; }
	$(call stamp,$(R15_PATCH) $(DEMAP_RTL) $(wildcard tb/*.sv tb/models/*.sv model/*.py),)

$(R15_SOURCES)/patched: $(R15_DIR)/src.sum
	@echo "release 1.5: patching a copy of the sources in $(R15_SOURCES)"
	@rm -rf $(R15_SOURCES) && mkdir -p $(R15_SOURCES)
	@cp -r rtl tb model $(R15_SOURCES)/
	@patch -p1 -s -d $(R15_SOURCES) < $(R15_PATCH)
	@touch $@

release15-sources: $(R15_SOURCES)/patched

# Cases of the patched model
$(R15_DIR)/cases.sum: $(R15_PATCH) FORCE
	$(call stamp,$(R15_PATCH) $(wildcard model/*.py),LANES)

$(R15_CASES)/README.rst: $(R15_DIR)/cases.sum $(R15_SOURCES)/patched
	@echo "release 1.5: cases of the patched model at $(LANES) lanes in $(R15_CASES)"
	@cd $(R15_SOURCES) && DEMAP_LANES=$(LANES) $(PYTHON) -m model.generate
	@touch $@

release15-cases: $(R15_CASES)/README.rst

# Bench runs on the patched copy in both simulators
release15-bench: $(R15_CASES)/README.rst
	BENCH_SOURCES=$(R15_SOURCES) BENCH_CASES=$(R15_CASES) BENCH_BUILD=$(R15_BENCH_BUILD) LANES=$(LANES) \
	  tests/run_bench.sh both $(R15_RUNS)
