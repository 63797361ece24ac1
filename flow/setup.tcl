set flow_dir $env(FLOW_DIR)
set platform_dir $env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
source flow/settings.tcl

# TECHNOLOGY AND CELLS
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
set macros {fakeregfile_64x64 fakeram7_256x256 fakeram_256x128}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}

# LIBRARIES
# Slow corner for setup, fast for hold. The RVT buffers serve only as the port driver.
if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    }
  }
  read_liberty -corner $corner {*}[glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*]
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

proc load_design {stage} {
  global flow_dir
  read_db $flow_dir/$stage.odb
  read_sdc constraints/func.sdc
  source $::platform_dir/setRC.tcl
}

proc save_stage {stage} {
  global flow_dir
  write_db $flow_dir/$stage.odb
  write_def $flow_dir/$stage.def
  write_verilog $flow_dir/$stage.v
}

# CELL USE
# As in synthesis, less the scan flops that the swap brings in.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* *_ASAP7_75t_R}
