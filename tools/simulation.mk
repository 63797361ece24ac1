# NETLIST SIMULATION
# $(SIMULATE_NETLIST_ss) -f FILES.f --top BENCH --seed N runs a cut netlist with the SDF that its
# files name, on the late values at SS or the early ones at FF. The routed netlist has no
# timescale of its own, and the kit's timing checks take negative limits.
SIMULATE_NETLIST_ss = poppy sim --timescale 1ns/1ps -sdf_mtm max +neg_tchk
SIMULATE_NETLIST_ff = poppy sim --timescale 1ns/1ps -sdf_mtm min +neg_tchk

# NETLIST BENCH
# $(BUILD_NETLIST_BENCH) OBJ_DIR FILES.. compiles the top-level testbench with the routed
# netlist to OBJ_DIR/sim in Verilator. The gate latches of the generated cell models assign
# with <= in a combinational block (COMBDLY), which -Wno-fatal keeps a warning.
NETLIST_BENCH_THREADS ?= 4
BUILD_NETLIST_BENCH = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(NETLIST_BENCH_THREADS) \
  --build-jobs $(NETLIST_BENCH_THREADS) --top-module dscd_tb -o sim -Mdir
