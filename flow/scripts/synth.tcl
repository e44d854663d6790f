# Flat synthesis with inferred clock gates and stable register names

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Register arrays become flops word by word before the generic passes. The
# memory passes of synth would otherwise widen an array written at constant
# addresses into one word, so that its flops lose the RTL's element names.
yosys proc
memory_collect
memory_map
opt_clean

# Generic synthesis
# -nordff keeps a register out of a ROM's read port. Constant tables turn
# into ROMs, and memory_dff would otherwise move the address register behind
# the table (the squares of det_bm_join), so the RTL's error_2 flops would be
# replaced by unnamed data flops that no RTL register matches.
synth -flatten -nordff -run :fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
opt -purge

# Full adders, where a map is given
if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

# Clock gates from register enables
set gate_cell $::env(CLOCK_GATE_CELL)
select -set rtl_gates t:$gate_cell
clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE

# clockgate can only tie the test enable low. Every inferred gate takes
# scan_en instead, as the gates written in the RTL do.
set inferred_gates [tee -q -s result.string select -list t:$gate_cell @rtl_gates %d]
set inferred_gates [lsearch -all -inline -not [split $inferred_gates "\n"] {}]
yosys cd $::env(DESIGN_NAME)
foreach gate $inferred_gates {
  connect -port [string range $gate [string length $::env(DESIGN_NAME)/] end] SE $::env(SCAN_ENABLE_PORT)
}
yosys cd ..
puts "Inferred clock gates: [llength $inferred_gates]"

# Registers keep their RTL names
splitnets
yosys rename -wire t:*DFF*

# Latches and flip-flops
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# Gates
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
