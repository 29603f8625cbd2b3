TOP   ?= peppermint_rx
TAPS  ?= 16
BUILD ?= build
SIGNOFF_CORES ?= 12

# sign-off configuration of the compact derivative, and the feed points that it includes
SIGNOFF_CONFIG = signoff/$(TOP)-compact.toml
SIGNOFF_SOURCES = $(SIGNOFF_CONFIG:.toml=.sources.toml)

include tools/tools.mk
include flow/flow.mk

.PHONY: all ci ci-bench ci-checks test lock bench cases model signoff early-check clean unit model-test scan-test reset-test switch-test \
        netsim-faults netlist-checks own-checks

all: place

# checks that every landing runs, then the unit and model tests and the own netlist checks on the CI flow's netlist
# The bench runs beside the rest, which waits for nothing of it.
ci:
	$(MAKE) -j 2 --output-sync=target ci-bench ci-checks

ci-bench: bench

ci-checks:
	$(MAKE) lock flow-check floorplan-test enable-case-test early-check equivalence script-tests unit model-test netlist-checks

test: ci

lock:
	signoff lock

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bench

cases:
	python3 model/gen_cases.py

early-check: early
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff/early

# the whole sign-off from a clean checkout, then the project's own checks on the routed layout
signoff: gds
	$(MAKE) power-sources
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(BUILD)/signoff/$(TOP)
	$(MAKE) clock-check own-checks SIM_NETLIST=$(BUILD)/final/$(TOP).v
	$(MAKE) handoff handoff-test
	$(MAKE) pin-access pin-access-test

# unit tests of the RTL against the reference model
unit:
	@failed=""; for runner in tests/unit/run_rx_*.sh; do bash $$runner || failed="$$failed $$(basename $$runner .sh)"; done; \
	  if [ -n "$$failed" ]; then echo "unit tests failed:$$failed"; exit 1; fi

# the interrupt model against the rules of FRAME_LEVEL, and with faults that it must catch
model-test:
	python3 tests/model/run_interrupt.py

# the project's own netlist checks
SIM_NETLIST ?= $(BUILD)/global/$(TOP).v

scan-test: $(GLOBAL)
	python3 scripts/scan_shift.py $(SIM_NETLIST)

reset-test: $(GLOBAL)
	scripts/reset_xcheck.sh $(SIM_NETLIST)

switch-test: $(GLOBAL)
	scripts/switch_test.sh --seed 1 $(SIM_NETLIST)

netsim-faults: $(GLOBAL)
	tests/netlist/faults/run_open_scan_link.sh $(SIM_NETLIST)
	tests/netlist/faults/run_rate_sel_reset.sh
	tests/netlist/faults/run_cut_interlock.sh $(SIM_NETLIST)
	tests/netlist/faults/run_corrupt_run_start.sh $(SIM_NETLIST)

netlist-checks: scan-test reset-test switch-test netsim-faults

# on the routed layout, after a sign-off run, whose workload power the grid check reads
own-checks: netlist-checks grid-current grid-current-test

clean:
	rm -rf $(BUILD)/*

# feed points of the IR analysis, checked against the routed layout
SOURCES_DEF ?= $(BUILD)/final/$(TOP).def
SOURCES_FRESH ?= $(BUILD)/power/$(TOP)-compact.sources.toml

.PHONY: power-sources power-sources-test
power-sources:
	@mkdir -p $(dir $(SOURCES_FRESH))
	python3 scripts/power_sources.py $(SOURCES_DEF) -o $(SOURCES_FRESH)
	@diff -u $(SIGNOFF_SOURCES) $(SOURCES_FRESH) || \
	    { echo "$(SIGNOFF_SOURCES) differs from the layout: copy $(SOURCES_FRESH) over it"; exit 1; }

power-sources-test:
	python3 tests/power/run_bad_straps.py --def $(SOURCES_DEF) --build $(BUILD)/power/faults

# start of the frozen check, regenerated from the final layout, which must be the one named by FROZEN_LAYOUT
FROZEN_LAYOUT ?= compact-19
FROZEN_DEF ?= $(BUILD)/final/$(TOP).def
FROZEN_START = signoff/frozen/$(TOP)-compact.pins.def
FROZEN_FRESH ?= $(BUILD)/frozen/$(TOP)-compact.pins.def

.PHONY: frozen-start
frozen-start:
	@test -n "$(FROZEN_LAYOUT)" || { echo "FROZEN_LAYOUT must name the layout that $(FROZEN_DEF) holds"; exit 1; }
	@mkdir -p $(dir $(FROZEN_FRESH))
	python3 scripts/frozen_pins.py --def $(FROZEN_DEF) --layout $(FROZEN_LAYOUT) --cell u_coef_ram.u_macro -o $(FROZEN_FRESH)
	@diff -u $(FROZEN_START) $(FROZEN_FRESH) || \
	    { echo "$(FROZEN_START) differs from $(FROZEN_DEF), which must be the layout $(FROZEN_LAYOUT)"; exit 1; }
