TOP   ?= peppermint_rx
TAPS  ?= 16
BUILD ?= build

include tools/tools.mk
include flow/flow.mk

.PHONY: all ci test lock bench cases model signoff early-check clean

all: place

# checks that every landing runs
ci: lock bench flow-check floorplan-test early-check equivalence

test: ci

lock:
	signoff lock

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants --out $(BUILD)/signoff/bench

cases:
	python3 model/gen_cases.py

early-check: early
	signoff run signoff/$(TOP).toml --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff/early

signoff: gds
	signoff run signoff/$(TOP).toml --out $(BUILD)/signoff/$(TOP)

clean:
	rm -rf $(BUILD)/*
