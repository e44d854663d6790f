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
  # 418 gates of the old D cones that drive nothing once the changed registers take their new cones (placement)
  "_133119_",
  "_133120_",
  "_133121_",
  "_133122_",
  "_133123_",
  "_133124_",
  "_133125_",
  "_133126_",
  "_133128_",
  "_133129_",
  "_133130_",
  "_133131_",
  "_133132_",
  "_133134_",
  "_133135_",
  "_133136_",
  "_133137_",
  "_133138_",
  "_133139_",
  "_133140_",
  "_133144_",
  "_133145_",
  "_133147_",
  "_133148_",
  "_133149_",
  "_150717_",
  "_150718_",
  "_150719_",
  "_150720_",
  "_150721_",
  "_150722_",
  "_150723_",
  "_150724_",
  "_150725_",
  "_150726_",
  "_150727_",
  "_150728_",
  "_150729_",
  "_150730_",
  "_150731_",
  "_150732_",
  "_150733_",
  "_150734_",
  "_150735_",
  "_150736_",
  "_150738_",
  "_150741_",
  "_150744_",
  "_150745_",
  "_150746_",
  "_150747_",
  "_150748_",
  "_150749_",
  "_150750_",
  "_150751_",
  "_150752_",
  "_150753_",
  "_150754_",
  "_150755_",
  "_150756_",
  "_150757_",
  "_150758_",
  "_150759_",
  "_150760_",
  "_150761_",
  "_150762_",
  "_150763_",
  "_150764_",
  "_150765_",
  "_150766_",
  "_150767_",
  "_150768_",
  "_150769_",
  "_150770_",
  "_150771_",
  "_150772_",
  "_150773_",
  "_150774_",
  "_150775_",
  "_150776_",
  "_150777_",
  "_150778_",
  "_150779_",
  "_150780_",
  "_150781_",
  "_150782_",
  "_150783_",
  "_150784_",
  "_150785_",
  "_150786_",
  "_150787_",
  "_150788_",
  "_150789_",
  "_150790_",
  "_150791_",
  "_150792_",
  "_150793_",
  "_150794_",
  "_150795_",
  "_150796_",
  "_150797_",
  "_150798_",
  "_150799_",
  "_150800_",
  "_150801_",
  "_150802_",
  "_150803_",
  "_150804_",
  "_150805_",
  "_150806_",
  "_150807_",
  "_150809_",
  "_150810_",
  "_150811_",
  "_150812_",
  "_150813_",
  "_150814_",
  "_150815_",
  "_150816_",
  "_150817_",
  "_150818_",
  "_150819_",
  "_150820_",
  "_150821_",
  "_150822_",
  "_150823_",
  "_150824_",
  "_150825_",
  "_150826_",
  "_150827_",
  "_150828_",
  "_150829_",
  "_150830_",
  "_150831_",
  "_150832_",
  "_150833_",
  "_150834_",
  "_150835_",
  "_150836_",
  "_150837_",
  "_150838_",
  "_150839_",
  "_150840_",
  "_150841_",
  "_150842_",
  "_150843_",
  "_150844_",
  "_150845_",
  "_150846_",
  "_150847_",
  "_150848_",
  "_150849_",
  "_150850_",
  "_150851_",
  "_150852_",
  "_150853_",
  "_150854_",
  "_150855_",
  "_150856_",
  "_150857_",
  "_150858_",
  "_150859_",
  "_150860_",
  "_150861_",
  "_150862_",
  "_150863_",
  "_150864_",
  "_150865_",
  "_150866_",
  "_150867_",
  "_150868_",
  "_150871_",
  "_150872_",
  "_150873_",
  "_150874_",
  "_150875_",
  "_150876_",
  "_150877_",
  "_150878_",
  "_150879_",
  "_150880_",
  "_150881_",
  "_150882_",
  "_150883_",
  "_150884_",
  "_150885_",
  "_150886_",
  "_150887_",
  "_150888_",
  "_150889_",
  "_150890_",
  "_150891_",
  "_150892_",
  "_150893_",
  "_150894_",
  "_150895_",
  "_150896_",
  "_150897_",
  "_150898_",
  "_150899_",
  "_150900_",
  "_150901_",
  "_150902_",
  "_150903_",
  "_150904_",
  "_150905_",
  "_150906_",
  "_150907_",
  "_150908_",
  "_150909_",
  "_150910_",
  "_150911_",
  "_150912_",
  "_150914_",
  "_150915_",
  "_150916_",
  "_150918_",
  "_150919_",
  "_150920_",
  "_150921_",
  "_150922_",
  "_150923_",
  "_150924_",
  "_150925_",
  "_150926_",
  "_150927_",
  "_150928_",
  "_150929_",
  "_150930_",
  "_150931_",
  "_150932_",
  "_150933_",
  "_150934_",
  "_150935_",
  "_150936_",
  "_150937_",
  "_150938_",
  "_150939_",
  "_150940_",
  "_150941_",
  "_150942_",
  "_150943_",
  "_150944_",
  "_150946_",
  "_150948_",
  "_150949_",
  "_150950_",
  "_150951_",
  "_150952_",
  "_150953_",
  "_150954_",
  "_150955_",
  "_150956_",
  "_150957_",
  "_150958_",
  "_150959_",
  "_150960_",
  "_150961_",
  "_150962_",
  "_150963_",
  "_150964_",
  "_150965_",
  "_150966_",
  "_150967_",
  "_150968_",
  "_150969_",
  "_150970_",
  "_150971_",
  "_150972_",
  "_150973_",
  "_150974_",
  "_150975_",
  "_150976_",
  "_150977_",
  "_150978_",
  "_150980_",
  "_150981_",
  "_150982_",
  "_150983_",
  "_150984_",
  "_150985_",
  "_150986_",
  "_150987_",
  "_150988_",
  "_150989_",
  "_150990_",
  "_150991_",
  "_150992_",
  "_150993_",
  "_150994_",
  "_150995_",
  "_150996_",
  "_150997_",
  "_150998_",
  "_150999_",
  "_151000_",
  "_151001_",
  "_151002_",
  "_151003_",
  "_151004_",
  "_151005_",
  "_151006_",
  "_151007_",
  "_151008_",
  "_151009_",
  "_151010_",
  "_151011_",
  "_151012_",
  "_151013_",
  "_151014_",
  "_151015_",
  "_151016_",
  "_151017_",
  "_151018_",
  "_151019_",
  "_151020_",
  "_151021_",
  "_151022_",
  "_151023_",
  "_151024_",
  "_151025_",
  "_151026_",
  "_151027_",
  "_151028_",
  "_151029_",
  "_151030_",
  "_151031_",
  "_151032_",
  "_151033_",
  "_151034_",
  "_151035_",
  "_151036_",
  "_151037_",
  "_151038_",
  "_151039_",
  "_151040_",
  "_151041_",
  "_151042_",
  "_151043_",
  "_151044_",
  "_151045_",
  "_151046_",
  "_151047_",
  "_151048_",
  "_151049_",
  "_151050_",
  "_151051_",
  "_151052_",
  "_151053_",
  "_151054_",
  "_151055_",
  "_151056_",
  "_151057_",
  "_151058_",
  "_151059_",
  "_151060_",
  "_151061_",
  "_151062_",
  "_151063_",
  "_151064_",
  "_151065_",
  "_151066_",
  "_151067_",
  "_151068_",
  "_151069_",
  "_151070_",
  "_151071_",
  "_151072_",
  "_151073_",
  "_151074_",
  "_151075_",
  "_151076_",
  "_151077_",
  "_151078_",
  "_151079_",
  "_151080_",
  "_151081_",
  "_151082_",
  "_151083_",
  "_151084_",
  "_151085_",
  "_151086_",
  "_151087_",
  "_151488_",
  "_151492_",
  "_151716_",
  "_151717_",
  "_151718_",
  "_151719_",
  "_151720_",
  "_151721_",
  "_151722_",
  "_151723_",
  "_151724_",
  "_151725_",
  "_151726_",
  "_151727_",
  "_151818_",
  "_151819_",
  "_151820_",
  "_151821_",
  "_152056_",
  "_152057_",
  "_152058_",
  "_152059_",
  "_152060_",
  "_152061_",
  "_152062_",
  "_152063_",
  "_152064_",
  "_152065_",
  "_152516_",
  "_152517_",
  "_152518_",
  "place13674",
  "place13995",
  "place14425",
  "place14426",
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
# Cells added: the patch's 727 gates and 15 flops, and up to 38 buffers (5%)
# of hold and slew repair. Cells removed: the 426 gates that the cone diff
# finds dead in the base netlist. Start cells are neither moved nor resized.
# Nets rerouted: sign-off counted 1,662 on the block of the first (trial) ECO
# run, every net whose wires changed, and 15% more covers the held nets that
# a later round frees. The ECO's own count (1,285 there) leaves out nets whose
# wires the hold and release of a round rewrote.
[[goal]]
figure = "cells_added"
max = 780

[[goal]]
figure = "cells_removed"
max = 426

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1910
