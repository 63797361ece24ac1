# gatesyn script: gatesyn tools/synth_patch.tcl OUT_DIR PATCH.v CELLS_FILE
# Maps the logic of a metal-only ECO onto the cell types that stand as spares, for area.

set out_dir [lindex $argv 0]
set patch_file [lindex $argv 1]
set cells_file [lindex $argv 2]
set lib_dir $env(PLATFORM_DIR)/lib/NLDM

set_thread_count 1

# LIBRARIES
# Only the spare cells may be used, and no tie cell: a constant comes from the spares' own ties.
set spare_cells [split [string trim [read [open $cells_file]]]]
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
read_liberty {*}$libraries
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_name $cell]
  if {$name ni $spare_cells} {
    lappend barred $name
  }
}
set_dont_use $barred

# RTL AND SYNTHESIS
read_rtl -top eco_patch $patch_file
synthesize -goal area
report_cell_usage > $out_dir/patch_cells.txt
write_netlist -flat $out_dir/patch_mapped.v
