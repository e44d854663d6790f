# Two abutted instances, west lane_o_* into east lane_i_*, timed flat and with the Liberty views

set step $::env(MOORHEN_PAIR_STEP)
set work $::env(MOORHEN_VIEWS)/pair
set tolerance 10.0
file mkdir $work

# Netlist of one instance and the pair top
if {$step eq "netlist"} {
  source $::env(SCRIPTS_DIR)/util.tcl
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(MOORHEN_ODB)
  write_verilog -remove_cells [find_physical_only_masters] $work/moorhen_det.v

  set widths {}
  foreach port [get_ports lane_o_*] {
    regexp {^lane_o_(.*)\[([0-9]+)\]$} [get_full_name $port] -> field bit
    if {![dict exists $widths $field] || $bit >= [dict get $widths $field]} {
      dict set widths $field [expr {$bit + 1}]
    }
  }

  # Each instance has clock ports of its own, so that its SPEF keeps the
  # clock net up to its pin.
  set out [open $work/moorhen_det_pair.v w]
  puts $out "module moorhen_det_pair (clk_west, clk_east, aclk_west, aclk_east, scan_en);"
  puts $out "  input clk_west, clk_east, aclk_west, aclk_east, scan_en;"
  set west {}
  set east {}
  dict for {field width} $widths {
    puts $out "  wire \[[expr {$width - 1}]:0\] lane_$field;"
    lappend west ".lane_o_$field\(lane_$field\)"
    lappend east ".lane_i_$field\(lane_$field\)"
  }
  puts $out "  moorhen_det west (.clk(clk_west), .aclk(aclk_west), .scan_en(scan_en), [join $west {, }]);"
  puts $out "  moorhen_det east (.clk(clk_east), .aclk(aclk_east), .scan_en(scan_en), [join $east {, }]);"
  puts $out "endmodule"
  close $out
  exit 0
}

# The two halves of a lane net, west lane_o_* and east lane_i_*, are one net
# of the top, and a second read_spef would replace the first half. They are
# joined here, with the two pin nodes as one, and read after both instances.
proc join_lane_nets {spef_file out_file} {
  set in [open $spef_file]
  set text [read $in]
  close $in

  set names {}
  set map_start [string first "\n*NAME_MAP" $text]
  if {$map_start >= 0} {
    set map_end [string first "\n*D_NET" $text $map_start]
    foreach line [split [string range $text $map_start $map_end] \n] {
      if {[regexp {^\*([0-9]+)\s+(\S+)} $line -> id name]} {
        dict set names "*$id" $name
      }
    }
  }
  set starts {}
  foreach {match token} [regexp -all -inline -indices {\n\*D_NET (\S+)} $text] {
    set token [string range $text {*}$token]
    set name [expr {[dict exists $names $token] ? [dict get $names $token] : $token}]
    dict set starts $name [lindex $match 0]
  }

  set out [open $out_file w]
  foreach line [split [string range $text 0 [string first "\n*D_NET" $text]] \n] {
    if {[regexp {^\*(SPEF|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER|[TCRL]_UNIT)\M} $line]} {
      puts $out $line
    } elseif {[string match {\*DESIGN *} $line]} {
      puts $out "*DESIGN \"moorhen_det_pair\""
    }
  }

  set count 0
  dict for {net start} $starts {
    if {![regexp {^lane_o_(.*)$} $net -> bit] || ![dict exists $starts lane_i_$bit]} continue
    set top_net lane_$bit
    set conn {}
    set caps {}
    set resistors {}
    set total 0.0
    set nodes [dict create]
    foreach {path half} [list west lane_o_$bit east lane_i_$bit] {
      set begin [dict get $starts $half]
      set section [string range $text $begin [string first "\n*END" $text $begin]]
      set part ""
      foreach line [lrange [split $section \n] 1 end] {
        set words {}
        foreach word [regexp -all -inline {\S+} $line] {
          if {[regexp {^(\*[0-9]+)(.*)$} $word -> id rest] && [dict exists $names $id]} {
            set word [dict get $names $id]$rest
          }
          lappend words $word
        }
        if {![llength $words] || [regexp {^\*(CONN|CAP|RES)$} [lindex $words 0] -> part]} continue
        # Nodes of this half become nodes of the top net, the pin node is
        # shared, and anything else is inside the instance.
        set renamed {}
        foreach word $words {
          if {$word eq $half} {
            set word $top_net:0
          } elseif {[string first $half: $word] == 0} {
            if {![dict exists $nodes $path$word]} {
              dict set nodes $path$word $top_net:[expr {[dict size $nodes] + 1}]
            }
            set word [dict get $nodes $path$word]
          } elseif {[string match {*:*} $word] && ![string is double $word]} {
            set word $path/$word
          }
          lappend renamed $word
        }
        switch $part {
          CONN {
            if {[lindex $renamed 0] in {*I *N}} {
              lappend conn [join $renamed]
            }
          }
          CAP {
            lappend caps [lrange $renamed 1 end]
            set total [expr {$total + [lindex $renamed end]}]
          }
          RES {
            lappend resistors [lrange $renamed 1 end]
          }
        }
      }
    }
    puts $out "\n*D_NET $top_net [format %.6f $total]\n*CONN"
    puts $out [join $conn \n]
    puts $out "*CAP"
    set id 0
    foreach cap $caps {
      puts $out "[incr id] [join $cap]"
    }
    puts $out "*RES"
    set id 0
    foreach resistor $resistors {
      puts $out "[incr id] [join $resistor]"
    }
    puts $out "*END"
    incr count
  }
  close $out
  if {!$count} {
    error "$spef_file has no lane_o_* and lane_i_* nets to join"
  }
  return $count
}

# Worst setup and hold slack (ps) of the paths into the east lane pins, with
# their endpoints
proc boundary_slack {} {
  set lanes [get_pins east/lane_i_*]
  set found {}
  foreach end [find_timing_paths -through $lanes -path_delay min_max -group_path_count 1] {
    set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $found $check] || $slack < [lindex [dict get $found $check] 0]} {
      dict set found $check [list $slack [get_full_name [$end pin]]]
    }
  }
  foreach check {setup hold} {
    if {![dict exists $found $check]} {
      error "no $check path crosses the pair boundary"
    }
  }
  report_checks -through $lanes -path_delay min_max -fields {slew cap} -digits 1 \
    > $::work/paths_${::step}_$::corner.rpt
  return $found
}

set corner $::env(MOORHEN_CORNER)
if {$step eq "flat"} {
  set corner_libs [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
  foreach lib [concat $::env($corner_libs) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  read_verilog $work/moorhen_det.v
} else {
  read_liberty -max $::env(MOORHEN_VIEWS)/moorhen_det_$corner.lib
  read_liberty -min $::env(MOORHEN_VIEWS)/moorhen_det_${corner}_min.lib
}
read_verilog $work/moorhen_det_pair.v
link_design moorhen_det_pair

# Functional clocks, reaching both instance pins at the same time. No
# derates, because a derate on a view's arc is not the derate of the flat
# paths inside it.
create_clock -name clk -period 943 [get_ports {clk_west clk_east}]
create_clock -name aclk -period 1886 [get_ports {aclk_west aclk_east}]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

if {$step eq "flat"} {
  # The pins of the unconnected ports have no net in the top.
  suppress_msg 1655
  read_spef -path west $::env(MOORHEN_SPEF)
  read_spef -path east $::env(MOORHEN_SPEF)
  puts "Joined [join_lane_nets $::env(MOORHEN_SPEF) $work/lanes.spef] lane nets"
  read_spef $work/lanes.spef
  report_parasitic_annotation

  set out [open $work/flat_$corner.txt w]
  dict for {check worst} [boundary_slack] {
    lassign $worst slack endpoint
    puts $out "$check [format %.3f $slack] $endpoint"
  }
  close $out
  exit 0
}

# Views against flat
set view [boundary_slack]
set flat {}
set in [open $work/flat_$corner.txt]
while {[gets $in line] >= 0} {
  if {![regexp {^(setup|hold) (-?[0-9.]+) (\S+)$} $line -> check slack endpoint]} {
    error "$work/flat_$corner.txt: cannot parse '$line'"
  }
  dict set flat $check [list $slack $endpoint]
}
close $in

set lines {}
lappend lines [format "%-6s %9s %9s %10s  %s" check flat views views-flat "endpoints (flat, views)"]
set failures 0
foreach check {setup hold} {
  if {![dict exists $flat $check]} {
    error "$work/flat_$corner.txt has no $check slack"
  }
  lassign [dict get $flat $check] flat_slack flat_end
  lassign [dict get $view $check] view_slack view_end
  set diff [expr {$view_slack - $flat_slack}]
  if {$diff > $tolerance} {
    incr failures
  }
  lappend lines [format "%-6s %9.1f %9.1f %+10.1f  %s, %s" $check $flat_slack $view_slack $diff $flat_end $view_end]
}
if {$failures} {
  lappend lines "FAIL: views optimistic by more than $tolerance ps in $failures of 2 checks"
} else {
  lappend lines "PASS: views no more than $tolerance ps optimistic"
}

set report $::env(MOORHEN_VIEWS)/pair_timing_$corner.rpt
set out [open $report w]
puts $out "Pair boundary at $corner, west lane_o_* into east lane_i_*, slack (ps)"
puts $out "Flat: $::env(MOORHEN_ODB) with $::env(MOORHEN_SPEF) on each instance"
puts $out "Views: $::env(MOORHEN_VIEWS)/moorhen_det_$corner.lib and moorhen_det_${corner}_min.lib\n"
puts $out [join $lines \n]
foreach side {flat view} {
  set in [open $work/paths_${side}_$corner.rpt]
  puts $out "\nWorst paths, $side\n[read $in]"
  close $in
}
close $out

puts "Pair boundary at $corner, slack (ps)"
puts [join $lines \n]
puts "Report: $report"
exit [expr {$failures ? 1 : 0}]
