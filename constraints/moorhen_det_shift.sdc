# Moorhen-DET scan shift (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks, both at 200 MHz from one source
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name aclk -period 5000 [get_ports aclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source constraints/moorhen_det_common.sdc

# Every port at 2 ns, each on the clock of the logic behind it. scan_en is
# timed like the other inputs rather than held high, so that its paths into
# every scan enable and clock gate test enable are checked, and the capture
# cycles (scan_en low) are timed at 200 MHz as well.
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {lane_i_* rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {lane_o_* llr_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set axi_clock [at_mean_arrival aclk]
set axi_inputs [get_ports {s_axi_aresetn s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready scan_in[7]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid scan_out[7]}]
set_input_delay {*}$axi_clock -max 2000 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 2000 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs
