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
# except list, written by flow/scripts/llr_clip_except.py from eco_llr_clip_changes.rpt
except = [
  # 15 new registers, each a scan flop on an existing leaf of its clock (clock_tree)
  "clip_level*",
  "llr_first*",
  "u_llr.first_1*",
  "u_llr.first_2*",
  "u_llr.first_3*",
  "u_llr.first_4*",
  "u_llr.held_level*",
  # 439 gates of the old D cones that drive nothing once the changed registers take their new cones (placement)
  "_134153_",
  "_134154_",
  "_134155_",
  "_134156_",
  "_134157_",
  "_134158_",
  "_134159_",
  "_134160_",
  "_134161_",
  "_134162_",
  "_134163_",
  "_134164_",
  "_134165_",
  "_134167_",
  "_134168_",
  "_134169_",
  "_134170_",
  "_134171_",
  "_134172_",
  "_134173_",
  "_134174_",
  "_134176_",
  "_134177_",
  "_134178_",
  "_134179_",
  "_151088_",
  "_151091_",
  "_151092_",
  "_151093_",
  "_151094_",
  "_151095_",
  "_151096_",
  "_151097_",
  "_151098_",
  "_151099_",
  "_151100_",
  "_151101_",
  "_151102_",
  "_151103_",
  "_151104_",
  "_151105_",
  "_151106_",
  "_151107_",
  "_151109_",
  "_151110_",
  "_151111_",
  "_151112_",
  "_151113_",
  "_151114_",
  "_151115_",
  "_151116_",
  "_151117_",
  "_151118_",
  "_151119_",
  "_151120_",
  "_151121_",
  "_151122_",
  "_151123_",
  "_151124_",
  "_151125_",
  "_151126_",
  "_151127_",
  "_151128_",
  "_151129_",
  "_151130_",
  "_151131_",
  "_151132_",
  "_151133_",
  "_151134_",
  "_151135_",
  "_151136_",
  "_151137_",
  "_151138_",
  "_151139_",
  "_151140_",
  "_151141_",
  "_151142_",
  "_151143_",
  "_151144_",
  "_151145_",
  "_151146_",
  "_151147_",
  "_151148_",
  "_151149_",
  "_151150_",
  "_151151_",
  "_151152_",
  "_151153_",
  "_151155_",
  "_151156_",
  "_151157_",
  "_151158_",
  "_151159_",
  "_151160_",
  "_151161_",
  "_151162_",
  "_151163_",
  "_151164_",
  "_151165_",
  "_151166_",
  "_151167_",
  "_151168_",
  "_151169_",
  "_151170_",
  "_151171_",
  "_151172_",
  "_151173_",
  "_151174_",
  "_151175_",
  "_151176_",
  "_151177_",
  "_151178_",
  "_151179_",
  "_151180_",
  "_151181_",
  "_151182_",
  "_151183_",
  "_151184_",
  "_151185_",
  "_151186_",
  "_151187_",
  "_151188_",
  "_151189_",
  "_151190_",
  "_151191_",
  "_151192_",
  "_151193_",
  "_151194_",
  "_151195_",
  "_151196_",
  "_151198_",
  "_151199_",
  "_151200_",
  "_151201_",
  "_151202_",
  "_151203_",
  "_151204_",
  "_151205_",
  "_151206_",
  "_151207_",
  "_151208_",
  "_151209_",
  "_151210_",
  "_151211_",
  "_151212_",
  "_151213_",
  "_151214_",
  "_151215_",
  "_151216_",
  "_151217_",
  "_151218_",
  "_151219_",
  "_151220_",
  "_151221_",
  "_151222_",
  "_151223_",
  "_151224_",
  "_151225_",
  "_151226_",
  "_151227_",
  "_151228_",
  "_151229_",
  "_151230_",
  "_151231_",
  "_151232_",
  "_151233_",
  "_151234_",
  "_151235_",
  "_151236_",
  "_151237_",
  "_151238_",
  "_151239_",
  "_151240_",
  "_151241_",
  "_151242_",
  "_151243_",
  "_151244_",
  "_151245_",
  "_151246_",
  "_151247_",
  "_151248_",
  "_151249_",
  "_151250_",
  "_151251_",
  "_151252_",
  "_151253_",
  "_151254_",
  "_151255_",
  "_151256_",
  "_151257_",
  "_151258_",
  "_151259_",
  "_151260_",
  "_151261_",
  "_151262_",
  "_151263_",
  "_151264_",
  "_151265_",
  "_151266_",
  "_151267_",
  "_151268_",
  "_151269_",
  "_151270_",
  "_151271_",
  "_151272_",
  "_151273_",
  "_151274_",
  "_151275_",
  "_151276_",
  "_151277_",
  "_151278_",
  "_151279_",
  "_151280_",
  "_151281_",
  "_151282_",
  "_151283_",
  "_151284_",
  "_151285_",
  "_151286_",
  "_151692_",
  "_151693_",
  "_151695_",
  "_151862_",
  "_151863_",
  "_151864_",
  "_151866_",
  "_151867_",
  "_151868_",
  "_151869_",
  "_151870_",
  "_151871_",
  "_151872_",
  "_151873_",
  "_151874_",
  "_151875_",
  "_151876_",
  "_151877_",
  "_151878_",
  "_151879_",
  "_151880_",
  "_151881_",
  "_151882_",
  "_151883_",
  "_151885_",
  "_151887_",
  "_151888_",
  "_151890_",
  "_151891_",
  "_151892_",
  "_151893_",
  "_151894_",
  "_151895_",
  "_151896_",
  "_151898_",
  "_151899_",
  "_151900_",
  "_151901_",
  "_151902_",
  "_151903_",
  "_151904_",
  "_151905_",
  "_151906_",
  "_151907_",
  "_151908_",
  "_151909_",
  "_151910_",
  "_151911_",
  "_151912_",
  "_151913_",
  "_151914_",
  "_151915_",
  "_151916_",
  "_151917_",
  "_151918_",
  "_151919_",
  "_151920_",
  "_151921_",
  "_151922_",
  "_151923_",
  "_151924_",
  "_151925_",
  "_151926_",
  "_151927_",
  "_151928_",
  "_151929_",
  "_151930_",
  "_151931_",
  "_151932_",
  "_151933_",
  "_151934_",
  "_151935_",
  "_151936_",
  "_151937_",
  "_151938_",
  "_151939_",
  "_151940_",
  "_151941_",
  "_151942_",
  "_151943_",
  "_151944_",
  "_151945_",
  "_151946_",
  "_151947_",
  "_151948_",
  "_151949_",
  "_151950_",
  "_151951_",
  "_151953_",
  "_151954_",
  "_151955_",
  "_151956_",
  "_151957_",
  "_151958_",
  "_151959_",
  "_151960_",
  "_151961_",
  "_151962_",
  "_151963_",
  "_151964_",
  "_151965_",
  "_151966_",
  "_151967_",
  "_151968_",
  "_151969_",
  "_151970_",
  "_151971_",
  "_151972_",
  "_151973_",
  "_151974_",
  "_151975_",
  "_151976_",
  "_151977_",
  "_151978_",
  "_151979_",
  "_151980_",
  "_151981_",
  "_151982_",
  "_151983_",
  "_151984_",
  "_151985_",
  "_151986_",
  "_151987_",
  "_151988_",
  "_151989_",
  "_151990_",
  "_151991_",
  "_151992_",
  "_151993_",
  "_151994_",
  "_151995_",
  "_151996_",
  "_151997_",
  "_151998_",
  "_151999_",
  "_152000_",
  "_152001_",
  "_152002_",
  "_152003_",
  "_152004_",
  "_152005_",
  "_152006_",
  "_152007_",
  "_152008_",
  "_152009_",
  "_152010_",
  "_152011_",
  "_152012_",
  "_152013_",
  "_152161_",
  "_152162_",
  "_152163_",
  "_152398_",
  "_152399_",
  "_152400_",
  "_152853_",
  "_152854_",
  "_152855_",
  "_152899_",
  "_152900_",
  "_152901_",
  "_152902_",
  "_152903_",
  "_152904_",
  "_152905_",
  "_152906_",
  "_152907_",
  "_152908_",
  "_152909_",
  "_152910_",
  "_152911_",
  "_152912_",
  "_152913_",
  "_152914_",
  "_152915_",
  "_152916_",
  "_152917_",
  "_152918_",
  "_152919_",
  "_152920_",
  "_152921_",
  "_152922_",
  "_152923_",
  "_152924_",
  "_152925_",
  "_152926_",
  "_152927_",
  "_152928_",
  "_152929_",
  "_152930_",
  "_152931_",
  "_152932_",
  "_152933_",
  "_152934_",
  "_152935_",
  "_152936_",
  "_152937_",
  "_152938_",
  "_152939_",
  "_152940_",
  "_152943_",
  "_152944_",
  "_152945_",
  "_152946_",
  "_152947_",
  "_152948_",
  "_152949_",
  "_152950_",
  "_152951_",
  "_152952_",
  "_152953_",
  "_152954_",
  "_152955_",
  "_152956_",
  "_152957_",
  "_152958_",
  "place15482",
  "place15546",
  "place15962",
  "place15963",
]
# end of the except list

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
# Cells added: the patch's 760 gates and 15 flops, and up to 39 buffers (5%)
# of hold and slew repair. Cells removed: the 447 gates that the cone diff
# finds dead in the base netlist. Start cells are neither moved nor resized.
# Nets rerouted: sign-off counted 1,662 on the block of the first (trial) ECO
# run, every net whose wires changed, and 15% more covers the held nets that
# a later round frees. The ECO's own count (1,285 there) leaves out nets whose
# wires the hold and release of a round rewrote.
[[goal]]
figure = "cells_added"
max = 814

[[goal]]
figure = "cells_removed"
max = 447

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1910
