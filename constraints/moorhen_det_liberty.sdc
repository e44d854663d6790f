# Moorhen-DET boundary for its Liberty views (ps, fF)

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name aclk -period 1886 [get_ports aclk]

# scan_en has no case analysis, so that it gets setup and hold arcs into
# every scan enable and clock gate test enable. The other arcs are the
# functional ones whatever scan_en is. Those of scan_in and scan_out belong to
# the chain ends, which nothing on scan_en selects, so they hold in shift too.

# Loads of the nominal check. write_liberty.tcl measures its own.
set_load 10 [all_outputs]
set_load 4 [get_ports lane_o_*]

# The inputs have no driving cell, because write_timing_model would add the
# clock port's driver to every arc (about 25 ps). Port delays, uncertainty and
# derates belong to the top.
