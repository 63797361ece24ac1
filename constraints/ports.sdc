# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# COMPRESSED INPUT, WEST EDGE
set din_inputs [get_ports {din_data[*] din_valid din_sop}]
set_input_delay {*}[at_mean_arrival dsc_clk] -max 560 $din_inputs
set_input_delay {*}[at_mean_arrival dsc_clk] -min 0 $din_inputs
set_output_delay {*}[at_mean_arrival dsc_clk] -max 500 [get_ports din_ready]
set_output_delay {*}[at_mean_arrival dsc_clk] -min 0 [get_ports din_ready]

# PIXEL OUTPUT, EAST EDGE
set pix_inputs [get_ports {pix_line_start pix_frame_start}]
set pix_outputs [get_ports {pix_data[*] pix_de pix_hsync pix_vsync}]
set_input_delay {*}[at_mean_arrival pix_clk] -max 700 $pix_inputs
set_input_delay {*}[at_mean_arrival pix_clk] -min 0 $pix_inputs
set_output_delay {*}[at_mean_arrival pix_clk] -max 760 $pix_outputs
set_output_delay {*}[at_mean_arrival pix_clk] -min 0 $pix_outputs

# APB, SOUTH EDGE
# The mode file names the clock that runs the pclk domain (scan_clk in capture).
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}[at_mean_arrival $apb_clock] -max 4000 $apb_inputs
set_input_delay {*}[at_mean_arrival $apb_clock] -min 0 $apb_inputs
set_output_delay {*}[at_mean_arrival $apb_clock] -max 4000 $apb_outputs
set_output_delay {*}[at_mean_arrival $apb_clock] -min 0 $apb_outputs

# SCAN DATA, SOUTH EDGE
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_out[*]}]

# RESETS
# The raw resets are asynchronous and reach only reset synchronizers and OCC flops.
# Bounded to one dsc_clk period, so assertion lands in every domain within a cycle; no hold check.
foreach reset {dsc_rst_n pix_rst_n presetn} {
  set_max_delay 1250 -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}
