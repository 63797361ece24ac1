source flow/setup.tcl
load_design placed

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK WIRES
# Trees are estimated on M5, whose resistance is well under the platform's clock figure.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well before the
# registers around them. Their clock pins come off the tree now and go onto register leaves
# after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend sram_clocks $iterm
      $iterm disconnect
    }
  }
}

# TREES
# SLVT buffers throughout, the trunk on a double-width, double-spacing rule.
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL \
  -apply_ndr root_only -max_skew $clock_skew

# Each SRAM gets a clock buffer of its own beside its clock pins, fed from the net two levels
# above the leaf buffer of the register nearest to the pins. The SRAM then sees about the same
# edge as before, one buffer ahead of its neighbours' registers, which eases hold into its
# inputs, and its pin takes a sharp edge from a short wire rather than the slow edge of an
# upper branch.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc upstream {net} {
  set driver [[$net getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    return [[$driver findITerm A] getNet]
  }
  return $net
}

# A register behind an inferred clock gate would hand its enable to the SRAM, so only registers
# whose clock reaches the OCC through buffers alone are candidates.
proc behind_gate {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [expr {![string match *.u_cell [string map {\\ {}} [$inst getName]]]}]
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set dsc_registers {}
foreach cell [all_registers -clock [get_clocks dsc_clk] -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {[[$inst getMaster] isBlock]} continue
  if {[behind_gate [[$inst findITerm CLK] getNet]]} continue
  lappend dsc_registers $inst
}

set sram_pins [dict create]
foreach iterm $sram_clocks {
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
}

set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set index 0
dict for {macro iterms} $sram_pins {
  lassign [centre [[lindex $iterms 0] getBBox]] x y
  set nearest ""
  set least 1e12
  foreach register $dsc_registers {
    lassign [centre [$register getBBox]] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $least} {
      set least $distance
      set nearest $register
    }
  }
  set feed [upstream [upstream [[$nearest findITerm CLK] getNet]]]

  set buffer [odb::dbInst_create $block $sram_buffer sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }

  # Just outside the macro's halo, level with the pin.
  set macro_box [[$block findInst $macro] getBBox]
  set dbu [$block getDefUnits]
  set offset [expr {int(3.0 * $dbu)}]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set bx [expr {[$macro_box xMin] - $offset - [$sram_buffer getWidth]}]
  } else {
    set bx [expr {[$macro_box xMax] + $offset}]
  }
  set core [$block getCoreArea]
  set bx [expr {max([$core xMin], min($bx, [$core xMax] - [$sram_buffer getWidth]))}]
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  incr index
}

# TIMING REPAIR
# Port budgets follow the tree once it stands, so the constraints are read again, into a fresh
# mode: the first named mode replaces the default one and drops its constraints, which would
# otherwise stand beside the new port delays.
set ::clock_tree_built 1
set_mode func
read_constraints func
estimate_parasitics -placement
# Setup repair leaves a clock that misses by over a tenth of its period to the RTL.
repair_timing -setup -within_reach
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_macros
check_supplies

# REPORTS
file mkdir $flow_dir/reports
report_clock_skew -digits 1 > $flow_dir/reports/clocked_skew.txt
report_clock_latency -digits 1 > $flow_dir/reports/clocked_latency.txt
report_design_area
save_stage clocked
