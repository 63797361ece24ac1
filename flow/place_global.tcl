set corners ss
source flow/setup.tcl
load_design floorplan

set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

check_supplies -floorplanning
save_stage global
