TOP   ?= peppermint_rx
TAPS  ?= 16
BUILD ?= build
SIGNOFF_CORES ?= 12

include tools/tools.mk
include flow/flow.mk
include flow/change.mk

.PHONY: all ci test lock bench cases model signoff early-check clean unit scan-test reset-test switch-test netsim-faults \
        netlist-checks own-checks

all: place

# checks that every landing runs, then the unit tests and the own netlist checks on the CI flow's netlist
ci: lock bench flow-check floorplan-test early-check equivalence script-tests unit netlist-checks change-ci

test: ci

lock:
	signoff lock

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bench

cases:
	python3 model/gen_cases.py

early-check: early
	signoff run signoff/$(TOP).toml --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff/early

# the whole sign-off from a clean checkout, then the project's own checks; then release 1.4's change on the same
# layout, its sign-off and its own checks
signoff: gds
	$(MAKE) power-sources
	signoff run signoff/$(TOP).toml -j 8 --out $(BUILD)/signoff/$(TOP)
	$(MAKE) clock-check own-checks SIM_NETLIST=$(BUILD)/final/$(TOP).v
	$(MAKE) change
	signoff run signoff/$(TOP)-$(CHANGE).toml -j 8 --out $(CHANGE_SIGNOFF)
	$(MAKE) change-checks

# unit tests of the RTL against the reference model
unit:
	@for runner in tests/unit/run_rx_*.sh; do bash $$runner || exit 1; done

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
SOURCES_FRESH ?= $(BUILD)/power/$(TOP).sources.toml

.PHONY: power-sources power-sources-test
power-sources:
	@mkdir -p $(dir $(SOURCES_FRESH))
	python3 scripts/power_sources.py $(SOURCES_DEF) -o $(SOURCES_FRESH)
	@diff -u signoff/$(TOP).sources.toml $(SOURCES_FRESH) || \
	    { echo "signoff/$(TOP).sources.toml differs from the layout: copy $(SOURCES_FRESH) over it"; exit 1; }

power-sources-test:
	python3 tests/power/run_bad_straps.py --def $(SOURCES_DEF) --build $(BUILD)/power/faults

# start of the frozen check, regenerated from the final layout, which must be route-23
FROZEN_LAYOUT ?= route-23
FROZEN_DEF ?= $(BUILD)/final/$(TOP).def
FROZEN_FRESH ?= $(BUILD)/frozen/$(TOP).pins.def

.PHONY: frozen-start
frozen-start:
	@mkdir -p $(dir $(FROZEN_FRESH))
	python3 scripts/frozen_pins.py --def $(FROZEN_DEF) --layout $(FROZEN_LAYOUT) --cell u_coef_ram.u_macro -o $(FROZEN_FRESH)
	@diff -u signoff/frozen/$(TOP).pins.def $(FROZEN_FRESH) || \
	    { echo "signoff/frozen/$(TOP).pins.def differs from $(FROZEN_DEF), which must be the layout $(FROZEN_LAYOUT)"; exit 1; }
