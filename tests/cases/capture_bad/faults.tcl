# The PLL-side gate of the dsc_clk controller loses its enable, so its gating path is gone.
set block [ord::get_db_block]
[[$block findInst u_occ_dsc.u_pll_gate.u_cell] findITerm ENA] disconnect
puts "fault: u_occ_dsc.u_pll_gate.u_cell/ENA disconnected"
