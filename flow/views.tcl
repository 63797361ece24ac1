set ::clock_tree_built 1
set corner $env(CORNER)
set corners [list $corner]
source flow/setup.tcl
load_design final
set views $flow_dir/views
file mkdir $views

# One corner a session: with several loaded, every timing view takes the slow clock-to-output.
extract_wires $platform_dir/rcx_patterns.rules
write_spef $views/dscd_$corner.spef
write_timing_model -library_name dscd_$corner $views/dscd_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef $views/dscd.lef
  write_verilog $views/dscd.v
  write_sdc $views/dscd_func.sdc
}
