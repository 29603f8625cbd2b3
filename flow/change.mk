# release 1.4: the FRAME_LEVEL field, made on the spare cells of route-37 in the metal and via layers alone
CHANGE      = frame_level
CHANGE_DIR  = $(BUILD)/$(CHANGE)
CHANGE_SRC  = $(CHANGE_DIR)/src
CHANGE_PATCHES = $(sort $(wildcard eco/$(CHANGE)/*.patch))

.PHONY: change-src

# the changed RTL, model and bench: release 1.3's sources copied and patched, with the design file's paths
# rewritten to the copy
change-src: $(CHANGE_SRC)/design.json

$(CHANGE_SRC)/design.json: $(CHANGE_PATCHES) $(RTL_FILES) design.json scripts/change_design.py $(wildcard tb/*.sv tb/*.svh model/*.py)
	rm -rf $(CHANGE_SRC)
	mkdir -p $(CHANGE_SRC)
	cp -r rtl tb model $(CHANGE_SRC)/
	cp design.json $(CHANGE_SRC)/
	for patch in $(CHANGE_PATCHES); do patch -p1 -s -d $(CHANGE_SRC) < $$patch || exit 1; done
	python3 scripts/change_design.py --copy $(CHANGE_SRC) --design $@ -o $@.paths
	mv $@.paths $@

# synthesis of the changed RTL, with release 1.3's script and settings; its operators follow the choices that
# release 1.3's synthesis wrote beside its netlist
CHANGE_NETLIST = $(CHANGE_DIR)/synth/$(TOP).v
CHANGE_RTL     = $(addprefix $(CHANGE_SRC)/,$(RTL_FILES))
BASE_CHOICES   = $(BUILD)/synth/choices.txt
.PHONY: change-synth
change-synth: $(CHANGE_NETLIST)

$(CHANGE_NETLIST): $(CHANGE_SRC)/design.json $(SDC_FILES) $(SYNTH_SCRIPT) $(MACRO_LIBS) $(MACRO_LEFS) $(NETLIST)
	rm -rf $(CHANGE_DIR)/synth
	mkdir -p $(CHANGE_DIR)/synth
	SYNTH_DIR=$(CHANGE_DIR)/synth SYNTH_THREADS=$(THREADS) RTL_FILES="$(CHANGE_RTL)" SYNTH_SDC=constraints/func_hi.sdc \
	  SYNTH_LIKE=$(BASE_CHOICES) \
	  $(call SYNTH_RUN_IN,$(CHANGE_DIR)/synth) > $(CHANGE_DIR)/synth/synth.log 2>&1 \
	  || (tail -20 $(CHANGE_DIR)/synth/synth.log; rm -f $@; exit 1)
	$(SYNTH_SUMMARY) $(CHANGE_DIR)/synth/synth.log

# route-37, the layout that the change patches, by the SHA-256 of its routed netlist
CHANGE_BASE = eco/$(CHANGE)/base.sha256
CHANGE_LIBS = --lib $(TYPICAL_LIB) $(MACRO_LIBS:%=--lib %)
CHANGE_SPEC = eco/$(CHANGE)/change.py
.PHONY: change-base change-diff change-map change-map-test change-connect change-verify change-route change-final change-gds \
        change-compare change-compare-test change-masks change-checks change

change-base: $(CHANGE_DIR)/base.ok

$(CHANGE_DIR)/base.ok: $(FINAL) $(FINAL_DEF) $(CHANGE_BASE)
	mkdir -p $(@D)
	sha256sum -c $(CHANGE_BASE)
	touch $@

# registers whose next state differs between route-37 and the changed RTL, which must be those that the change builds
change-diff: $(CHANGE_DIR)/diff/registers.tsv

$(CHANGE_DIR)/diff/registers.tsv: $(CHANGE_DIR)/base.ok $(CHANGE_NETLIST) $(CHANGE_SPEC) scripts/change_diff.py scripts/netlist_logic.py
	mkdir -p $(@D)
	python3 scripts/change_diff.py --old $(BUILD)/final/$(TOP).v --new $(CHANGE_NETLIST) $(CHANGE_LIBS) \
	  --inserted 'scan_out*' --change $(CHANGE_SPEC) -o $@.part
	mv $@.part $@

# The incremental synthesis that sign-off's equivalence check takes as files.synth: release 1.3's synthesis, with
# the registers of the diff and their input logic from the synthesis of the changed RTL. Two syntheses of the
# unchanged RTL may build its multipliers from other cells, which the layout, keeping release 1.3's, could not be
# proved against; this one keeps them. It must match the full synthesis of the changed RTL in every register and
# output, and the match must fail when a register of the diff is left out.
CHANGE_INCREMENTAL = $(CHANGE_DIR)/incremental/$(TOP).v
CHANGE_INCREMENTAL_COMPARE = python3 scripts/change_diff.py --new $(CHANGE_NETLIST) $(CHANGE_LIBS) --inserted 'scan_out*' \
  --change $(CHANGE_SPEC) --patched
.PHONY: change-incremental change-incremental-test
change-incremental: $(CHANGE_INCREMENTAL)

$(CHANGE_INCREMENTAL): $(CHANGE_DIR)/diff/registers.tsv $(CHANGE_NETLIST) $(NETLIST) scripts/change_incremental.py \
                       scripts/change_diff.py scripts/netlist_logic.py
	mkdir -p $(@D)
	python3 scripts/change_incremental.py --old $(NETLIST) --new $(CHANGE_NETLIST) --diff $< $(CHANGE_LIBS) -o $@.part
	$(CHANGE_INCREMENTAL_COMPARE) --old $@.part -o $(@D)/compare.tsv
	mv $@.part $@

CHANGE_INCREMENTAL_TEST = python3 tests/change/run_incremental_partial.py \
  --build "python3 scripts/change_incremental.py --old $(NETLIST) --new $(CHANGE_NETLIST) $(CHANGE_LIBS)" \
  --compare "$(CHANGE_INCREMENTAL_COMPARE)"

change-incremental-test: $(CHANGE_INCREMENTAL) tests/change/run_incremental_partial.py
	$(CHANGE_INCREMENTAL_TEST) --diff $(CHANGE_DIR)/diff/registers.tsv --scratch $(CHANGE_DIR)/incremental/test

# spares and connections, checked against the committed change list and spare tables
CHANGE_MAP = $(CHANGE_DIR)/map
CHANGE_RECORDS = nets.txt spares_used.rst spares_left.rst
change-map: $(CHANGE_MAP)/connections.tsv
	for record in $(CHANGE_RECORDS); do \
	  diff -u eco/$(CHANGE)/$$record $(CHANGE_MAP)/$$record || \
	  { echo "eco/$(CHANGE)/$$record differs from the mapping: copy $(CHANGE_MAP)/$$record over it"; exit 1; }; \
	done

$(CHANGE_MAP)/connections.tsv: $(CHANGE_DIR)/diff/registers.tsv $(CHANGE_SPEC) scripts/change_map.py scripts/netlist_logic.py
	mkdir -p $(@D)
	python3 scripts/change_map.py --change $(CHANGE_SPEC) --netlist $(BUILD)/final/$(TOP).v --def $(FINAL_DEF) \
	  $(CHANGE_LIBS) --layout route-37 --connections $@.part --nets $(@D)/nets.txt \
	  --spares $(@D)/spares_used.rst --left $(@D)/spares_left.rst --first $(@D)/first.txt
	grep -vxF -f $(@D)/first.txt $(@D)/nets.txt > $(@D)/rest.txt
	mv $@.part $@

# the map refuses to move a reader that reaches registers of the change and others
change-map-test: $(CHANGE_MAP)/connections.tsv tests/change/run_reread_rule.py
	python3 tests/change/run_reread_rule.py --change $(CHANGE_SPEC) --scratch $(CHANGE_MAP)/reread -- \
	  python3 scripts/change_map.py --netlist $(BUILD)/final/$(TOP).v --def $(FINAL_DEF) $(CHANGE_LIBS) \
	  --layout route-37 --connections $(CHANGE_MAP)/reread/connections.tsv --nets $(CHANGE_MAP)/reread/nets.txt \
	  --spares $(CHANGE_MAP)/reread/spares_used.rst --left $(CHANGE_MAP)/reread/spares_left.rst \
	  --first $(CHANGE_MAP)/reread/first.txt

# the connections made on a copy of route-37's database, the changed nets unrouted
CHANGE_CONNECTED = $(CHANGE_DIR)/connect/$(TOP).def
change-connect: $(CHANGE_CONNECTED)

$(CHANGE_CONNECTED): $(CHANGE_MAP)/connections.tsv flow/change_connect.tcl
	mkdir -p $(@D)
	IN_DB=$(FINAL) CONNECTIONS=$< NETS=$(CHANGE_MAP)/nets.txt OUT=$(@D) \
	  $(PNR_RUN) $(@D)/connect.log flow/change_connect.tcl > /dev/null

# the reconnected netlist against the new synthesis, ahead of routing
change-verify: $(CHANGE_DIR)/connect/verify.tsv

$(CHANGE_DIR)/connect/verify.tsv: $(CHANGE_CONNECTED) $(CHANGE_NETLIST) scripts/change_diff.py
	python3 scripts/change_diff.py --old $(CHANGE_DIR)/connect/$(TOP).v --new $(CHANGE_NETLIST) $(CHANGE_LIBS) \
	  --inserted 'scan_out*' --change $(CHANGE_SPEC) --patched -o $@.part
	mv $@.part $@

# the changed nets routed in a scratch session where every other net is held as special wiring, then spliced
# into the reconnected DEF
CHANGE_ROUTE = $(CHANGE_DIR)/route
CHANGE_FINAL = $(CHANGE_DIR)/final
CHANGE_DEF = $(CHANGE_FINAL)/$(TOP).def
CHANGE_GDS = $(CHANGE_FINAL)/$(TOP).gds
change-route: $(CHANGE_DEF)

# A new wire keeps one track clear of the clock wires on met3 and met4, so that the clock trees' loads, and their
# skew, stay as route-37's.
CHANGE_KEEP_OUT = --clock-keep-out met3=0.68 --clock-keep-out met4=0.92

# The nets of one-drive cells that the change reads go first and alone, so that the others do not take their
# shortest tracks.
$(CHANGE_ROUTE)/first/scratch.def: $(CHANGE_CONNECTED) $(CHANGE_DIR)/connect/verify.tsv scripts/change_route_def.py
	mkdir -p $(@D)
	python3 scripts/change_route_def.py hold --def $(CHANGE_CONNECTED) --nets $(CHANGE_MAP)/first.txt --lef $(TECH_LEF) \
	  $(CHANGE_KEEP_OUT) -o $@.part
	mv $@.part $@

# The router's result hangs on its thread count, so the change routes at eight, as recorded.
$(CHANGE_ROUTE)/first/$(TOP).def $(CHANGE_ROUTE)/$(TOP).def: THREADS = 8

$(CHANGE_ROUTE)/first/$(TOP).def: $(CHANGE_ROUTE)/first/scratch.def flow/change_route.tcl
	IN_DEF=$< OUT=$(@D) $(PNR_RUN) $(@D)/route.log flow/change_route.tcl > /dev/null

$(CHANGE_ROUTE)/first.def: $(CHANGE_ROUTE)/first/$(TOP).def scripts/change_route_def.py
	python3 scripts/change_route_def.py splice --def $(CHANGE_CONNECTED) --nets $(CHANGE_MAP)/first.txt --lef $(TECH_LEF) \
	  --routed $< -o $@.part
	mv $@.part $@

$(CHANGE_ROUTE)/scratch.def: $(CHANGE_ROUTE)/first.def scripts/change_route_def.py
	python3 scripts/change_route_def.py hold --def $< --nets $(CHANGE_MAP)/rest.txt --lef $(TECH_LEF) $(CHANGE_KEEP_OUT) \
	  -o $@.part
	mv $@.part $@

$(CHANGE_ROUTE)/$(TOP).def: $(CHANGE_ROUTE)/scratch.def flow/change_route.tcl
	IN_DEF=$< OUT=$(@D) $(PNR_RUN) $(@D)/route.log flow/change_route.tcl > /dev/null

$(CHANGE_DEF): $(CHANGE_ROUTE)/$(TOP).def scripts/change_route_def.py
	mkdir -p $(@D)
	python3 scripts/change_route_def.py splice --def $(CHANGE_ROUTE)/first.def --nets $(CHANGE_MAP)/rest.txt \
	  --lef $(TECH_LEF) --routed $< -o $@.part
	mv $@.part $@

# database and netlist of the patched layout
change-final: $(CHANGE_FINAL)/$(TOP).odb

# The own checks below reach the layout through a make that may not remake it, so they would not see it change:
# what they derived from an older one goes first.
$(CHANGE_FINAL)/$(TOP).odb $(CHANGE_FINAL)/$(TOP).v &: $(CHANGE_DEF) flow/change_final.tcl
	rm -f $(CHANGE_FINAL)/*.spef $(CHANGE_FINAL)/timing_* $(CHANGE_FINAL)/latency_* $(CHANGE_FINAL)/leaves_* $(CHANGE_FINAL)/change_paths_* \
	  $(CHANGE_FINAL)/paths_*
	rm -rf $(CHANGE_DIR)/handoff $(CHANGE_DIR)/pin_access $(CHANGE_DIR)/power
	IN_DEF=$< OUT=$(CHANGE_FINAL) $(PNR_RUN) $(CHANGE_FINAL)/final.log flow/change_final.tcl > /dev/null

change-gds: $(CHANGE_GDS)

$(CHANGE_GDS): $(CHANGE_DEF) flow/gds.py $(MACRO_LEFS)
	$(PYTHON_EXE) flow/gds.py --def $(CHANGE_DEF) --lyt $(PLATFORM)/sky130hd.lyt --top $(TOP) --out $@ \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) $(MACRO_LEFS:%=--lef %) --gds $(CELL_GDS) $(SRAM_GDS:%=--gds %)

# no net outside the change list moves, clock nets included, and no changed net reaches via4 or met5
change-compare: $(CHANGE_DEF)
	python3 scripts/def_compare.py --start $(FINAL_DEF) --patched $(CHANGE_DEF) --nets $(CHANGE_MAP)/nets.txt \
	  --lef $(TECH_LEF) --forbid-layer via4 --forbid-layer met5 > $(CHANGE_FINAL)/def_compare.txt; \
	  status=$$?; grep -v "^    \(old\|new\):" $(CHANGE_FINAL)/def_compare.txt; exit $$status

# the comparison must fail on a copy of route-37's DEF with one clock wire moved
change-compare-test: $(FINAL_DEF)
	python3 tests/change/run_moved_clock_wire.py --def $(FINAL_DEF) --lef $(TECH_LEF) --scratch $(CHANGE_DIR)/compare_test

# the masks that changed, by layer
change-masks: $(CHANGE_GDS) $(GDS)
	$(PYTHON_EXE) scripts/gds_layers.py --start $(GDS) --patched $(CHANGE_GDS) --top $(TOP) --frozen via4 --frozen met5 \
	  --rst $(CHANGE_FINAL)/masks.rst

# the changed nets routed with every other net held, on a trial change of one spare group of the final layout; the
# splice must refuse a held wire moved and a listed net left unrouted
CHANGE_ROUTE_TEST ?= $(CHANGE_DIR)/route_test
.PHONY: change-route-test
change-route-test:
	$(PYTHON_EXE) tests/change/run_held_routing.py --odb $(FINAL) --start $(FINAL_DEF) \
	  --scratch $(CHANGE_ROUTE_TEST) --lef $(TECH_LEF) \
	  --cell-lef $(CELL_LEF) $(MACRO_LEFS:%=--cell-lef %) -- $(PNR_RUN)

# the project's own checks on the patched layout: this makefile again, with the change's folder as its build, so
# that final/ holds the patched layout and synth/ the changed synthesis, neither of which it may rebuild
CHANGE_KEEP = $(addprefix -o $(CHANGE_DIR)/,final/$(TOP).odb final/$(TOP).def final/$(TOP).v final/$(TOP).gds \
  synth/$(TOP).v global/$(TOP).odb)
CHANGE_MAKE = $(MAKE) --no-print-directory BUILD=$(CHANGE_DIR) $(CHANGE_KEEP)
CHANGE_SIGNOFF = $(BUILD)/signoff/$(TOP)-$(CHANGE)

$(CHANGE_DIR)/views/.linked: $(MACRO_LIBS) $(MACRO_LEFS)
	mkdir -p $(@D)
	cp $^ $(@D)/
	touch $@

CHANGE_VIEWS = $(CHANGE_DIR)/views/.linked
CHANGE_LAYOUT = $(CHANGE_FINAL)/$(TOP).odb $(CHANGE_GDS) $(CHANGE_VIEWS)

# the trees at the specification's limits, then at route-37's skew, which the change may not worsen since it cannot
# touch the tree; insertion delay stays at the limits. Latencies are reported to 1 ps, so each bar stands half a
# picosecond above route-37's figure.
ROUTE37_CLOCK_SKEW = clk_hi:0.5715:3.5 clk_lo:0.5745:3.5 clk_sys:0.3955:3.0
.PHONY: change-clock-check change-timing change-netlist-checks change-grid change-handoff change-pin-access
change-clock-check: $(CHANGE_LAYOUT)
	$(CHANGE_MAKE) -o $(CHANGE_VIEWS) clock-check
	$(CHANGE_MAKE) -o $(CHANGE_VIEWS) clock-check CLOCK_LIMITS="$(ROUTE37_CLOCK_SKEW)"

# setup, hold, slew, capacitance and fanout in every mode and corner, with the flow's parasitics
change-timing: $(CHANGE_LAYOUT)
	$(CHANGE_MAKE) -o $(CHANGE_VIEWS) timing-final

# scan through every chain, the reset X-check, the switch test and the planted netlist faults
change-netlist-checks: $(CHANGE_LAYOUT)
	$(CHANGE_MAKE) -o $(CHANGE_VIEWS) netlist-checks SIM_NETLIST=$(CHANGE_FINAL)/$(TOP).v

# after the change's sign-off run, whose workload power the grid check reads and whose parasitics the hand-off
# check times
change-grid: $(CHANGE_LAYOUT)
	$(CHANGE_MAKE) -o $(CHANGE_VIEWS) grid-current grid-current-test GRID_POWER=$(CHANGE_SIGNOFF)/power/instances.tsv

change-handoff: $(CHANGE_LAYOUT)
	$(CHANGE_MAKE) -o $(CHANGE_VIEWS) handoff handoff-test SIGNOFF_REPORT=$(CHANGE_SIGNOFF)/report.json \
	  SIGNOFF_PARASITICS=$(CHANGE_SIGNOFF)/parasitics

change-pin-access: $(CHANGE_LAYOUT)
	$(CHANGE_MAKE) -o $(CHANGE_VIEWS) pin-access pin-access-test

# the change from route-37 to its patched layout and the checks that need no sign-off run
change: change-incremental change-incremental-test change-map change-map-test change-compare change-masks change-clock-check change-paths

# everything after the change's sign-off run
change-checks: change-netlist-checks change-grid change-handoff change-pin-access

# checks of the change that need no layout, for CI: the changed bench, the model's own test, and the register diff
# against the CI flow's netlist, which must find what the change builds and reject a change that leaves one out
CHANGE_DIFF_CI = python3 scripts/change_diff.py --old $(BUILD)/global/$(TOP).v --new $(CHANGE_NETLIST) $(CHANGE_LIBS) \
  --inserted 'scan_out*'
.PHONY: change-ci change-bench change-model-test change-diff-ci change-incremental-ci
change-ci: change-bench change-model-test change-diff-ci change-incremental-ci

change-bench: $(CHANGE_SRC)/design.json
	signoff run signoff/$(TOP)-$(CHANGE).toml --only design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/change_bench

change-model-test: $(CHANGE_SRC)/design.json
	cd $(CHANGE_SRC) && python3 tests/model/run_interrupt.py

change-diff-ci: $(GLOBAL) $(CHANGE_NETLIST)
	mkdir -p $(CHANGE_DIR)/diff
	$(CHANGE_DIFF_CI) --change $(CHANGE_SPEC) -o $(CHANGE_DIR)/diff/registers_ci.tsv
	python3 tests/change/run_stale_change.py --change $(CHANGE_SPEC) --scratch $(CHANGE_DIR)/diff/stale -- $(CHANGE_DIFF_CI)

# the incremental synthesis from the CI flow's register diff, with and without one of its registers
change-incremental-ci: change-diff-ci
	$(CHANGE_INCREMENTAL_TEST) --diff $(CHANGE_DIR)/diff/registers_ci.tsv --scratch $(CHANGE_DIR)/incremental/test_ci

# picture of the change: its wires, the spares used and the groups
change-picture: runs/change.png

runs/change.png: $(CHANGE_DEF) scripts/change_picture.py eco/$(CHANGE)/spares_used.rst
	python3 scripts/change_picture.py --def $(CHANGE_DEF) --lef $(CELL_LEF) $(MACRO_LEFS:%=--lef %) \
	  --nets eco/$(CHANGE)/nets.txt --used eco/$(CHANGE)/spares_used.rst --out $@

# setup and hold through every net of the change, in each mode at each corner, at least 0.1 ns
CHANGE_SLACK_MIN = 0.1
CHANGE_PATHS = $(foreach mode,$(MODES),$(CORNERS:%=$(CHANGE_FINAL)/change_paths_$(mode)_%.tsv))
.PHONY: change-paths
change-paths: $(CHANGE_PATHS)
	@awk -F'\t' 'FNR > 1 && (($$2 != "-" && $$2 < $(CHANGE_SLACK_MIN)) || ($$3 != "-" && $$3 < $(CHANGE_SLACK_MIN))) \
	  { print FILENAME ": " $$0; bad = 1 } \
	  FNR > 1 && $$2 != "-" { if (setup == "" || $$2 < setup) setup = $$2 } \
	  FNR > 1 && $$3 != "-" { if (hold == "" || $$3 < hold) hold = $$3 } \
	  END { printf "change paths: %s, worst setup %s ns, worst hold %s ns, at least $(CHANGE_SLACK_MIN) ns asked\n", \
	  bad ? "FAIL" : "PASS", setup, hold; exit bad }' $^

define change_paths
$(CHANGE_FINAL)/change_paths_$(1)_$(2).tsv: $(CHANGE_FINAL)/$(TOP).odb $(CHANGE_FINAL)/$(2).spef eco/$(CHANGE)/nets.txt \
  flow/change_paths.tcl
	IN_DB=$(CHANGE_FINAL)/$(TOP).odb FLOW_SDC=constraints/$(1).sdc SPEF=$(CHANGE_FINAL)/$(2).spef \
	  CELL_LIB=$(call corner_lib,$(2)) NETS=eco/$(CHANGE)/nets.txt REPORT=$$@ \
	  $(PNR_REPORT) $(CHANGE_FINAL)/change_paths_$(1)_$(2).log flow/change_paths.tcl > /dev/null
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call change_paths,$(mode),$(corner)))))

define change_spef
$(CHANGE_FINAL)/$(1).spef: $(CHANGE_FINAL)/$(TOP).odb flow/spef.tcl $(CHANGE_VIEWS)
	IN_DB=$$< CELL_LIB=$(call corner_lib,$(1)) RCX_RULES=$(call corner_rc,$(1)) SPEF=$$@ \
	  $(PNR_RUN) $$(@D)/spef_$(1).log flow/spef.tcl > /dev/null
endef
$(foreach corner,$(CORNERS),$(eval $(call change_spef,$(corner))))
