# Tool commands and options

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# Place and route, with OpenROAD's command line
PNR := laypnr
PNR_FLAGS = -no_init -no_splash -exit -threads $(THREADS)
PNR_RUN = $(PNR) $(PNR_FLAGS)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)

# Simulation
SIM := poppy
SIM_FLAGS = --threads $(THREADS) --timescale 1ns/1ps
SIM_RUN = $(SIM) sim $(SIM_FLAGS)
SIM_RUN_THREADS = $(SIM) sim --threads $(1) --timescale 1ns/1ps
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)

# Netlists run on the cells' functions in zero delay, from unknown state
SIM_GATE_FLAGS := -nospecify
# Runs whose registers in module $(2) start at 1 or at random (random:SEED), by $(1)
SIM_START_FLAGS = --two-state=$(1) --two-state-module $(2)
SIM_SEED ?= 1
SIM_SEED_FLAGS = --seed $(SIM_SEED)

# Equivalence, with its reference written by the synthesis tool
EQUIV := eqcheck
EQUIV_REF = $(SYNTH) ref --threads $(THREADS)
EQUIV_JOB := tools/eqcheck.yaml
EQUIV_PORTS := python3 tools/eqcheck_ports.py
EQUIV_RUN = $(EQUIV) --config
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# Fail at once where a tool is missing
.PHONY: tools
tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool is missing"; exit 1; }; \
	done
