# NETLIST SIMULATION
# $(SIMULATE_NETLIST_ss) -f FILES.f --top BENCH --seed N runs a cut netlist with the SDF that its
# files name, on the late values at SS or the early ones at FF. The routed netlist has no
# timescale of its own, and the kit's timing checks take negative limits.
SIMULATE_NETLIST_ss = poppy sim --timescale 1ns/1ps -sdf_mtm max +neg_tchk
SIMULATE_NETLIST_ff = poppy sim --timescale 1ns/1ps -sdf_mtm min +neg_tchk
