# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set lef_dir $env(PLATFORM_DIR)/lef

set_thread_count $env(THREADS)

# LIBRARIES
# LVT first, since the first library gives the flops their base flavour; SLVT where speed pays.
set cell_libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend cell_libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
# The port driver of the constraints is an RVT buffer; its library is read for timing alone.
lappend cell_libraries {*}[glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
set macro_libraries {}
foreach macro {fakeregfile_64x64 fakeram7_256x256 fakeram_256x128} {
  lappend macro_libraries $lib_dir/$macro.lib
}

# Weak cells as the platform bars them, flops without a scan twin (DFFHQx4, the falling-edge ones),
# the scan flops themselves, which the layout swaps in, latches and the RVT port driver.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN*
  SDF* DHL* DLL*
  *_ASAP7_75t_R
}
read_liberty -dont_use $dont_use {*}$cell_libraries {*}$macro_libraries

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeregfile_64x64 fakeram7_256x256 fakeram_256x128} {
  read_lef $lef_dir/$macro.lef
}

# RTL
read_rtl -top dscd -ignore_assertions {*}$rtl_files

# UNITS
# Each unit is built apart and written flat with its path on every cell, so that placement
# regions can gather a unit's logic and not only its registers, and cells count by unit.
set_keep_hierarchy {dscd_demux dscd_demux_check dscd_slice_dec dscd_reformat dscd_pix_cdc dscd_pix_out dscd_apb dscd_cfg_sync dscd_occ}

# REGISTERS
# Registers stay as written, also constant and equal ones, so that sign-off's
# register-by-register check of the layout against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates and clock muxes of the wrappers are kept as instantiated, also where always enabled.
set_dont_touch [get_cells -hierarchical {*.u_cell *.u_select_inv}]

# CLOCK GATING
# Register banks with a common enable get an SLVT integrated clock gate. Synthesis leaves the
# multiplexer where the enable arrives late, as in the reconstruction and QP loops. The gates' test
# enable is tied low here and moved to scan_en with the swap to scan flops.
set_clock_gating -cells ICGx2_ASAP7_75t_SL

# SYNTHESIS
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_cell_usage -flat > $out_dir/cell_usage_flat.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/synth.v
