# FLOORPLAN
set core_utilization 0.53
set core_aspect 0.5                   ;# height over width
set core_margin 1.08                  ;# die to core, a multiple of the row height
set macro_halo 2.0
set line_bank_start 30.0              ;# north row, from the core's west edge
set line_bank_channel 20.0
set reorder_channel 14.0
set fifo_channel 20.0

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.60

# SCAN
set scan_chains 32
