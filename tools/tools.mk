# ============================================================================
# tools.mk    Command lines of the synthesis and layout tools
# ============================================================================

# Threads and cores
THREADS ?= 6
CPUS    ?= 0-5
PIN     := taskset -c $(CPUS)

# Synthesis, driven by tools/synth.tcl
SYNTH_CMD = $(PIN) gatesyn --run-record $(1).run.json tools/synth.tcl

# Layout, one session per stage script
PNR_CMD = $(PIN) laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(2) $(1)

# Parasitics of a routed DEF, by OpenRCX in the open database tool
EXTRACT_CMD = $(PIN) openroad -threads $(THREADS) -no_init -no_splash -exit

# Flat timing of the whole hierarchy, by OpenSTA. Under the scan enable's
# case analysis the layout tool's timer took some conditional arcs of the
# complex gates up to half again slower than OpenSTA and sign-off, on the
# same netlist, parasitics and constraints (run r050).
FLAT_CMD = $(PIN) sta -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1

# Pictures, from DEF in the open database viewer
IMAGE_CMD = QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_init -no_splash -exit -gui $(1) > $(2) 2>&1

# Simulation
SIM_CMD = $(PIN) poppy sim

# Four-state simulation on two threads. Netlists run with the PDK cell
# models and without their specify blocks.
SIM_THREADS ?= 2
SIM_OPTIONS  = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 --timescale 1ns/1ps
SIM_RUN      = $(SIM_CMD) $(SIM_OPTIONS) --top $(1) $(2)
GATE_SIM_RUN = $(SIM_CMD) $(SIM_OPTIONS) -nospecify --top $(1) $(2)

# Macro of a bench, NAME or NAME=VALUE
SIM_DEFINE = +define+$(1)

# Equivalence of a netlist with the RTL, by tools/equiv.sh. Every clock of
# the level is listed. The scan enable is held low, so the scan outputs are
# left out of both designs.
EQUIV_WALL ?= 1200
EQUIV_CLOCKS_mde_partition := clk
EQUIV_CLOCKS_mde_top       := clk clk_reg
EQUIV_HELD                 := scan_en=0
EQUIV_REMOVED_PORTS        := scan_out
EQUIV_RUN = CPUS=$(CPUS) EQUIV_SOURCE=$(1) EQUIV_CLOCKS='$(EQUIV_CLOCKS_$(LEVEL))' EQUIV_HELD='$(EQUIV_HELD)' \
            EQUIV_REMOVED_PORTS='$(EQUIV_REMOVED_PORTS)' EQUIV_REGISTERS='$(EQUIV_REGISTERS)' \
            EQUIV_WALL=$(EQUIV_WALL) bash tools/equiv.sh

# Layout tool settings that the stage scripts call by name
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# Layout tool commands of the functional ECO of release 1.1, run at commit
# 23b8ee8
ECO_HOOKS := tools/eco_hooks.tcl

# Proof attempts of the mutant survivors: the simulator of the probes, one
# thread each, since the attempts are pinned one to a core, and the
# libraries that the equivalence check of a mutated copy maps to
PROOF_SIM  = poppy sim --threads 1 --build-threads 1 --seed 1 --timescale 1ns/1ps
PROOF_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
