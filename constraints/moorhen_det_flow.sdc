# Functional constraints as the flow reads them

source constraints/moorhen_det_func.sdc

# scan_en is left free in placement and repair, so that the shift paths get
# their hold buffers from the same runs.
unset_case_analysis [get_ports scan_en]

# Sign-off holds scan_en constant in both modes, so no path from it is timed
# there. The flow budgets it at the clock edge. At 470 ps its tree into the
# scan enables and the clock gates missed by up to 32 ps, which setup repair
# at global routing chased for 2,600 iterations in run 10.
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
