# Moorhen-DET boundary for its Liberty views (ps, fF)

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name aclk -period 1886 [get_ports aclk]

# Scan shift is off in functional operation, so scan_en and scan_in get no arcs.
set_case_analysis 0 [get_ports scan_en]

# Loads
set_load 10 [all_outputs]
set_load 4 [get_ports lane_o_*]

# The inputs have no driving cell, because write_timing_model would add the
# clock port's driver to every arc (about 25 ps). Port delays, uncertainty and
# derates belong to the top.
