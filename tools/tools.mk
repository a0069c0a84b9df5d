# Tools of the flow, included by the Makefile

THREADS ?= 4

# Synthesis
SYNTH := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_REF_CMD = $(SYNTH) ref

# Layout
PNR := laypnr
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
PNR_CMD = $(PNR) -threads $(THREADS) -no_splash -exit
PNR_NETLIST_SCRIPT := tools/write_netlist.tcl
PNR_CHECK_SCRIPT := tools/place_checks.tcl

# Messages of the layout tool that fail a placed level
PNR_CHECK_FAIL := unconstrained endpoint| not found\.|does nothing|^\[ERROR|^CHECK FAIL

# Simulation
SIM := poppy
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)
SIM_ELAB_CMD = $(SIM) sim --lint-only
# Four-state runs of the project's own checks, netlists without cell delays
export SIM_RUN_CMD = $(SIM) sim -nospecify --threads $(THREADS) --build-threads $(THREADS)

# Equivalence
EQUIV := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
EQUIV_CMD = tools/eqcheck/run.sh
export EQUIV_BUDGET_S ?= 1800

# A small combinational module mapped onto the cells of the given Liberty
# files alone, for an ECO on spare cells: top, Liberty files, netlist, source
synth_map = $(SYNTH) --top $(1) $(addprefix --lib ,$(2)) --threads 1 -o $(3) $(4)
