# FLOORPLAN
set core_width 383.4                  ;# frozen outline, 7,100 sites
set core_height 191.7                 ;# 710 rows
set core_margin 1.08                  ;# die to core, a multiple of the row height
set macro_halo 2.0
set line_bank_start 0.0               ;# north row, from the core's west edge
set line_bank_gap 80.0                ;# between the two decoders' pairs
set line_bank_channel 20.0
set reorder_channel 14.0
set fifo_channel 20.0
set reformat_depth 50.0               ;# band above the reorder banks
set demux_width 14.0                  ;# strip at the west edge
set control_width 44.0                ;# APB and configuration at the south
set control_height 60.0

# ROUTING
set signal_layers M2-M7
# The detailed router keeps to these too. Its M1 jogs between two M2 tracks cross the V0 of a
# pin stub from above and below, which breaks rule V0.M1.AUX.3.
lassign [split $signal_layers -] bottom_layer top_layer
set clock_layers M4-M7

# ROUTING RESOURCES
set route_adjustment 0.25             ;# share of each layer's tracks held back in global route

# FILL
# Both flavours, since a gap beside an SLVT cell takes an SLVT filler.
set fillers {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}

# PLACEMENT
set place_density 0.65

# SCAN
set scan_chains 32

# CLOCK TREE
set clock_skew 60                     ;# ps, under the specification's 80 for routing
set hold_margin 10                    ;# ps

# SPARE CELLS
# One cluster is the mix below, in LVT as the logic around it. The ECO rounds of the released
# layouts used buffers for hold and slew, and the functional patch mostly inverters, AND, OR,
# AO and OA gates and XNORs for compares, so the mix leans on those.
set spare_mix {
  NAND2x1 2 NOR2x1 2 INVx1 2 AND2x2 2 OR2x2 1 AO21x1 1 OA21x2 1 AO22x1 1 AO32x1 1
  XNOR2x2 1 AND4x1 1 OR4x1 2 BUFx2 2 BUFx4 1 SDFHx1 1
}
set spare_flavour L
set spare_clusters 60                 ;# spread by each unit's share of cells
# Units that a late fix is most likely to touch get clusters on top of their share.
set spare_extra {u_pix_out 2 u_apb 1 u_demux 1 g_dec[0] 1 g_dec[1] 1}
set spare_tie_fanout 16               ;# inputs held by one tie cell

