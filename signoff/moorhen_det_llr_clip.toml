include = "signoff/moorhen_det_llr_clip.limits.toml"
design = "eco/llr_clip/design.json"
patience = 4

# The ECO starts from the base block's final database, the ECO stage's block
# (mk/llr_clip_layout.mk, LLR_CLIP_START).
[vars]
start = "build/flow/results/asap7/moorhen_det/eco/6_final.odb"

[files]
synth = "build/flow/results/asap7/moorhen_det/llr_clip_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/moorhen_det/llr_clip/6_final.odb"
gds = "build/flow/results/asap7/moorhen_det/llr_clip/6_final.gds"

# Functional mode first: the throughput goal divides by its clock's period.
[[mode]]
name = "func"
sdc = ["constraints/moorhen_det_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/moorhen_det_shift.sdc"]

# The kit ships stubs or a write-ORing model for these macros.
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout; the RTL declares the scan ports with scan_out tied low"

# Everything of the base block but the patch's cone stays as it was.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the LLR clip ECO removes the gates of the old D cones that drive nothing once the changed registers take their new cones (placement), and adds the new registers, each on an existing leaf of its clock (clock_tree)"
except = []

# Supply feed for the drop check: a bump every 50 um on each rail, VSS offset
# by half a pitch, each feeding the M9 strap beneath it over the 16 um of its
# pad (three points 6 um apart). The sites are those of ir_estimate.tcl.
[power]
sources.VDD = [
  ["M9", 6.080, 19.000], ["M9", 6.080, 25.000], ["M9", 6.080, 31.000], ["M9", 6.080, 69.000],
  ["M9", 6.080, 75.000], ["M9", 6.080, 81.000], ["M9", 6.080, 119.000], ["M9", 6.080, 125.000],
  ["M9", 6.080, 131.000], ["M9", 6.080, 169.000], ["M9", 6.080, 175.000], ["M9", 6.080, 181.000],
  ["M9", 54.080, 19.000], ["M9", 54.080, 25.000], ["M9", 54.080, 31.000], ["M9", 54.080, 69.000],
  ["M9", 54.080, 75.000], ["M9", 54.080, 81.000], ["M9", 54.080, 119.000], ["M9", 54.080, 125.000],
  ["M9", 54.080, 131.000], ["M9", 54.080, 169.000], ["M9", 54.080, 175.000], ["M9", 54.080, 181.000],
  ["M9", 102.080, 19.000], ["M9", 102.080, 25.000], ["M9", 102.080, 31.000], ["M9", 102.080, 69.000],
  ["M9", 102.080, 75.000], ["M9", 102.080, 81.000], ["M9", 102.080, 119.000], ["M9", 102.080, 125.000],
  ["M9", 102.080, 131.000], ["M9", 102.080, 169.000], ["M9", 102.080, 175.000], ["M9", 102.080, 181.000],
]
sources.VSS = [
  ["M9", 26.080, 44.000], ["M9", 26.080, 50.000], ["M9", 26.080, 56.000], ["M9", 26.080, 94.000],
  ["M9", 26.080, 100.000], ["M9", 26.080, 106.000], ["M9", 26.080, 144.000], ["M9", 26.080, 150.000],
  ["M9", 26.080, 156.000], ["M9", 26.080, 194.000], ["M9", 26.080, 200.000], ["M9", 82.080, 44.000],
  ["M9", 82.080, 50.000], ["M9", 82.080, 56.000], ["M9", 82.080, 94.000], ["M9", 82.080, 100.000],
  ["M9", 82.080, 106.000], ["M9", 82.080, 144.000], ["M9", 82.080, 150.000], ["M9", 82.080, 156.000],
  ["M9", 82.080, 194.000], ["M9", 82.080, 200.000], ["M9", 130.080, 44.000], ["M9", 130.080, 50.000],
  ["M9", 130.080, 56.000], ["M9", 130.080, 94.000], ["M9", 130.080, 100.000], ["M9", 130.080, 106.000],
  ["M9", 130.080, 144.000], ["M9", 130.080, 150.000], ["M9", 130.080, 156.000], ["M9", 130.080, 194.000],
  ["M9", 130.080, 200.000],
]

# The slave answers only OKAY (0) or SLVERR (2), so bit 0 of each response is 0.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI responses are OKAY or SLVERR only, whose low bit is 0 (Moorhen-DET interface, Ports)"

# Registers are 32-bit words, so address bits 1:0 are ignored.
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the register map is word-addressed and address bits 1:0 are ignored (Moorhen-DET interface, Registers)"

# ECO size
# Cells added and removed are bounded by the patch: its gates and flops,
# their tie cells and repair buffers, and the dead gates of the old cones.
# Held nets that a later route round frees count as rerouted too.
[[goal]]
figure = "cells_moved"
max = 0
