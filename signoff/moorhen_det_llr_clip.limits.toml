# Moorhen-DET detector macro with the LLR clip level, built as a functional ECO on the released block: the specification's limits, unchanged.
kind = "block"
kit = "asap7"

# About 50,000 placed cells are planned; synthesis settings alone move the count by half.
cells = 100000

# clk and aclk come from one source, 2:1, with aligned rising edges.
related_clocks = [["clk", "aclk"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR drop is judged with these SRAM powers.
[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram7_64x28 = 1.0
fakeram7_256x32 = 1.0

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

# Clocks, scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# West and east edges abut the neighbor instances.
[[timing.port]]
name = ["lane_i_*"]
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["lane_o_*"]
modes = ["func"]
output_ns = [0.0, 0.330]

# North edge to the LDPC decoder
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

# South edge: AXI4-Lite on aclk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.945]
output_ns = [0.0, 0.945]

# South edge: core reset and scan pins in functional mode, budgeted as the north edge
[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads, every mode
[[timing.port]]
name = ["lane_o_*"]
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained throughput: two bits per cycle at 1.06 GHz
[[goal]]
figure = "bench_llr_bits_per_cycle"
min = 2.0

[[goal]]
figure = "throughput_gbps"
value = "bench_llr_bits_per_cycle / period_ns"
min = 2.12

# Outline fixed at RTL freeze: 136.080 x 204.120 um, aspect 1.5, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 27777.0
