# Drivers, loads and derates shared by every mode (ps, fF)

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 10 [all_outputs]
set_load 4 [get_ports lane_o_*]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram macros have only a typical view, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Offset between the aclk and clk pins
# The top may bring aclk up to 15 ps early or late against clk at each
# instance. A late aclk costs setup into clk and hold into aclk, an early one
# setup into aclk and hold into clk, so each direction carries the whole
# offset on top of the core clock's uncertainty.
set aclk_offset 15
set_clock_uncertainty -setup [expr {28 + $aclk_offset}] -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -setup [expr {28 + $aclk_offset}] -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold [expr {8 + $aclk_offset}] -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + $aclk_offset}] -from [get_clocks clk] -to [get_clocks aclk]
