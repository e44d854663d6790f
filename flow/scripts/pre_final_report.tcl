# Before the final report and its drop analysis

# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

# insert_buffer names a buffer and its output net alike, and Verilator
# refuses an instance that shares its name with a net. Such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 971 "$renamed nets renamed apart from instances"
