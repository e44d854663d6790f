# Liberty views of the block at one corner, for max and for min analysis

source $::env(MOORHEN_FLOW)/scripts/parasitics.tcl

set corner $::env(MOORHEN_CORNER)
set corner_libs [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($corner_libs) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

read_db $::env(MOORHEN_ODB)
read_sdc $::env(MOORHEN_LIBERTY_SDC)
set_propagated_clock [all_clocks]

# Parasitics. Placement parasitics are written out and read back, because the
# views taken straight from the estimate differ from the SPEF that the checks
# read (by up to 90 ps on the long scan_out nets).
if {$::env(MOORHEN_PLACEMENT_SPEF)} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  file mkdir [file dirname $::env(MOORHEN_SPEF)]
  estimate_parasitics -placement -spef_file $::env(MOORHEN_SPEF)
}
read_spef $::env(MOORHEN_SPEF)
set coverage [parasitic_coverage]
puts "Parasitics: [coverage_summary $coverage]"
if {[llength [dict get $coverage unexplained]]} {
  error "drivers without parasitics that drive a load"
}

# Arcs. One corner per session: with several loaded, the fast view would get
# the slow clock-to-output.
file mkdir $::env(MOORHEN_VIEWS)
set model $::env(MOORHEN_VIEWS)/moorhen_det_${corner}_arcs.lib
write_timing_model -library_name moorhen_det_$corner $model

# write_timing_model puts the port load on the driver pin and gives the
# driver's slew as the port's, which on the long unbuffered scan_out wires of
# run 09 was up to 21 ps early and 140 ps too sharp. Its setup and hold are
# single values for an ideal edge. Every table at the ports is therefore
# measured here on the extracted block: setup and hold at each input slew,
# arrival and slew at each port load.
set input_slews {1 5 10 20 40 80 160}
set output_loads {0.5 1 2 4 8 16 32 64}

# Setup and hold
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}

# Inputs launch from aclk, whose edges are all clk edges too, so either clock
# captures them one of its periods later (setup) or at the launch edge (hold).
set_input_delay 0 -clock aclk $inputs
set constraints {}
foreach slew $input_slews {
  set_input_transition $slew $inputs
  foreach port $inputs {
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1] {
        set clock [get_name [$end target_clk]]
        set slack [sta::time_sta_ui [$end slack]]
        if {[$end min_max] eq "max"} {
          set key [list [get_full_name $port] $clock setup $rf $slew]
          set value [expr {[get_property [get_clocks $clock] period] - $slack}]
        } else {
          set key [list [get_full_name $port] $clock hold $rf $slew]
          set value [expr {-$slack}]
        }
        if {![dict exists $constraints $key] || $value > [dict get $constraints $key]} {
          dict set constraints $key $value
        }
      }
    }
  }
}
set_input_transition 0 $inputs

# Arrivals and slews. A changed load takes effect only when the net's
# parasitics are read again, so the output nets are written to a SPEF of their
# own and read after each set_load.
lassign [spef_port_nets $::env(MOORHEN_SPEF)] header port_nets
set nets {}
dict for {port entry} $port_nets {
  if {[dict get $entry direction] eq "O"} {
    lappend nets [dict get $entry net] [dict get $entry lines]
  }
}
set output_spef $::env(MOORHEN_VIEWS)/moorhen_det_${corner}_outputs.spef
spef_write $output_spef $header moorhen_det $nets

set arrivals {}
set slews {}
foreach load $output_loads {
  set_load $load [all_outputs]
  read_spef $output_spef
  foreach clock [all_clocks] {
    set_output_delay 0 -clock $clock [all_outputs]
    foreach port [all_outputs] {
      foreach rf {rise fall} {
        foreach end [find_timing_paths -from $clock -${rf}_to $port -path_delay min_max -group_path_count 1] {
          set key [list [get_full_name $port] [get_name $clock] [$end min_max] $rf $load]
          dict set arrivals $key [sta::time_sta_ui [$end data_arrival_time]]
        }
      }
    }
  }
  foreach port [all_outputs] {
    foreach min_max {min max} {
      foreach rf {rise fall} {
        dict set slews [list [get_full_name $port] $min_max $rf $load] \
          [get_property $port slew_${min_max}_$rf]
      }
    }
  }
}
file delete $output_spef

# Views. Each table at a port is replaced by the measured one. Output pins get
# no capacitance, because their tables count the whole load outside the block.
proc table_lines {indent group template index values} {
  set numbers {}
  foreach value $values {
    lappend numbers [format %.4f $value]
  }
  return [list "$indent$group\($template\) \{" \
    "$indent  index_1(\"[join $index {, }]\");" \
    "$indent  values(\"[join $numbers {, }]\");" \
    "$indent\}"]
}

proc measured {values key points} {
  set found {}
  foreach point $points {
    if {![dict exists $values [list {*}$key $point]]} {
      error "nothing measured for [join $key { }] at $point"
    }
    lappend found [dict get $values [list {*}$key $point]]
  }
  return $found
}

set in [open $model]
set lines [split [read $in] \n]
close $in
file delete $model

foreach min_max {max min} {
  set name [expr {$min_max eq "max" ? "moorhen_det_$corner" : "moorhen_det_${corner}_min"}]
  set view $::env(MOORHEN_VIEWS)/$name.lib
  set out [open $view w]
  set pin ""
  set direction ""
  set clock ""
  set type ""
  set skip ""
  set templates 0
  set replaced 0
  set checked {}
  foreach line $lines {
    if {$skip ne ""} {
      if {$line eq $skip} {
        set skip ""
      }
      continue
    }
    if {[regexp {^library \(} $line]} {
      set line "library ($name) \{"
    }
    if {!$templates && [regexp {^  (lu_table_template|type|cell) ?\(} $line]} {
      puts $out "  lu_table_template(port_load) \{"
      puts $out "    variable_1 : total_output_net_capacitance;"
      puts $out "    index_1(\"[join $output_loads {, }]\");"
      puts $out "  \}"
      puts $out "  lu_table_template(input_slew) \{"
      puts $out "    variable_1 : constrained_pin_transition;"
      puts $out "    index_1(\"[join $input_slews {, }]\");"
      puts $out "  \}"
      set templates 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set direction ""
    }
    regexp {^\s*direction : (\w+);} $line -> direction
    if {$direction eq "output" && [regexp {^(\s*)capacitance : } $line -> indent]} {
      set line "${indent}capacitance : 0.0000;"
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set clock ""
      set type ""
    }
    regexp {^\s*related_pin : "([^"]+)"} $line -> clock
    regexp {^\s*timing_type : (\S+);} $line -> type
    if {[regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(.*\{$} $line -> indent group]} {
      set rf [lindex [regexp -inline {rise|fall} $group] 0]
      if {$type eq "rising_edge" && [string match cell_* $group]} {
        set table [table_lines $indent $group port_load $output_loads \
          [measured $arrivals [list $pin $clock $min_max $rf] $output_loads]]
      } elseif {$type eq "rising_edge"} {
        set table [table_lines $indent $group port_load $output_loads \
          [measured $slews [list $pin $min_max $rf] $output_loads]]
      } elseif {$type in {setup_rising hold_rising}} {
        set table [table_lines $indent $group input_slew $input_slews \
          [measured $constraints [list $pin $clock [string range $type 0 end-7] $rf] $input_slews]]
        dict set checked [list $pin $clock [string range $type 0 end-7] $rf] 1
      } else {
        puts $out $line
        continue
      }
      puts $out [join $table \n]
      set skip "$indent\}"
      incr replaced
      continue
    }
    puts $out $line
  }
  close $out
  if {!$templates || !$replaced} {
    error "$view: no table templates or no port tables in the output of write_timing_model"
  }

  # Measured constraints without an arc
  foreach key [dict keys $constraints] {
    lassign $key port clock kind rf
    if {![dict exists $checked [list $port $clock $kind $rf]]} {
      file delete $view
      error "$view: no $kind $rf arc from $port to $clock, which was measured"
    }
  }
  puts "Wrote $view, $replaced port tables measured"
}
