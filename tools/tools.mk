# Tool commands, included by the Makefile

SYNTH ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIMULATOR ?= poppy
EQUIV ?= eqcheck
THREADS ?= 4

# Layout stages are OpenROAD scripts. The hook file adds the router's own options to some steps.
LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit
export LAYOUT_HOOKS ?= tools/layout_hooks.tcl

# Four-state simulation of a file list: $(SIMULATE) -f FILES.f --top TOP --seed N
SIMULATE = $(SIMULATOR) sim

RTL_SOURCES = $(sort $(wildcard rtl/*.sv))
VIEWS = views/tdc_4ch.lef $(wildcard views/tdc_4ch_*.lib)

# Synthesis
# The top reads the partition's slow timing view whenever its layout has written one.
build/corr_channel/synth.v: $(RTL_SOURCES) $(VIEWS) tools/synth.tcl $(wildcard constraints/corr_channel_*.sdc)
	mkdir -p $(@D)
	THREADS=$(THREADS) $(SYNTH) tools/synth.tcl corr_channel $(@D) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040" $(@D)/synth.log

build/coruh_corr/synth.v: $(RTL_SOURCES) $(VIEWS) tools/synth.tcl $(wildcard constraints/coruh_corr_*.sdc) \
		$(wildcard build/corr_channel/corr_channel_slow.lib)
	mkdir -p $(@D)
	THREADS=$(THREADS) $(SYNTH) tools/synth.tcl coruh_corr $(@D) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040" $(@D)/synth.log

synth-corr_channel: build/corr_channel/synth.v
synth-coruh_corr: build/coruh_corr/synth.v

# Equivalence of a partition netlist with the RTL
# EQUIV_NETLIST names the netlist, by default the last one of the CI flow.
EQUIV_NETLIST ?= build/corr_channel/placed.v
equiv-corr_channel: build/corr_channel/synth.v
	THREADS=$(THREADS) EQUIV=$(EQUIV) SYNTH=$(SYNTH) python3 tools/eqcheck_job.py corr_channel $(EQUIV_NETLIST) \
		build/corr_channel/stages build/corr_channel/equiv

.PHONY: synth-corr_channel synth-coruh_corr equiv-corr_channel
