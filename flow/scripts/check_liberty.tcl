# Liberty view against the extracted boundary timing of its database, at one corner

set corner $::env(MOORHEN_CORNER)
set side $::env(MOORHEN_CHECK_SIDE)
set work $::env(MOORHEN_VIEWS)/check
set tolerance 10.0
file mkdir $work

proc keep {name key value side} {
  upvar $name values
  if {![dict exists $values $key] || $value == [::tcl::mathfunc::$side $value [dict get $values $key]]} {
    dict set values $key $value
  }
}

# Setup and hold of every input and clock-to-output of every output (ps), as
# {port clock kind transition} -> value. The same measurement runs on the flat
# design and on the view.
proc measure_boundary {} {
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
        set key [list [get_full_name $port] $clock]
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
          set key [list [get_full_name $port] [get_name $clock]]
          if {[$end min_max] eq "max"} {
            keep values [concat $key out_max $rf] $arrival max
          } else {
            keep values [concat $key out_min $rf] $arrival min
          }
        }
      }
    }
  }
  return $values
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
    if {![regexp {^(\S+) (\S+) (setup|hold|out_max|out_min) (rise|fall) (-?[0-9.]+)$} $line -> port clock kind rf value]} {
      error "$file_name: cannot parse '$line'"
    }
    dict set values [list $port $clock $kind $rf] $value
  }
  close $in
  return $values
}

# Flat side
if {$side eq "flat"} {
  set corner_libs [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
  foreach lib [concat $::env($corner_libs) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(MOORHEN_ODB)
  read_sdc $::env(MOORHEN_LIBERTY_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(MOORHEN_SPEF)
  report_parasitic_annotation

  write_values [measure_boundary] $work/flat_$corner.txt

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
read_liberty -max $view
read_liberty -min $::env(MOORHEN_VIEWS)/moorhen_det_${corner}_min.lib
read_verilog $work/moorhen_det_wrap.v
link_design moorhen_det_wrap
read_sdc $::env(MOORHEN_LIBERTY_SDC)
set_propagated_clock [all_clocks]

set view_values [measure_boundary]
write_values $view_values $work/view_$corner.txt
set flat_values [read_values $work/flat_$corner.txt]
if {![dict size $flat_values] || ![dict size $view_values]} {
  puts "FAIL: no boundary timing measured (flat [dict size $flat_values], view [dict size $view_values])"
  exit 1
}

# Differences, view minus flat, by port group
set groups {lane_i_* lane_o_* llr_* s_axi_* rst_n scan_*}
set kinds {setup hold out_max out_min}
set rows {}
set failures {}
set summary {}
foreach key [lsort -dictionary -index 0 [lsort -unique [concat [dict keys $flat_values] [dict keys $view_values]]]] {
  lassign $key port clock kind rf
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
    set line [format "%-22s %-5s %-8s %-5s %10s %10s %10s" $port $clock $kind $rf \
      [expr {$flat_value eq "" ? "missing" : [format %.1f $flat_value]}] \
      [expr {$view_value eq "" ? "missing" : [format %.1f $view_value]}] -]
    lappend rows $line
    lappend failures $line
    dict set summary $group missing 1
    continue
  }
  set diff [expr {$view_value - $flat_value}]
  set line [format "%-22s %-5s %-8s %-5s %10.1f %10.1f %+10.1f" $port $clock $kind $rf $flat_value $view_value $diff]
  lappend rows $line
  if {abs($diff) > $tolerance} {
    lappend failures $line
  }
  if {![dict exists $summary $group $kind] || abs($diff) > abs([lindex [dict get $summary $group $kind] 0])} {
    dict set summary $group $kind [list $diff $port]
  }
}

set table {}
lappend table [format "%-10s %5s %9s %9s %9s %9s  %s" group ports setup hold out_max out_min "worst port"]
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
  lappend table [format "%-10s %5d %9s %9s %9s %9s  %s" $group [dict size [dict get $entry ports]] {*}$cells $worst_port]
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set report $::env(MOORHEN_VIEWS)/check_liberty_$corner.rpt
set out [open $report w]
puts $out "Liberty view $view against the flat design ($::env(MOORHEN_ODB), $::env(MOORHEN_SPEF))"
puts $out "Worst view minus flat (ps) by port group, tolerance $tolerance ps\n"
puts $out [join $table \n]
puts $out "\n$verdict: [llength $failures] of [llength $rows] arcs beyond $tolerance ps or missing"
if {[llength $failures]} {
  puts $out "\nBeyond tolerance or missing"
  puts $out [join $failures \n]
}
puts $out "\nEvery arc (ps)"
puts $out [format "%-22s %-5s %-8s %-5s %10s %10s %10s" port clock kind edge flat view diff]
puts $out [join $rows \n]
close $out

puts "Liberty view at $corner against the flat design, worst view minus flat (ps)"
puts [join $table \n]
puts "$verdict: [llength $failures] of [llength $rows] arcs beyond $tolerance ps or missing, see $report"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
