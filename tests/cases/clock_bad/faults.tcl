set block [ord::get_db_block]
read_lef $lef_dir/asap7sc7p5t_28_SRAM_1x_220121a.lef

# One dsc_clk flop of decoder 0 off its clock net.
foreach inst [$block getInsts] {
  if {[string match {g_dec\[0\]*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}

# An inverter swapped for the SRAM-threshold flavor, which has no timing view here.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "INVx1_ASAP7_75t_L"} {
    $inst swapMaster [[ord::get_db] findMaster INVx1_ASAP7_75t_SRAM]
    break
  }
}
