# Liberty views against the extracted boundary timing of their database, at one corner

source $::env(MOORHEN_FLOW)/scripts/parasitics.tcl

set corner $::env(MOORHEN_CORNER)
set side $::env(MOORHEN_CHECK_SIDE)
set tolerance $::env(MOORHEN_LIBERTY_TOLERANCE)
set work $::env(MOORHEN_VIEWS)/check
file mkdir $work

# Each port is timed twice: with the SDC as it is (ideal inputs, 10 fF and
# 4 fF loads), and with a BUFx4 on every input and 24 fF on every output, so
# that the views' slew and load tables are also tried between their points.
set driver BUFx4_ASAP7_75t_L
set driven_load 24

set corner_libs [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib $::env($corner_libs) {
  read_liberty $lib
}

proc keep {name key value side} {
  upvar $name values
  if {![dict exists $values $key] || $value == [::tcl::mathfunc::$side $value [dict get $values $key]]} {
    dict set values $key $value
  }
}

proc data_inputs {} {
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
  return $inputs
}

# Setup and hold of every input, clock-to-output and slew of every output (ps),
# as {condition port clock kind transition} -> value. The same measurement runs
# on the flat design and on the view.
proc measure_boundary {condition} {
  set inputs [data_inputs]
  set values {}

  # Inputs launch from aclk, whose edges are all clk edges too, so either
  # clock captures them one of its periods after the launch (setup) or at the
  # launch edge itself (hold).
  set_input_delay 0 -clock aclk $inputs
  foreach port $inputs {
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1] {
        set clock [get_name [$end target_clk]]
        set slack [sta::time_sta_ui [$end slack]]
        set key [list $condition [get_full_name $port] $clock]
        if {[$end min_max] eq "max"} {
          keep values [concat $key setup $rf] [expr {[get_property [get_clocks $clock] period] - $slack}] max
        } else {
          keep values [concat $key hold $rf] [expr {-$slack}] max
        }
      }
    }
  }

  # Outputs, one launching clock at a time, captured by the same clock
  foreach clock [all_clocks] {
    set_output_delay 0 -clock $clock [all_outputs]
    foreach port [all_outputs] {
      foreach rf {rise fall} {
        foreach end [find_timing_paths -from $clock -${rf}_to $port -path_delay min_max -group_path_count 1] {
          set arrival [sta::time_sta_ui [$end data_arrival_time]]
          set key [list $condition [get_full_name $port] [get_name $clock]]
          if {[$end min_max] eq "max"} {
            keep values [concat $key out_max $rf] $arrival max
          } else {
            keep values [concat $key out_min $rf] $arrival min
          }
        }
      }
    }
  }

  # Slews of the outputs that have a clock-to-output
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach clock [all_clocks] {
        if {[dict exists $values [list $condition $name [get_name $clock] out_max $rf]]} {
          foreach min_max {min max} {
            dict set values [list $condition $name - slew_$min_max $rf] [get_property $port slew_${min_max}_$rf]
          }
        }
      }
    }
  }
  return $values
}

proc drive_ports {} {
  set_driving_cell -lib_cell $::driver -pin Y [data_inputs]
  set_load $::driven_load [all_outputs]
}

proc write_values {values file_name} {
  set out [open $file_name w]
  dict for {key value} $values {
    puts $out "[join $key { }] [format %.3f $value]"
  }
  close $out
}

proc read_values {file_name} {
  set values {}
  set in [open $file_name]
  while {[gets $in line] >= 0} {
    if {![regexp {^(nominal|driven) (\S+) (\S+) (setup|hold|out_max|out_min|slew_max|slew_min) (rise|fall) (-?[0-9.]+)$} $line -> condition port clock kind rf value]} {
      error "$file_name: cannot parse '$line'"
    }
    dict set values [list $condition $port $clock $kind $rf] $value
  }
  close $in
  return $values
}

# Flat side
if {$side eq "flat"} {
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
  }
  read_db $::env(MOORHEN_ODB)
  read_sdc $::env(MOORHEN_LIBERTY_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(MOORHEN_SPEF)
  set coverage [parasitic_coverage]
  puts "Parasitics: [coverage_summary $coverage]"
  if {[llength [dict get $coverage unexplained]]} {
    puts "FAIL: drivers without parasitics that drive a load"
    exit 1
  }

  set values [measure_boundary nominal]

  # A new load takes effect only when the parasitics are read again.
  drive_ports
  read_spef $::env(MOORHEN_SPEF)
  set values [dict merge $values [measure_boundary driven]]
  write_values $values $work/flat_$corner.txt
  set out [open $work/flat_${corner}_parasitics.txt w]
  puts $out [coverage_summary $coverage]
  close $out

  # Top with one instance of the view and the same ports, for the view side
  set directions {}
  set bits {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set bus $name
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend bits $bus $bit
    }
    dict set directions $bus [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  }
  set out [open $work/moorhen_det_wrap.v w]
  puts $out "module moorhen_det_wrap ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
      set range "\[[::tcl::mathfunc::max {*}[dict get $bits $name]]:0\] "
    }
    puts $out "  $direction $range$name;"
  }
  set connections {}
  foreach name [dict keys $directions] {
    lappend connections ".$name\($name\)"
  }
  puts $out "  moorhen_det u_view ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  exit 0
}

# View side
set view $::env(MOORHEN_VIEWS)/moorhen_det_$corner.lib
set min_view $::env(MOORHEN_VIEWS)/moorhen_det_${corner}_min.lib
read_liberty -max $view
read_liberty -min $min_view
read_verilog $work/moorhen_det_wrap.v
link_design moorhen_det_wrap
read_sdc $::env(MOORHEN_LIBERTY_SDC)
set_propagated_clock [all_clocks]

set view_values [measure_boundary nominal]
drive_ports
set view_values [dict merge $view_values [measure_boundary driven]]
write_values $view_values $work/view_$corner.txt
set flat_values [read_values $work/flat_$corner.txt]
set in [open $work/flat_${corner}_parasitics.txt]
set parasitics [string trim [read $in]]
close $in
if {![dict size $flat_values] || ![dict size $view_values]} {
  puts "FAIL: no boundary timing measured (flat [dict size $flat_values], view [dict size $view_values])"
  exit 1
}

# A case analysis on scan_en would take its arcs off both sides alike and
# still compare equal, so its setup and hold must be measured on the flat side.
set absent {}
foreach condition {nominal driven} {
  foreach kind {setup hold} {
    foreach rf {rise fall} {
      if {![llength [dict keys $flat_values [list $condition scan_en * $kind $rf]]]} {
        lappend absent [list $condition scan_en - $kind $rf]
      }
    }
  }
}

# Differences, view minus flat, by port group
set groups {lane_i_* lane_o_* llr_* s_axi_* rst_n scan_en scan_*}
set kinds {setup hold out_max out_min slew_max slew_min}
set rows {}
set failures {}
set summary {}
set ports {}
foreach key $absent {
  set line [format "%-8s %-22s %-5s %-8s %-5s %10s %10s %10s" {*}$key missing missing -]
  lappend rows $line
  lappend failures $line
  dict set summary scan_en ports scan_en 1
  dict set summary scan_en missing 1
  dict set ports scan_en missing
}
foreach key [lsort -dictionary -index 1 [lsort -unique [concat [dict keys $flat_values] [dict keys $view_values]]]] {
  lassign $key condition port clock kind rf
  set group $port
  foreach pattern $groups {
    if {[string match $pattern $port]} {
      set group $pattern
      break
    }
  }
  set flat_value [expr {[dict exists $flat_values $key] ? [dict get $flat_values $key] : ""}]
  set view_value [expr {[dict exists $view_values $key] ? [dict get $view_values $key] : ""}]
  dict set summary $group ports $port 1
  if {$flat_value eq "" || $view_value eq ""} {
    set line [format "%-8s %-22s %-5s %-8s %-5s %10s %10s %10s" $condition $port $clock $kind $rf \
      [expr {$flat_value eq "" ? "missing" : [format %.1f $flat_value]}] \
      [expr {$view_value eq "" ? "missing" : [format %.1f $view_value]}] -]
    lappend rows $line
    lappend failures $line
    dict set summary $group missing 1
    dict set ports $port missing
    continue
  }
  set diff [expr {$view_value - $flat_value}]
  set line [format "%-8s %-22s %-5s %-8s %-5s %10.1f %10.1f %+10.1f" $condition $port $clock $kind $rf $flat_value $view_value $diff]
  lappend rows $line
  if {abs($diff) > $tolerance} {
    lappend failures $line
  }
  if {![dict exists $summary $group $kind] || abs($diff) > abs([lindex [dict get $summary $group $kind] 0])} {
    dict set summary $group $kind [list $diff $port]
  }
  if {![dict exists $ports $port] || ([dict get $ports $port] ne "missing"
      && abs($diff) > abs([lindex [dict get $ports $port] 0]))} {
    dict set ports $port [list $diff "$kind $rf, $condition"]
  }
}

set table {}
lappend table [format "%-10s %5s %8s %8s %8s %8s %8s %8s  %s" group ports setup hold out_max out_min slew_max slew_min "worst port"]
set order $groups
foreach group [dict keys $summary] {
  if {$group ni $order} {
    lappend order $group
  }
}
foreach group $order {
  if {![dict exists $summary $group]} continue
  set entry [dict get $summary $group]
  set cells {}
  set worst 0.0
  set worst_port -
  foreach kind $kinds {
    if {[dict exists $entry $kind]} {
      lassign [dict get $entry $kind] diff port
      lappend cells [format %+.1f $diff]
      if {abs($diff) >= abs($worst)} {
        set worst $diff
        set worst_port "$port ($kind)"
      }
    } else {
      lappend cells -
    }
  }
  if {[dict exists $entry missing]} {
    set worst_port "missing arcs"
  }
  lappend table [format "%-10s %5d %8s %8s %8s %8s %8s %8s  %s" $group [dict size [dict get $entry ports]] {*}$cells $worst_port]
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set report $::env(MOORHEN_VIEWS)/check_liberty_$corner.rpt
set out [open $report w]
puts $out "Liberty views $view and [file tail $min_view] against the flat design"
puts $out "($::env(MOORHEN_ODB), $::env(MOORHEN_SPEF))"
puts $out "Flat parasitics: $parasitics"
puts $out "Nominal: inputs ideal, outputs loaded as in [file tail $::env(MOORHEN_LIBERTY_SDC)]"
puts $out "Driven: $driver on every input, $driven_load fF on every output"
puts $out "Worst view minus flat (ps) by port group, both conditions, tolerance $tolerance ps\n"
puts $out [join $table \n]
puts $out "\n$verdict: [llength $failures] of [llength $rows] values beyond $tolerance ps or missing"
if {[llength $failures]} {
  puts $out "\nBeyond tolerance or missing"
  puts $out [join $failures \n]
}
puts $out "\nWorst view minus flat (ps) of each port"
dict for {port worst} [lsort -dictionary -stride 2 -index 0 $ports] {
  if {$worst eq "missing"} {
    puts $out [format "%-22s %8s" $port missing]
  } else {
    puts $out [format "%-22s %+8.1f  %s" $port {*}$worst]
  }
}
puts $out "\nEvery value (ps)"
puts $out [format "%-8s %-22s %-5s %-8s %-5s %10s %10s %10s" condition port clock kind edge flat view diff]
puts $out [join $rows \n]
close $out

puts "Liberty view at $corner against the flat design, worst view minus flat (ps)"
puts [join $table \n]
puts "$verdict: [llength $failures] of [llength $rows] values beyond $tolerance ps or missing, see $report"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
