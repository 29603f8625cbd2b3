TOP   ?= peppermint_rx
TAPS  ?= 16
BUILD ?= build

RTL_FILES = $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
UNITS     = rx_adc_if rx_monitor rx_halfband rx_canceller rx_chan_filter rx_ring_ctrl rx_despreader \
            rx_frame_ctrl rx_apb_regs rx_core_regs rx_passthru rx_clock_ctrl
SDC_FILES = $(wildcard constraints/*.sdc)
MODES     = func_hi func_lo scan_shift

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
PLATFORM   = $(FLOW_HOME)/platforms/sky130hd
SRAM_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8

CELL_LIB   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
TECH_LEF   = $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF   = $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
MACRO_LIBS = $(SRAM_MACROS:%=$(BUILD)/views/%.lib)
MACRO_LEFS = $(SRAM_MACROS:%=$(BUILD)/views/%.lef)
DONT_USE   = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

NETLIST     = $(BUILD)/synth/$(TOP).v
FLOORPLAN   = $(BUILD)/floorplan/$(TOP).odb
GLOBAL      = $(BUILD)/global/$(TOP).odb
PLACED      = $(BUILD)/place/$(TOP).odb
CTS_TRIAL   = $(BUILD)/cts/$(TOP).odb
CLOCKED     = $(BUILD)/clock/$(TOP).odb
ROUTED      = $(BUILD)/route/$(TOP).odb
FINAL       = $(BUILD)/final/$(TOP).odb
FINAL_DEF   = $(BUILD)/final/$(TOP).def
GDS         = $(BUILD)/final/$(TOP).gds
FLOW_SCRIPTS = flow/settings.tcl flow/libraries.tcl flow/floorplan.tcl flow/unit_cells.tcl flow/pdn.tcl flow/scan_swap.tcl

export DESIGN_TOP = $(TOP)
export TAPS PLATFORM TECH_LEF CELL_LEF CELL_LIB FAST_LIB
export MACRO_LIBS MACRO_LEFS
export DONT_USE_CELLS = $(DONT_USE)

.PHONY: synth synth-units floorplan global place cts_trial ci-flow flow-check floorplan-test equivalence early timing-place \
        cts route eco final gds handoff clock-check timing-final picture script-tests enable-case-test

# run-time macro views
$(BUILD)/views/%.lib: $(SRAM_VIEWS)/lib/%_TT_1p8V_25C.lib flow/macro_views.py
	python3 flow/macro_views.py $< $@

$(BUILD)/views/%.lef: $(SRAM_VIEWS)/lef/%.lef flow/macro_views.py
	python3 flow/macro_views.py $< $@

# synthesis
synth: $(NETLIST) $(BUILD)/synth/units/unit_cells.txt

$(NETLIST): $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(MACRO_LIBS) $(MACRO_LEFS)
	rm -rf $(BUILD)/synth/stages
	mkdir -p $(BUILD)/synth
	SYNTH_DIR=$(BUILD)/synth SYNTH_THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func_hi.sdc \
	  $(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; rm -f $@; exit 1)
	$(SYNTH_SUMMARY) $(BUILD)/synth/synth.log

synth-units: $(BUILD)/synth/units/unit_cells.txt

$(BUILD)/synth/units/unit_cells.txt: $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(MACRO_LIBS) $(MACRO_LEFS)
	mkdir -p $(BUILD)/synth/units
	SYNTH_DIR=$(BUILD)/synth/units SYNTH_THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func_hi.sdc \
	  SYNTH_UNITS="$(UNITS)" $(SYNTH_COUNT) > $(BUILD)/synth/units/synth.log 2>&1 \
	  || (tail -20 $(BUILD)/synth/units/synth.log; rm -f $@; exit 1)

# floorplan, power grid and scan flops
floorplan: $(FLOORPLAN)

$(FLOORPLAN): $(NETLIST) $(FLOW_SCRIPTS) $(SDC_FILES) flow/pins_release_1_2.def
	mkdir -p $(@D)
	NETLIST=$(NETLIST) FLOW_SDC=constraints/func_hi.sdc OUT=$(@D) \
	  $(PNR_RUN) $(@D)/floorplan.log flow/floorplan.tcl > /dev/null

# global placement and scan chains
global: $(GLOBAL)

$(GLOBAL): $(FLOORPLAN) flow/global.tcl flow/scan_stitch.tcl
	mkdir -p $(@D)
	IN_DB=$(FLOORPLAN) FLOW_SDC=constraints/func_hi.sdc OUT=$(@D) \
	  $(PNR_RUN) $(@D)/global.log flow/global.tcl > /dev/null

# repair and detailed placement
place: $(PLACED) timing-place $(BUILD)/place/$(TOP).def
	$(FLOORPLAN_CHECK) --legal --def $(BUILD)/place/$(TOP).def

$(PLACED): $(GLOBAL) flow/place.tcl flow/port_buffers.tcl flow/spares.tcl
	mkdir -p $(@D)
	IN_DB=$(GLOBAL) FLOW_SDC=constraints/func_hi.sdc OUT=$(@D) \
	  $(PNR_RUN) $(@D)/place.log flow/place.tcl > /dev/null

timing-place: $(MODES:%=$(BUILD)/place/timing_%.rpt)

$(BUILD)/place/timing_%.rpt: $(PLACED) constraints/%.sdc
	IN_DB=$(PLACED) FLOW_SDC=constraints/$*.sdc OUT=$(@D) MODE=$* \
	  $(PNR_REPORT) $(@D)/timing_$*.log flow/timing.tcl > /dev/null

# trial clock tree
cts_trial: $(CTS_TRIAL) $(MODES:%=$(BUILD)/cts/timing_%.rpt)

$(CTS_TRIAL): $(PLACED) flow/cts_trial.tcl
	mkdir -p $(@D)
	IN_DB=$(PLACED) FLOW_SDC=constraints/func_hi.sdc OUT=$(@D) \
	  $(PNR_RUN) $(@D)/cts.log flow/cts_trial.tcl > /dev/null

$(BUILD)/cts/timing_%.rpt: $(CTS_TRIAL) constraints/%.sdc
	IN_DB=$(CTS_TRIAL) FLOW_SDC=constraints/$*.sdc OUT=$(@D) MODE=$* CLOCK_TREE=1 \
	  $(PNR_REPORT) $(@D)/timing_$*.log flow/timing.tcl > /dev/null

# placed DEF for the early sign-off run
early: $(BUILD)/place/$(TOP).def

$(BUILD)/place/$(TOP).def: $(PLACED)
	IN_DB=$(PLACED) OUT=$(@D) $(PNR_RUN) $(@D)/early.log flow/write_def.tcl > /dev/null

# the check that CI runs on every landing
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings flow/settings.tcl \
  --lef $(TECH_LEF) --lef $(CELL_LEF) $(MACRO_LEFS:%=--lef %)

ci-flow: $(GLOBAL) $(MODES:%=$(BUILD)/global/check_%.rpt)
	$(FLOORPLAN_CHECK) --def $(BUILD)/global/$(TOP).def --floorplan $(BUILD)/floorplan/$(TOP).def
	grep -H "WNS\|open" $(MODES:%=$(BUILD)/global/check_%.rpt)

flow-check: ci-flow

$(BUILD)/global/check_%.rpt: $(GLOBAL) constraints/%.sdc
	IN_DB=$(GLOBAL) FLOW_SDC=constraints/$*.sdc OUT=$(@D) MODE=$* CHECK=1 \
	  $(PNR_REPORT) $(@D)/check_$*.log flow/timing.tcl > /dev/null
	! grep -E "$(PNR_UNMATCHED)" $(@D)/check_$*.log
	mv $(@D)/timing_$*.rpt $@

# the floorplan check must reject a macro turned by 90 degrees, a die grown by one site, two pins out of release
# 1.2's order and a row left in a narrow channel
floorplan-test: $(GLOBAL)
	python3 tests/floorplan/run_rotated_macro.py --def $(BUILD)/global/$(TOP).def -- $(FLOORPLAN_CHECK)
	python3 tests/floorplan/run_grown_die.py --def $(BUILD)/global/$(TOP).def -- $(FLOORPLAN_CHECK)
	python3 tests/floorplan/run_pin_order.py --def $(BUILD)/global/$(TOP).def -- $(FLOORPLAN_CHECK)
	python3 tests/floorplan/run_narrow_row.py --def $(BUILD)/global/$(TOP).def -- $(FLOORPLAN_CHECK)

# the timing check must reject a mode that picks the core clock by constants on the mux's enable flops
enable-case-test: $(GLOBAL)
	mkdir -p $(BUILD)/global/enable_case
	if IN_DB=$(GLOBAL) FLOW_SDC=tests/constraints/enable_case.sdc OUT=$(BUILD)/global/enable_case MODE=enable_case \
	  CHECK=1 $(PNR_REPORT) $(BUILD)/global/enable_case/check.log flow/timing.tcl > /dev/null; then \
	  echo "enable case: FAIL, the timing check passed enables held by case analysis"; exit 1; fi
	grep -q "_enable  *no timed path" $(BUILD)/global/enable_case/timing_enable_case.rpt \
	  || { echo "enable case: FAIL, the timing check stopped for another reason"; exit 1; }
	@echo "enable case: pass, the timing check rejected enables held by case analysis"

# equivalence of the CI flow's last netlist with the RTL
equivalence: $(BUILD)/equivalence/result.txt

$(BUILD)/equivalence/result.txt: $(GLOBAL) $(RTL_FILES) $(EQUIV_JOB)
	rm -rf $(BUILD)/equivalence
	mkdir -p $(BUILD)/equivalence
	python3 $(EQUIV_JOB) --top $(TOP) --taps $(TAPS) --netlist $(BUILD)/global/$(TOP).v \
	  --stages $(BUILD)/synth/stages --lib $(CELL_LIB) $(MACRO_LIBS:%=--lib %) --rtl "$(RTL_FILES)" \
	  --folder $(BUILD)/equivalence --wall $(EQUIV_WALL_S) --threads $(THREADS)
	cd $$(realpath $(BUILD)/equivalence) && $(EQUIV_RUN) job.yaml > run.log 2>&1; \
	  status=$$?; tail -1 run.log; if [ $$status -eq 0 ]; then echo equivalent > result.txt; fi; exit $$status

# corners: the slow one is read with the maximum RC rules and the fast one with the minimum, as at sign-off
CORNERS    = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RCX_RULES  = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$1.calibre
corner_lib = $(if $(filter ss_%,$1),$(CELL_LIB),$(if $(filter tt_%,$1),$(TYPICAL_LIB),$(FAST_LIB)))
corner_rc  = $(call RCX_RULES,$(if $(filter ss_%,$1),max,$(if $(filter tt_%,$1),nom,min)))
FUNCTIONAL = func_hi func_lo

# the specification's limits on the trees: clock, skew and insertion delay in ns
CLOCK_LIMITS = clk_hi:0.6:3.5 clk_lo:0.6:3.5 clk_sys:0.5:3.0
# clk_scan at the two test mux outputs in scan_shift, which has no limit of its own and is reported only
CLOCK_REPORTED = scan_core scan_sys
# the mux's own flops are clocked at the ports, ahead of either tree
PORT_CLOCKED = u_clock_ctrl.u_core_mux.*
CLOCK_REPORT = python3 scripts/clock_report.py $(CLOCK_LIMITS:%=--clock %) $(CLOCK_REPORTED:%=--report %) \
  --exclude '$(PORT_CLOCKED)'

# clock tree, then repair at both corners; the tree is judged in every mode at the slow and fast corners, and its
# leaves by their delay at the slow corner and their slew at the typical one
CLOCK_FAST = $(MODES:%=$(BUILD)/clock/timing_%_ff_n40C_1v95.rpt)
CLOCK_TYPICAL = $(BUILD)/clock/timing_func_hi_tt_025C_1v80.rpt
LEAF_LIMITS = --delay 0.50 --slew 0.150
cts: $(CLOCKED) $(MODES:%=$(BUILD)/clock/timing_%.rpt) $(CLOCK_FAST) $(CLOCK_TYPICAL)
	$(CLOCK_REPORT) $(MODES:%=$(BUILD)/clock/latency_%.tsv) $(MODES:%=$(BUILD)/clock/latency_%_ff_n40C_1v95.tsv)
	python3 scripts/clock_leaves.py --slow $(BUILD)/clock/leaves_func_hi.tsv \
	  --typical $(BUILD)/clock/leaves_func_hi_tt_025C_1v80.tsv $(LEAF_LIMITS)

$(CLOCKED): $(PLACED) flow/cts.tcl flow/clock_tree.tcl flow/corners.tcl flow/settings.tcl
	mkdir -p $(@D)
	IN_DB=$(PLACED) FLOW_SDC=constraints/func_hi.sdc OUT=$(@D) \
	  $(PNR_RUN) $(@D)/cts.log flow/cts.tcl > /dev/null

$(BUILD)/clock/timing_%.rpt: $(CLOCKED) constraints/%.sdc
	IN_DB=$(CLOCKED) FLOW_SDC=constraints/$*.sdc OUT=$(@D) MODE=$* CLOCK_TREE=1 \
	  $(PNR_REPORT) $(@D)/timing_$*.log flow/timing.tcl > /dev/null

$(BUILD)/clock/timing_%_tt_025C_1v80.rpt: $(CLOCKED) constraints/%.sdc
	IN_DB=$(CLOCKED) FLOW_SDC=constraints/$*.sdc OUT=$(@D) MODE=$* CORNER=tt_025C_1v80 CLOCK_TREE=1 CELL_LIB=$(TYPICAL_LIB) \
	  $(PNR_REPORT) $(@D)/timing_$*_tt_025C_1v80.log flow/timing.tcl > /dev/null

$(BUILD)/clock/timing_%_ff_n40C_1v95.rpt: $(CLOCKED) constraints/%.sdc
	IN_DB=$(CLOCKED) FLOW_SDC=constraints/$*.sdc OUT=$(@D) MODE=$* CORNER=ff_n40C_1v95 CLOCK_TREE=1 CELL_LIB=$(FAST_LIB) \
	  $(PNR_REPORT) $(@D)/timing_$*_ff_n40C_1v95.log flow/timing.tcl > /dev/null

# global and detailed route
route: $(ROUTED)

$(ROUTED): $(CLOCKED) flow/route.tcl flow/fill.tcl
	mkdir -p $(@D)
	IN_DB=$(CLOCKED) FLOW_SDC=constraints/func_hi.sdc OUT=$(@D) \
	  $(PNR_RUN) $(@D)/route.log flow/route.tcl > /dev/null
	! grep -E "$(PNR_OVERFLOW)" $(@D)/route.log || (rm -f $@; exit 1)

# parasitics of a routed stage at one corner
define corner_spef
$(BUILD)/$(1)/$(2).spef: $(BUILD)/$(1)/$(TOP).odb flow/spef.tcl
	IN_DB=$$< CELL_LIB=$(call corner_lib,$(2)) RCX_RULES=$(call corner_rc,$(2)) SPEF=$$@ \
	  $(PNR_RUN) $$(@D)/spef_$(2).log flow/spef.tcl > /dev/null
endef
$(foreach stage,route eco final,$(foreach corner,$(CORNERS),$(eval $(call corner_spef,$(stage),$(corner)))))

# eco on the routed database: a round in scan_shift at the fast corner, whose tester ports the flow's repair does
# not see, with the flow's parasitics or, given ECO_PARASITICS, sign-off's; then a round in func_hi at both corners,
# last, so that it judges the slews of every cell that the rounds put in
ECO_PARASITICS ?= $(BUILD)/route
ECO = $(BUILD)/eco/$(TOP).odb
eco final: $(FINAL)

$(ECO): $(ROUTED) flow/eco.tcl flow/clock_tree.tcl flow/fill.tcl $(ECO_PARASITICS)/ff_n40C_1v95.spef
	mkdir -p $(@D)
	IN_DB=$(ROUTED) FLOW_SDC=constraints/scan_shift.sdc OUT=$(@D) \
	  CELL_LIB=$(FAST_LIB) FAST_SPEF=$(ECO_PARASITICS)/ff_n40C_1v95.spef \
	  $(PNR_RUN) $(@D)/eco.log flow/eco.tcl > /dev/null

$(FINAL) $(FINAL_DEF) &: $(ECO) $(BUILD)/eco/ss_100C_1v60.spef $(BUILD)/eco/ff_n40C_1v95.spef
	mkdir -p $(@D)
	IN_DB=$(ECO) FLOW_SDC=constraints/func_hi.sdc OUT=$(@D) \
	  SLOW_SPEF=$(BUILD)/eco/ss_100C_1v60.spef FAST_SPEF=$(BUILD)/eco/ff_n40C_1v95.spef \
	  $(PNR_RUN) $(@D)/eco.log flow/eco.tcl > /dev/null

# timing of the final layout in every mode at every corner, and the clock trees
define final_timing
$(BUILD)/final/timing_$(1)_$(2).rpt: $(FINAL) $(BUILD)/final/$(2).spef constraints/$(1).sdc
	IN_DB=$(FINAL) FLOW_SDC=constraints/$(1).sdc OUT=$$(@D) MODE=$(1) CORNER=$(2) CLOCK_TREE=1 \
	  CELL_LIB=$(call corner_lib,$(2)) SPEF=$(BUILD)/final/$(2).spef \
	  $(PNR_REPORT) $$(@D)/timing_$(1)_$(2).log flow/timing.tcl > /dev/null
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call final_timing,$(mode),$(corner)))))

timing-final: $(foreach mode,$(MODES),$(CORNERS:%=$(BUILD)/final/timing_$(mode)_%.rpt))
	grep -H "^design" $^
	! grep -E "^design .*(WNS -|violations [1-9])" $^

clock-check: $(foreach mode,$(MODES),$(CORNERS:%=$(BUILD)/final/timing_$(mode)_%.rpt))
	$(CLOCK_REPORT) $(foreach mode,$(MODES),$(CORNERS:%=$(BUILD)/final/latency_$(mode)_%.tsv))

# clock path by stage to the latest and the earliest register of each tree, in each functional mode
# STAGE=clock reads the tree stage with placement parasitics, a routed stage (route, eco, final) its SPEF.
# The root is the output of the last cell ahead of each tree.
STAGE ?= final
STAGE_CORNER ?= ss_100C_1v60
CORE_CLOCK_ROOT ?= u_clock_ctrl.u_core_clock_inv/Y
SYS_CLOCK_ROOT ?= u_clock_ctrl.u_sys_clock_inv/Y
stage_roots = $(if $(filter func_lo,$1),clk_lo,clk_hi):$(CORE_CLOCK_ROOT) clk_sys:$(SYS_CLOCK_ROOT)
STAGE_SPEF = $(if $(filter route eco final,$(STAGE)),$(BUILD)/$(STAGE)/$(STAGE_CORNER).spef)
CLOCK_STAGES = $(FUNCTIONAL:%=$(BUILD)/$(STAGE)/clock_stages_%_$(STAGE_CORNER).txt)

.PHONY: clock-stages
clock-stages: $(CLOCK_STAGES)
	cat $^

$(BUILD)/$(STAGE)/clock_stages_%_$(STAGE_CORNER).txt: $(BUILD)/$(STAGE)/$(TOP).odb $(STAGE_SPEF) constraints/%.sdc \
  flow/clock_stages.tcl
	IN_DB=$< FLOW_SDC=constraints/$*.sdc MODE=$* STAGE=$(STAGE) CELL_LIB=$(call corner_lib,$(STAGE_CORNER)) \
	  $(if $(STAGE_SPEF),SPEF=$(STAGE_SPEF)) CLOCK_ROOTS="$(call stage_roots,$*)" EXCLUDED='$(PORT_CLOCKED)' \
	  REPORT=$@ $(PNR_REPORT) $(@D)/clock_stages_$*_$(STAGE_CORNER).log flow/clock_stages.tcl > /dev/null

# gds: the kit's cell layouts and the SRAM layouts merged into the final layout
SRAM_GDS = $(SRAM_MACROS:%=$(SRAM_VIEWS)/gds/%.gds)
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
PYTHON_EXE ?= python3

gds: $(GDS) $(NETLIST) $(MACRO_LEFS) $(MACRO_LIBS)

$(GDS): $(FINAL_DEF) flow/gds.py $(MACRO_LEFS)
	$(PYTHON_EXE) flow/gds.py --def $(FINAL_DEF) --lyt $(PLATFORM)/sky130hd.lyt --top $(TOP) --out $@ \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) $(MACRO_LEFS:%=--lef %) --gds $(CELL_GDS) $(SRAM_GDS:%=--gds %)

# hand-off views
HANDOFF = $(BUILD)/handoff
HANDOFF_SDC = $(foreach mode,$(MODES),$(CORNERS:%=$(HANDOFF)/$(TOP)_$(mode)_%.sdc))
HANDOFF_SPEF = $(CORNERS:%=$(HANDOFF)/$(TOP)_%.spef)
HANDOFF_LIBS = $(foreach mode,$(FUNCTIONAL),$(CORNERS:%=$(HANDOFF)/$(TOP)_$(mode)_%.lib))
HANDOFF_LAYOUT = $(HANDOFF)/$(TOP).odb $(HANDOFF)/$(TOP).def $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v \
  $(HANDOFF)/$(TOP)_supply.v
HANDOFF_TIMING = $(foreach mode,$(MODES),$(CORNERS:%=$(HANDOFF)/timing/timing_$(mode)_%.rpt))
FINAL_TIMING = $(foreach mode,$(MODES),$(CORNERS:%=$(BUILD)/final/timing_$(mode)_%.rpt))
SIGNOFF_REPORT = $(BUILD)/signoff/$(TOP)/report.json
SIGNOFF_PARASITICS = $(BUILD)/signoff/$(TOP)/parasitics
# the hand-off constraints on sign-off's own parasitics, once a sign-off run has left a report
HANDOFF_SIGNOFF_RC = $(if $(wildcard $(SIGNOFF_REPORT)),\
  $(foreach mode,$(MODES),$(CORNERS:%=$(HANDOFF)/timing/signoff_parasitics/timing_$(mode)_%.rpt)))

HANDOFF_CHECK = python3 scripts/check_handoff.py --top $(TOP) --interface doc/interface.rst \
  --modes "$(MODES)" --view-modes "$(FUNCTIONAL)" --corners "$(CORNERS)" \
  --final-timing $(BUILD)/final --signoff-report $(SIGNOFF_REPORT) --def $(FINAL_DEF) \
  --lef $(CELL_LEF) $(MACRO_LEFS:%=--lef %)

handoff: $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIBS) $(HANDOFF)/pin_order.rst $(HANDOFF_TIMING) $(FINAL_TIMING) \
  $(HANDOFF_SIGNOFF_RC)
	diff -u doc/pin_order.rst $(HANDOFF)/pin_order.rst
	$(HANDOFF_CHECK) --folder $(HANDOFF)

$(HANDOFF)/$(TOP).odb: $(FINAL)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).def: $(FINAL_DEF)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).gds: $(GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP)_%.spef: $(BUILD)/final/%.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_supply.v &: $(FINAL) flow/abstract.tcl
	mkdir -p $(@D)
	IN_DB=$(FINAL) OUT=$(@D) $(PNR_REPORT) $(@D)/abstract.log flow/abstract.tcl > /dev/null

# constraints that stand alone, one file for each mode and corner
# The timer writes each mode out as it read it, so that no installed helper is sourced. Each port budget then
# counts from the reference register chosen at that corner, as the flow's own report of the corner chooses it;
# the register of one corner stood up to 50 ps off the mean arrival at another.
define handoff_sdc
$(HANDOFF)/$(TOP)_$(1)_$(2).sdc: $(FINAL) constraints/$(1).sdc $(SDC_FILES) flow/write_sdc.tcl
	mkdir -p $$(@D)
	IN_DB=$(FINAL) FLOW_SDC=constraints/$(1).sdc SDC_OUT=$$@ CELL_LIB=$(call corner_lib,$(2)) \
	  $(PNR_REPORT) $$(@D)/sdc_$(1)_$(2).log flow/write_sdc.tcl > /dev/null
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# timing views, one session for each mode and corner, from the hand-off constraints without driving cells
$(HANDOFF)/views/%.sdc: $(HANDOFF)/$(TOP)_%.sdc
	mkdir -p $(@D)
	grep -v "set_driving_cell" $< > $@

define handoff_view
$(HANDOFF)/$(TOP)_$(1)_$(2).lib: $(FINAL) $(HANDOFF)/$(TOP)_$(2).spef $(HANDOFF)/views/$(1)_$(2).sdc flow/handoff.tcl
	IN_DB=$(FINAL) VIEW_SDC=$(HANDOFF)/views/$(1)_$(2).sdc MODE=$(1) CORNER=$(2) VIEW=$$@ \
	  CELL_LIB=$(call corner_lib,$(2)) SPEF=$(HANDOFF)/$(TOP)_$(2).spef \
	  $(PNR_REPORT) $(HANDOFF)/views/$(1)_$(2).log flow/handoff.tcl > /dev/null
endef
$(foreach mode,$(FUNCTIONAL),$(foreach corner,$(CORNERS),$(eval $(call handoff_view,$(mode),$(corner)))))

# the hand-off constraints timed on the routed layout, for comparison with the flow's own reports
define handoff_timing
$(HANDOFF)/timing/timing_$(1)_$(2).rpt: $(FINAL) $(HANDOFF)/$(TOP)_$(2).spef $(HANDOFF)/$(TOP)_$(1)_$(2).sdc flow/timing.tcl
	mkdir -p $$(@D)
	IN_DB=$(FINAL) FLOW_SDC=$(HANDOFF)/$(TOP)_$(1)_$(2).sdc OUT=$$(@D) MODE=$(1) CORNER=$(2) CLOCK_TREE=1 \
	  CELL_LIB=$(call corner_lib,$(2)) SPEF=$(HANDOFF)/$(TOP)_$(2).spef \
	  $(PNR_REPORT) $$(@D)/timing_$(1)_$(2).log flow/timing.tcl > /dev/null
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call handoff_timing,$(mode),$(corner)))))

# The same constraints timed on the parasitics that sign-off extracted from this layout. The flow's extraction
# moves single paths over long wires by several tenths of a nanosecond against sign-off's, so only these figures
# are held to sign-off's.
define handoff_signoff_timing
$(HANDOFF)/timing/signoff_parasitics/timing_$(1)_$(2).rpt: $(FINAL) $(SIGNOFF_PARASITICS)/$(2).spef $(HANDOFF)/$(TOP)_$(1)_$(2).sdc flow/timing.tcl
	mkdir -p $$(@D)
	IN_DB=$(FINAL) FLOW_SDC=$(HANDOFF)/$(TOP)_$(1)_$(2).sdc OUT=$$(@D) MODE=$(1) CORNER=$(2) CLOCK_TREE=1 \
	  CELL_LIB=$(call corner_lib,$(2)) SPEF=$(SIGNOFF_PARASITICS)/$(2).spef \
	  $(PNR_REPORT) $$(@D)/timing_$(1)_$(2).log flow/timing.tcl > /dev/null
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call handoff_signoff_timing,$(mode),$(corner)))))

$(SIGNOFF_PARASITICS)/%.spef:
	@echo "$@ is missing: sign-off's timing run on this layout extracts it"; exit 1

# pin order, generated from the routed DEF and the hand-off constraints
$(HANDOFF)/pin_order.rst: $(FINAL_DEF) $(HANDOFF_SDC) scripts/pin_order.py
	python3 scripts/pin_order.py --def $(FINAL_DEF) \
	  $(foreach mode,$(MODES),--sdc $(mode)=$(HANDOFF)/$(TOP)_$(mode)_$(firstword $(CORNERS)).sdc) --out $@

# the hand-off check, on views broken on purpose
.PHONY: handoff-test
handoff-test: handoff
	python3 tests/handoff/run_broken_views.py --folder $(HANDOFF) --scratch $(HANDOFF)/broken -- $(HANDOFF_CHECK)

# pin-access trial of the abstract: one facing top pin and one net for each signal pin, in a die about 50 um larger
PIN_ACCESS = $(BUILD)/pin_access
PIN_ACCESS_LEF ?= $(HANDOFF)/$(TOP).lef
.PHONY: pin-access pin-access-test

pin-access: $(PIN_ACCESS)/pin_access.rpt

$(PIN_ACCESS)/pin_access.rpt: $(PIN_ACCESS_LEF) flow/pin_access.tcl scripts/trial_top.py scripts/pin_access_check.py
	mkdir -p $(@D)
	rm -f $@
	python3 scripts/trial_top.py --lef $(PIN_ACCESS_LEF) --macro $(TOP) --top $(TOP)_trial --out $(@D)/$(TOP)_trial.v
	TRIAL_NETLIST=$(@D)/$(TOP)_trial.v TRIAL_TOP=$(TOP)_trial BLOCK_LEF=$(PIN_ACCESS_LEF) OUT=$(@D) \
	  $(PNR_RUN) $(@D)/pin_access.log flow/pin_access.tcl > /dev/null
	python3 scripts/pin_access_check.py --def $(@D)/$(TOP)_trial.def --tech-lef $(TECH_LEF) --block-lef $(PIN_ACCESS_LEF) \
	  --macro $(TOP) --drc $(@D)/route_drc.rpt --log $(@D)/pin_access.log --out $@ \
	  || { mv -f $@ $(@D)/pin_access_failed.rpt 2> /dev/null; exit 1; }

# the trial must fail on two block pins 0.09 um apart, a net without wire and a wire short of its block pin
pin-access-test: $(PIN_ACCESS)/pin_access.rpt
	python3 tests/pin_access/run_broken_trial.py --lef $(PIN_ACCESS_LEF) --trial $(PIN_ACCESS) --scratch $(PIN_ACCESS)/broken \
	  --check "python3 scripts/pin_access_check.py --tech-lef $(TECH_LEF) --macro $(TOP)" -- $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory pin-access

# current density of the power grid against the kit's DC limits, at the feed points of the IR analysis
# GRID_DB= (empty) has the DEF read with the views instead, for an edited copy
GRID_DB     ?= $(BUILD)/final/$(TOP).odb
GRID_DEF    ?= $(BUILD)/final/$(TOP).def
GRID_POWER  ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
GRID_OUT    ?= $(BUILD)/power/current
GRID_NETS   ?= VDD VSS
# the supply of the power report's corner, tt_025C_1v80
GRID_SUPPLY ?= 1.80
GRID_FAULTS ?= $(BUILD)/power/current_faults
GRID_CURRENT = python3 scripts/grid_current.py --def $(GRID_DEF) --out $(GRID_OUT) --tech-lef $(TECH_LEF)

.PHONY: grid-current grid-current-test
grid-current: $(MACRO_LEFS) $(MACRO_LIBS)
	mkdir -p $(GRID_OUT)
	cd $(GRID_OUT) && rm -f *.current.csv *.vsrc *.unconnected.rpt powers.tsv prepared.json straps.tsv vias.tsv report.txt
	$(GRID_CURRENT) prepare --sources $(SIGNOFF_SOURCES) --power $(GRID_POWER) \
	  --limits $(SIGNOFF_CONFIG:.toml=.limits.toml) --supply $(GRID_SUPPLY) --nets "$(GRID_NETS)"
	GRID_DB=$(GRID_DB) GRID_DEF=$(GRID_DEF) GRID_NETS="$(GRID_NETS)" GRID_SUPPLY=$(GRID_SUPPLY) OUT=$(GRID_OUT) \
	  $(PNR_REPORT) $(GRID_OUT)/grid.log flow/grid_current.tcl > /dev/null || (tail -5 $(GRID_OUT)/grid.log; exit 1)
	$(GRID_CURRENT) check $(MACRO_LEFS:%=--lef %) --slow-corner $(firstword $(CORNERS))

# the check must fail on a met5 strap narrowed next to a feed point
grid-current-test: $(MACRO_LEFS) $(MACRO_LIBS)
	python3 tests/power/run_narrow_strap.py --def $(GRID_DEF) --build $(GRID_FAULTS)

# masters that keep a one-site spacer beside a decap, against the kit's layouts
.PHONY: fill-check
fill-check:
	python3 tests/fill/run_npc_neighbours.py --settings flow/settings.tcl --selftest

# layout picture, drawn by OpenROAD's own viewer
OPENROAD ?= openroad
picture: runs/layout.png

runs/layout.png: $(FINAL_DEF) flow/picture.tcl
	mkdir -p $(@D)
	DEF=$(FINAL_DEF) PICTURE=$@ WIDTH=700 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1

# the clock report and the utilization check, each on an input that must fail
script-tests: $(GLOBAL)
	python3 tests/clock/run_clock_report.py
	python3 tests/fill/run_npc_neighbours.py --settings flow/settings.tcl --selftest
	python3 tests/floorplan/run_low_utilization.py --def $(BUILD)/global/$(TOP).def \
	  --floorplan $(BUILD)/floorplan/$(TOP).def -- $(FLOORPLAN_CHECK)

# map of the spare groups over the registers and macros of the final layout
.PHONY: spare-map
spare-map: $(FINAL_DEF) scripts/spare_map.py
	python3 scripts/spare_map.py --def $(FINAL_DEF) --lef $(CELL_LEF) $(MACRO_LEFS:%=--lef %) --lib $(TYPICAL_LIB) \
	  --root core=u_clock_ctrl.u_core_clock_inv --root clk_sys=u_clock_ctrl.u_sys_clock_inv \
	  --out runs/spares.png --table $(BUILD)/final/spare_groups.rst

# a metal-only change on one spare inverter, checked by sign-off's frozen check against the final layout
SPARE_TRIAL = $(BUILD)/spare_trial
.PHONY: spare-trial
spare-trial: $(FINAL) flow/spare_trial.tcl
	mkdir -p $(SPARE_TRIAL)/final
	IN_DB=$(FINAL) OUT=$(SPARE_TRIAL)/final SPARE=spare_00_inv_1 \
	  $(PNR_RUN) $(SPARE_TRIAL)/final/spare_trial.log flow/spare_trial.tcl > /dev/null
	signoff run signoff/spare_trial.toml -D build=$(SPARE_TRIAL) --only frozen -v --out $(BUILD)/signoff/spare_trial
