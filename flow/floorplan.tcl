source flow/setup.tcl

read_verilog $flow_dir/synth/synth.v
link_design dscd
read_constraints func
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {round($value * $::dbu)} }

# MACROS BY ROLE
# Instance names follow the wrappers: decoder, then macro or bank index. The database keeps the
# brackets of these flattened names escaped.
set line_banks {}
set reorder_banks {}
set fifo_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {g_dec\[(\d)\]\.g_\w+\[(\d)\]} $name -> decoder index]} continue
  switch $master {
    fakeram7_256x256 { dict set line_banks $decoder $index $inst }
    fakeram_256x128 { dict set reorder_banks $decoder $index $inst }
    fakeregfile_64x64 { dict set fifo_macros $decoder $index $inst }
  }
}

# OUTLINE
# The outline was fixed at RTL freeze and is set as figures. Utilization follows from what the
# core holds, and the floorplan check reports it.
set row_height 0.270
set site_width 0.054
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "FLOORPLAN cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set margin $core_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# NORTH ROW: LINE BANKS
# Each decoder's two banks face each other across a channel, so their data pins meet there.
# S puts the pins on the east side, FS on the west; both bring clock, control and address to
# the lower end, next to the logic band. The row starts at the core's west edge, and the two
# pairs stand apart by a gap that both decoders fill, since the decoders need more room than
# the logic band under their banks holds.
set bank_width 33.25
set bank_height 84.0
# Each macro moves by up to a track so that its pins fall on the routing grid, so the north row
# starts a little below the core's top edge.
set top [expr {$margin + $core_height - $bank_height - 0.2}]
set x [expr {$margin + $line_bank_start}]
foreach decoder {0 1} {
  place_macro -macro_name [[dict get $line_banks $decoder 0] getName] -location [list $x $top] -orientation R180
  set x [expr {$x + $bank_width + $line_bank_channel}]
  place_macro -macro_name [[dict get $line_banks $decoder 1] getName] -location [list $x $top] -orientation MX
  set x [expr {$x + $bank_width + $line_bank_gap}]
}
set north_row_end [expr {$x - $line_bank_gap}]
set gap_west [expr {$margin + $line_bank_start + 2 * $bank_width + $line_bank_channel}]
set gap_middle [expr {$gap_west + $line_bank_gap / 2}]

# SOUTH ROW, EAST END: REORDER BANKS
# Two facing pairs, flush with the east edge: FN puts the pins on the east side, N on the west,
# both with clock, control and address at the upper end. The write logic sits in the channels.
set reorder_width 16.72
set reorder_height 84.0
set x [expr {$margin + $core_width - (4 * $reorder_width + 2 * $reorder_channel + 2 * $macro_halo)}]
set reorder_start $x
foreach decoder {0 1} {
  place_macro -macro_name [[dict get $reorder_banks $decoder 0] getName] -location [list $x $margin] -orientation MY
  set x [expr {$x + $reorder_width + $reorder_channel}]
  place_macro -macro_name [[dict get $reorder_banks $decoder 1] getName] -location [list $x $margin] -orientation R0
  set x [expr {$x + $reorder_width + 2 * $macro_halo}]
}

# LOGIC BAND
# The demultiplexer takes a strip at the west edge and the control units a block at the south
# between the decoders; the rest of the band under the north row, west of the reorder banks, is
# halved between the decoders, each with its half of the gap between the line-bank pairs.
set band_top [expr {$top - $macro_halo}]
set split [expr {($margin + $demux_width + $reorder_start - $macro_halo) / 2}]
set control_west [expr {$split - $control_width / 2}]
set control_east [expr {$split + $control_width / 2}]
set control_top [expr {$margin + $control_height}]

# SOUTH ROW: RATE-BUFFER FIFOS
# Each decoder's three at the south of its part of the band, pins facing west toward the
# demultiplexer that writes them, with a channel on the pin side of each macro.
set fifo_width 8.36
foreach decoder {0 1} {
  set x [expr {($decoder ? $control_east : $margin + $demux_width) + $fifo_channel}]
  foreach index {0 1 2} {
    place_macro -macro_name [[dict get $fifo_macros $decoder $index] getName] -location [list $x $margin] -orientation R0
    set x [expr {$x + $fifo_width + $fifo_channel}]
  }
}

check_macros

# CHANNEL MOUTHS
# Soft blockages at the mouths of the line-bank channels keep global placement from filling
# the wiring's way in; detailed placement may still use them.
set mouth_depth 8.0
foreach decoder {0 1} {
  set west [[dict get $line_banks $decoder 0] getBBox]
  set east [[dict get $line_banks $decoder 1] getBBox]
  set blockage [odb::dbBlockage_create $block [$west xMax] [expr {[$west yMin] - [um $mouth_depth]}] \
    [$east xMin] [$west yMin]]
  $blockage setSoft
}

# PLACEMENT REGIONS
# Regions draw a unit's cells to their place along the data flow. Boxes in microns.
proc unit_region {name prefixes boxes} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach {x0 y0 x1 y1} $boxes {
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        $group addInst $inst
        break
      }
    }
  }
}

set core_top [expr {$margin + $core_height}]
set core_east [expr {$margin + $core_width}]
set reorder_top [expr {$margin + $reorder_height + $macro_halo}]
set demux_east [expr {$margin + $demux_width}]
set demux_top [expr {$margin + $core_height / 2}]

# Global placement keeps other cells out of a region, so the regions tile the logic band.
unit_region demux {u_demux.} [list $margin $margin $demux_east $demux_top]
unit_region control {u_apb. u_cfg_sync.} [list $control_west $margin $control_east $control_top]
unit_region decoder0 {g_dec[0].u_dec.} [list \
  $demux_east $margin $control_west $band_top \
  $margin $demux_top $demux_east $band_top \
  $control_west $control_top $split $band_top \
  [expr {$gap_west + $macro_halo}] $band_top $gap_middle $core_top]
unit_region decoder1 {g_dec[1].u_dec.} [list \
  $control_east $margin [expr {$reorder_start - $macro_halo}] $band_top \
  $split $control_top $control_east $band_top \
  $gap_middle $band_top [expr {$gap_west + $line_bank_gap - $macro_halo}] $core_top]

# The reformatter and the pixel FIFO, whose storage is written in dsc_clk, just above the
# reorder banks; the output stage north of them beside the east pins.
set reformat_top [expr {$reorder_top + $reformat_depth}]
unit_region reformat {u_reformat. u_pix_cdc.} [list $reorder_start $reorder_top $core_east $reformat_top]
unit_region pixel {u_pix_out.} [list [expr {$north_row_end + $macro_halo}] $reformat_top $core_east $core_top]

# PINS
# Compressed input in the southern half of the west edge, pixels and their strobes on the east
# edge above the reorder banks, APB, test and the other clocks along the south edge.
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set centre [expr {$die_width / 2}]
set_io_pin_constraint -region left:[expr {$margin}]-[expr {$die_height / 2}] \
  -pin_names {din_data[*] din_valid din_sop din_ready}
set_io_pin_constraint -region right:${reorder_top}-[expr {$die_height - $margin}] \
  -pin_names {pix_data[*] pix_de pix_hsync pix_vsync pix_line_start pix_frame_start pix_clk pix_rst_n}
set_io_pin_constraint -region bottom:[expr {$centre - 45}]-[expr {$centre + 45}] \
  -pin_names {paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr irq dsc_rst_n presetn}
# The clock roots in the middle of the south edge, which keeps the dsc_clk tree's span least,
# with pclk and scan_clk just west of dsc_clk, toward the control block that they clock.
set root $centre
set_io_pin_constraint -region bottom:[expr {$root - 1}]-[expr {$root + 1}] -pin_names dsc_clk
set_io_pin_constraint -region bottom:[expr {$root - 11}]-[expr {$root - 9}] -pin_names pclk
set_io_pin_constraint -region bottom:[expr {$root - 16}]-[expr {$root - 14}] -pin_names scan_clk
set_io_pin_constraint -region bottom:[expr {$margin + 10}]-[expr {$centre - 46}] \
  -pin_names {scan_in[*] scan_en test_mode}
set_io_pin_constraint -region bottom:[expr {$centre + 46}]-[expr {$reorder_start - $macro_halo}] \
  -pin_names {scan_out[*]}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# ROWS AND TAPS
# Halos are kept free of rows by the tap step.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# CLOCK ROOTS
# Each OCC, with its gates, mode synchronizer and pulse controller, and the pclk mux stand fixed
# beside their clock pin, so that each tree starts where its clock enters: in the row nearest
# the pin, from the pin's x on, clear of taps. Left free, the OCC's flops followed scan_en and
# test_mode across the die.
proc place_at_pin {pin cells} {
  global block
  set box [[$block findBTerm $pin] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Rows within 20 um of the pin's x, nearest first.
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$pin_x < [$row_box xMin] - 20000 || $pin_x > [$row_box xMax] + 20000} continue
    lappend rows [list [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}] $row]
  }
  set rows [lmap item [lsort -integer -index 0 $rows] { lindex $item 1 }]

  set insts {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $cells {
      if {[string match $pattern $name]} {
        lappend insts $inst
        break
      }
    }
  }

  # Left to right from the pin's x, or as near it as the row's end allows, clear of fixed
  # cells; a full row hands over to the next.
  set needed 0
  foreach inst $insts {
    incr needed [expr {[[$inst getMaster] getWidth] + 2 * [[[lindex $rows 0] getSite] getWidth]}]
  }
  set rows [lassign $rows row]
  set start 1
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    while {1} {
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      if {$start} {
        set taken {}
        foreach other [$block getInsts] {
          set other_box [$other getBBox]
          if {[$other getPlacementStatus] in {FIRM LOCKED} && [$other_box yMin] < [$row_box yMax] && [$other_box yMax] > [$row_box yMin]} {
            lappend taken [$other_box xMin] [$other_box xMax]
          }
        }
        set x [expr {max(min(max($pin_x, [$row_box xMin] + 10 * $site), [$row_box xMax] - $needed), [$row_box xMin])}]
        set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site * $site}]
        set start 0
      }
      set moved 1
      while {$moved} {
        set moved 0
        foreach {x0 x1} $taken {
          if {$x0 < $x + $width && $x1 > $x} {
            set x [expr {[$row_box xMin] + ($x1 - [$row_box xMin] + $site - 1) / $site * $site}]
            set moved 1
          }
        }
      }
      if {$x + $width <= [$row_box xMax]} break
      set rows [lassign $rows row]
      set start 1
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    lappend taken $x [expr {$x + $width}]
    incr x [expr {$width + $site}]
  }
}

place_at_pin dsc_clk {u_occ_dsc.*}
place_at_pin pclk {u_pclk_mux.*}
place_at_pin pix_clk {u_occ_pix.*}

# POWER GRID
source flow/power_grid.tcl

# SCAN FLOPS
source flow/scan_swap.tcl
check_supplies -floorplanning

report_design_area
save_stage floorplan
