# Tool commands, included by the Makefile

SYNTH ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIMULATOR ?= poppy
EQUIV ?= eqcheck
THREADS ?= 4

# Synthesis of a level into a folder: $(SYNTHESIZE) LEVEL DIR
SYNTHESIZE = THREADS=$(THREADS) $(SYNTH) tools/synth.tcl

# Layout stages are OpenROAD scripts. The hook file adds the router's own options to some steps.
LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit
export LAYOUT_HOOKS ?= tools/layout_hooks.tcl

# Four-state simulation of a file list: $(SIMULATE) -f FILES.f --top TOP --seed N
SIMULATE = $(SIMULATOR) sim

# Equivalence of a netlist with the RTL: $(PROVE) LEVEL NETLIST STAGES WORK
PROVE = THREADS=$(THREADS) EQUIV=$(EQUIV) SYNTH=$(SYNTH) python3 tools/eqcheck_job.py

# Equivalence of a netlist with another release's RTL, or of a unit synthesized alone:
# $(PROVE_RELEASE) WORK OPTIONS (tools/gate_equiv.py lists the options)
PROVE_RELEASE = THREADS=$(THREADS) EQUIV=$(EQUIV) SYNTH=$(SYNTH) python3 tools/gate_equiv.py

# Unit testbench of a few RTL files with the kit's cell models: $(SIMULATE_UNIT) -f FILES.f --top TOP
SIMULATE_UNIT = $(SIMULATOR) sim --timescale 1ns/1ps --seed 1 --threads 1
