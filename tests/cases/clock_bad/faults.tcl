set block [ord::get_db_block]
read_lef $lef_dir/asap7sc7p5t_28_SRAM_1x_220121a.lef

# One scan flop off its clock net.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    puts "fault: [$inst getName] has no clock"
    break
  }
}

# An inverter of the SRAM-threshold flavor, which has no timing view here.
odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_SRAM] fault_inverter
