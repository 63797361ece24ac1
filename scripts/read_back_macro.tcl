set handoff $env(HANDOFF_DIR)
set corner $env(CORNER)
set mode $env(MODE)
set out $env(OUT_DIR)
set lef_dir $env(PLATFORM_DIR)/lef
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
file mkdir $out
source scripts/read_back_ports.tcl

# TOP NETLIST
# Every port of the block's netlist goes to a top port of the same name.
set stream [open $handoff/dscd.v]
set names {}
set declarations {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend names $name
    lappend declarations "  $direction $range $name;"
  } elseif {[llength $names] && [regexp {^\s*(wire|[A-Za-z_]\S*\s+\S+\s*\()} $line]} {
    break
  }
}
close $stream
if {![llength $names]} {
  error "no port declarations in $handoff/dscd.v"
}
set top $out/dscd_top.v
set stream [open $top w]
puts $stream "module dscd_top ([join $names {, }]);"
puts $stream [join $declarations \n]
puts $stream "  dscd u_dscd ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $stream "endmodule"
close $stream

# LIBRARIES
# The port driver of the budgets comes from the RVT buffers, as in the block's constraints.
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $handoff/dscd.lef
# MODEL names another model, for the check's bad case.
set model_lib [expr {[info exists env(MODEL)] ? $env(MODEL) : "$handoff/dscd_${mode}_$corner.lib"}]
read_liberty $model_lib
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_[string toupper $corner]_nldm_*.lib*]
read_verilog $top
link_design dscd_top

# MACRO
set block [ord::get_db_block]
set inst [$block findInst u_dscd]
set master [$inst getMaster]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set margin 20.0
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 5 5 [expr {$width + 2 * $margin - 5}] [expr {$height + 2 * $margin - 5}]] -site asap7sc7p5t
place_inst -name u_dscd -location [list $margin $margin] -status FIRM
set box [$inst getBBox]
puts [format "MACRO %s master %s, class %s, %.3f x %.3f um, placed at (%.3f, %.3f) to (%.3f, %.3f)" \
  [$inst getName] [$master getName] [$master getType] $width $height \
  [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]

# PINS
set kinds {}
set signals 0
set unconnected {}
foreach mterm [$master getMTerms] {
  dict incr kinds "[$mterm getSigType] [$mterm getIoType]"
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr signals
  if {[[$inst findITerm [$mterm getName]] getNet] eq "NULL"} {
    lappend unconnected [$mterm getName]
  }
}
puts "MACRO [llength [$master getMTerms]] LEF pins: [join [lmap {kind count} $kinds {string cat $count " " $kind}] {, }]"
puts "MACRO [llength $unconnected] signal pins without a top net [lrange $unconnected 0 4]"
set ports [llength [get_ports *]]
puts "MACRO $ports top ports"

# TIMING ARCS
set cell [get_lib_cells */dscd]
set roles {}
foreach arcs [$cell timing_arc_sets] {
  dict incr roles [$arcs role]
}
puts "MACRO [llength [$cell timing_arc_sets]] arc sets: [join [lmap {role count} $roles {string cat $count " " $role}] {, }]"

# PATHS THROUGH THE MACRO
# The top's budgets from the mode's SDC, first alone, then with the SDC that goes with the
# model (the block's derate and its port exceptions through the block's pins).
write_port_constraints $handoff/dscd_$mode.sdc $out/top_${mode}_$corner.sdc 1
read_sdc $out/top_${mode}_$corner.sdc
report_checks -from [get_ports {din_data[0]}] -path_delay min_max -digits 1 > $out/macro_${mode}_$corner.din.txt
report_checks -to [get_ports {pix_data[0]}] -path_delay min_max -digits 1 > $out/macro_${mode}_$corner.pix.txt
report_ports macro_bare_${mode}_$corner $out $mode

# The top's own on-chip variation on its cells, the port drivers among them, as the block's
# constraints set it. The flat netlist is timed with that derate on the same drivers.
set derates 0
set stream [open $handoff/dscd_$mode.sdc]
set block_sdc [read $stream]
close $stream
foreach line [split $block_sdc \n] {
  if {[regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
    eval $line
    incr derates
  }
}
if {$derates != 2} {
  error "dscd_$mode.sdc holds $derates block-wide derates, not an early and a late one"
}

# MODEL_SDC names another model SDC, for the check's bad case. A line that matches nothing or
# does nothing stops the session.
set ::dscd_instance u_dscd
set model_sdc [expr {[info exists env(MODEL_SDC)] ? $env(MODEL_SDC) : "$handoff/dscd_${mode}_model.sdc"}]
sta::redirect_string_begin
set failed [catch {read_sdc $model_sdc} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  error $result
}
if {[regexp {not found|does nothing|Error|Warning} $messages]} {
  error "[file tail $model_sdc] does not read cleanly"
}
report_ports macro_${mode}_$corner $out $mode

if {[llength $unconnected] || $ports != $signals} {
  error "the macro's pins and the top's ports do not agree"
}
