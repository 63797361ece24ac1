# TOOLS
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
export PLATFORM_DIR THREADS

TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)

# SYNTHESIS
# $(SYNTHESIZE) OUT_DIR SDC RTL_FILES..
SYNTHESIZE = gatesyn tools/synth.tcl
# $(SYNTH_SUMMARY) LOG prints the size and slack lines of a synthesis log.
SYNTH_SUMMARY = grep -E "FLOW-040|^cells|^area|worst slack"

# LAYOUT
# $(LAYOUT) SCRIPT runs one stage script in a fresh session; the log goes beside the stage's database.
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# SIMULATION
# $(SIMULATE) -f FILES.f --top BENCH --seed N compiles and runs; exit 1 on an error of the bench.
SIMULATE = poppy sim

# EQUIVALENCE
# $(EQUIVALENCE) FLOW_DIR NETLIST RTL_FILES.. proves a layout's netlist against the RTL.
EQUIVALENCE = tools/equivalence.sh
