# CLOCKS
# Each clock stands on its own port in every mode; the OCC gates and the pclk test mux are
# selected by case analysis in the mode files, so no generated clock is needed.
create_clock -name dsc_clk -period 1250 [get_ports dsc_clk]
create_clock -name pix_clk -period 1683.5 [get_ports pix_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# UNCERTAINTY
set_clock_uncertainty -setup 37.5 [get_clocks dsc_clk]
set_clock_uncertainty -setup 50.5 [get_clocks pix_clk]
set_clock_uncertainty -setup 300 [get_clocks {pclk scan_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take twice the cells' derate.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
