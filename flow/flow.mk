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
PLATFORM   = $(FLOW_HOME)/platforms/sky130hd
SRAM_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8

CELL_LIB   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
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
FLOW_SCRIPTS = $(wildcard flow/*.tcl)

export DESIGN_TOP = $(TOP)
export TAPS PLATFORM TECH_LEF CELL_LEF CELL_LIB
export MACRO_LIBS MACRO_LEFS
export DONT_USE_CELLS = $(DONT_USE)

.PHONY: synth synth-units floorplan global place cts_trial ci-flow flow-check floorplan-test equivalence early timing-place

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

$(FLOORPLAN): $(NETLIST) $(FLOW_SCRIPTS) $(SDC_FILES)
	mkdir -p $(@D)
	NETLIST=$(NETLIST) FLOW_SDC=constraints/func_hi.sdc OUT=$(@D) \
	  $(PNR_RUN) $(@D)/floorplan.log flow/floorplan.tcl > /dev/null

# global placement and scan chains
global: $(GLOBAL)

$(GLOBAL): $(FLOORPLAN)
	mkdir -p $(@D)
	IN_DB=$(FLOORPLAN) FLOW_SDC=constraints/func_hi.sdc OUT=$(@D) \
	  $(PNR_RUN) $(@D)/global.log flow/global.tcl > /dev/null

# repair and detailed placement
place: $(PLACED) timing-place $(BUILD)/place/$(TOP).def
	$(FLOORPLAN_CHECK) --legal --def $(BUILD)/place/$(TOP).def

$(PLACED): $(GLOBAL)
	mkdir -p $(@D)
	IN_DB=$(GLOBAL) FLOW_SDC=constraints/func_hi.sdc OUT=$(@D) \
	  $(PNR_RUN) $(@D)/place.log flow/place.tcl > /dev/null

timing-place: $(MODES:%=$(BUILD)/place/timing_%.rpt)

$(BUILD)/place/timing_%.rpt: $(PLACED) constraints/%.sdc
	IN_DB=$(PLACED) FLOW_SDC=constraints/$*.sdc OUT=$(@D) MODE=$* \
	  $(PNR_REPORT) $(@D)/timing_$*.log flow/timing.tcl > /dev/null

# trial clock tree
cts_trial: $(CTS_TRIAL) $(MODES:%=$(BUILD)/cts/timing_%.rpt)

$(CTS_TRIAL): $(PLACED)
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

# the floorplan check must reject a macro turned by 90 degrees
floorplan-test: $(GLOBAL)
	python3 tests/floorplan/run_rotated_macro.py --def $(BUILD)/global/$(TOP).def -- $(FLOORPLAN_CHECK)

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
