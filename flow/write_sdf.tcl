set corner $env(CORNER)
set corners [list $corner]
source flow/setup.tcl
read_db $flow_dir/final.odb

# No mode is read: case analysis would leave the arcs from test_mode and scan_en at zero.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# DELAYS
# From the views' extraction, one corner a session as for the timing views.
read_spef -corner $corner $flow_dir/views/dscd_$corner.spef
file mkdir $flow_dir/sdf
write_sdf -corner $corner -divider / -digits 1 -compute_unused_arcs $flow_dir/sdf/dscd_$corner.sdf
