SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck
THREADS ?= 8

# synthesis
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_RUN     = $(SYNTH) --run-record $(BUILD)/synth/run.json $(SYNTH_SCRIPT)
SYNTH_COUNT   = $(SYNTH) $(SYNTH_SCRIPT)
# a synthesis run whose record goes into the folder given
SYNTH_RUN_IN  = $(SYNTH) --run-record $(1)/run.json $(SYNTH_SCRIPT)
SYNTH_SUMMARY = grep -E "FLOW-04[0-6]"

# place and route: a stage with the flow's threads, a report with one; each takes its log file first
PNR_RUN    = $(PNR) -no_init -no_splash -exit -threads $(THREADS) -log
PNR_REPORT = $(PNR) -no_init -no_splash -exit -threads 1 -log
PNR_UNMATCHED = STA-[0-9]+\].*(not found|does nothing)
PNR_OVERFLOW  = GRT-9010

# equivalence
EQUIV_JOB    = tools/equiv_job.py
EQUIV_WALL_S = 1800
EQUIV_RUN    = $(EQUIV) --config

# simulation: the unit test runners read this
FOUR_STATE_SIM = $(SIM) sim --threads $(THREADS)
export FOUR_STATE_SIM

.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
