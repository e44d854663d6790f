# Liberty view of the block at one corner

set corner $::env(MOORHEN_CORNER)
set corner_libs [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($corner_libs) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

read_db $::env(MOORHEN_ODB)
read_sdc $::env(MOORHEN_LIBERTY_SDC)
set_propagated_clock [all_clocks]

# write_timing_model sets the port loads aside, but the parasitics stay reduced
# with them, so every clock-to-output table would count its load twice. The
# loads are cleared before the first delay calculation.
set_load 0 [all_outputs]

# Parasitics. Placement parasitics are written out and read back, because the
# views taken straight from the estimate differ from the SPEF that the checks
# read (by up to 90 ps on the long scan_out nets).
if {$::env(MOORHEN_PLACEMENT_SPEF)} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  file mkdir [file dirname $::env(MOORHEN_SPEF)]
  estimate_parasitics -placement -spef_file $::env(MOORHEN_SPEF)
}
read_spef $::env(MOORHEN_SPEF)
report_parasitic_annotation

# One corner per session. With several loaded, the fast view would get the
# slow clock-to-output.
file mkdir $::env(MOORHEN_VIEWS)
set view $::env(MOORHEN_VIEWS)/moorhen_det_$corner.lib
write_timing_model -library_name moorhen_det_$corner $view
puts "Wrote $view"

# write_timing_model keeps only the latest clock-to-output of each output,
# which makes hold at the top optimistic. A companion view for min analysis
# (read_liberty -min) has the same arcs, with every clock-to-output table
# moved by the gap between the earliest and latest arrival at its output.
set gaps {}
foreach clock [all_clocks] {
  set_output_delay 0 -clock $clock [all_outputs]
  foreach port [all_outputs] {
    foreach rf {rise fall} {
      set arrivals {}
      foreach end [find_timing_paths -from $clock -${rf}_to $port -path_delay min_max -group_path_count 1] {
        dict set arrivals [$end min_max] [sta::time_sta_ui [$end data_arrival_time]]
      }
      if {[dict size $arrivals] == 2} {
        dict set gaps [get_full_name $port] [get_name $clock] $rf \
          [expr {[dict get $arrivals min] - [dict get $arrivals max]}]
      }
    }
  }
}

set in [open $view]
set lines [split [read $in] \n]
close $in
set min_view $::env(MOORHEN_VIEWS)/moorhen_det_${corner}_min.lib
set out [open $min_view w]
set pin ""
set clock ""
set type ""
set table ""
set shifted_tables 0
foreach line $lines {
  if {[regexp {^library \(} $line]} {
    set line "library (moorhen_det_${corner}_min) \{"
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\)} $line]} {
    set clock ""
    set type ""
  }
  regexp {^\s*related_pin : "([^"]+)"} $line -> clock
  regexp {^\s*timing_type : (\S+);} $line -> type
  if {[regexp {^\s*(\w+)\(} $line -> group] && $group ni {index_1 values}} {
    set table [expr {$group in {cell_rise cell_fall} ? [string range $group 5 end] : ""}]
  }
  if {$type eq "rising_edge" && $table ne ""
      && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    if {![dict exists $gaps $pin $clock $table]} {
      error "no earliest $table arrival at $pin from $clock for its min view"
    }
    set gap [dict get $gaps $pin $clock $table]
    set moved {}
    foreach number [split $numbers ,] {
      lappend moved [format %.5f [expr {[string trim $number] + $gap}]]
    }
    set line "$head[join $moved ,]$tail"
    incr shifted_tables
  }
  puts $out $line
}
close $out
if {!$shifted_tables} {
  error "$view has no clock-to-output table for its min view"
}
puts "Wrote $min_view, $shifted_tables clock-to-output tables moved"
