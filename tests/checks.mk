# Checks outside sign-off: scan shift, four-state reset, equivalence and netlist hashes
# Scan shift, four-state reset and equivalence follow GRADE as well as LANES (make GRADE=1g2 reset-4state).

PYTHON ?= python3
BUILD ?= build
RESET_4STATE_NETLIST ?= $(BUILD)/antenna/final.v
EQUIVALENCE_RTL_REV ?=

.PHONY: scan-shift-antenna scan-shift-demap reset-4state equivalence-antenna equivalence-gating read-timing netlist-hashes

# Shift through every chain of a routed level
scan-shift-antenna:
	$(PYTHON) tests/scan_shift.py antenna

scan-shift-demap:
	$(PYTHON) tests/scan_shift.py demap

# Both resets from an unknown state, on the RTL and with the routed partition
reset-4state:
	$(PYTHON) tests/reset_4state.py
	$(PYTHON) tests/reset_4state.py --netlist $(RESET_4STATE_NETLIST)

# Synthesized and routed partition against the RTL
equivalence-antenna:
	tests/equivalence.sh antenna $(if $(EQUIVALENCE_RTL_REV),--rtl-rev $(EQUIVALENCE_RTL_REV))

# RTL with plain-clock SRAM wrappers against release 1.1's RTL, both levels
equivalence-gating:
	@status=0; for level in antenna demap; do \
	  BUILD=$(BUILD) LANES=$(LANES) tests/equivalence_gating.sh $$level || status=1; \
	done; exit $$status

# Bench runs with the SRAM read timing assertions added to a copy of the RTL
read-timing:
	BUILD=$(BUILD) LANES=$(LANES) tests/read_timing.sh

# Netlists of every product in build/ against the signed-off ones
netlist-hashes:
	$(PYTHON) tests/check_netlist_hashes.py --build build
