# Stand-alone hand-off SDC of one mode at one corner, and its check against the flow SDC

set corner $::env(MOORHEN_CORNER)
set mode $::env(MOORHEN_MODE)
set step $::env(MOORHEN_SDC_STEP)
set sdc $::env(MOORHEN_HANDOFF)/moorhen_det_${mode}_${corner}.sdc
set table $::env(MOORHEN_HANDOFF)/sdc_check/${mode}_${corner}.txt
set tolerance 0.01

foreach lib [concat $::env([dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]) \
               $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# Worst setup and hold slack at each port (ps), inputs as startpoints and
# outputs as endpoints
proc port_slacks {} {
  set slacks {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      # One path comes for each path group, and a port such as scan_en reaches
      # both clocks' registers.
      set slack none
      foreach end [find_timing_paths $side $port -path_delay $delay] {
        set value [sta::time_sta_ui [$end slack]]
        if {$slack eq "none" || $value < $slack} {
          set slack $value
        }
      }
      if {$slack ne "none"} {
        set slack [format %.3f $slack]
      }
      dict set slacks "[get_full_name $port] $delay" $slack
    }
  }

  # Case analysis is compared too, because functional mode holds scan_en at 0
  # and shift times it.
  foreach port [all_inputs -no_clocks] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    dict set slacks "[get_full_name $port] case" [expr {$value in {0 1} ? $value : "none"}]
  }
  return $slacks
}

proc sample {slacks} {
  foreach key {"lane_i_y0\[0\] max" "lane_i_y0\[0\] min" "lane_o_y0\[0\] max" "lane_o_y0\[0\] min"
               "llr_valid max" "s_axi_wdata\[0\] max" "s_axi_rdata\[0\] max" "scan_in\[0\] min" "scan_out\[7\] max"
               "scan_en max" "scan_en min" "scan_en case"} {
    if {[dict exists $slacks $key]} {
      puts [format "  %-18s %-4s %s" {*}[split $key] [dict get $slacks $key]]
    }
  }
}

if {$step eq "write"} {
  read_db $::env(MOORHEN_ODB)
  read_spef $::env(MOORHEN_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(MOORHEN_ROOT)/constraints/moorhen_det_${mode}.sdc
  # A load set after the SPEF is timed wrongly until the SPEF is read again.
  read_spef $::env(MOORHEN_SPEF)
  report_worst_slack -max

  file mkdir [file dirname $table]
  set raw $sdc.raw
  write_sdc -no_timestamp $raw
  set in [open $raw]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  file delete $raw

  # Clock arrival at each reference register, early and late, which the flow
  # SDC's port delays count from
  set arrivals {}
  foreach line $lines {
    if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\] .*-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock label]
        || [dict exists $arrivals $clock $label]} {
      continue
    }
    set vertex [lindex [[get_pins $label] vertices] 0]
    foreach delay {min max} {
      set paths [$vertex path_iterator rise $delay]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
          dict set arrivals $clock $label $delay [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
    if {![dict exists $arrivals $clock $label min] || ![dict exists $arrivals $clock $label max]} {
      error "no early and late arrival of $clock at $label"
    }
  }
  if {![dict size $arrivals]} {
    error "the flow SDC has no delay with a reference pin"
  }

  # Delays with a reference pin become plain delays against the clock port:
  # inputs add the reference arrival, outputs subtract it, late for -max and
  # early for -min, as the timer takes them.
  set groups {}
  set order {}
  foreach line $lines {
    if {[string match "#*" $line]} {
      continue
    }
    if {[regexp {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
           $line -> command direction value clock options label rest]} {
      set delays [regexp -all -inline -- {-min|-max} $options]
      if {[llength $delays] != 1} {
        error "a delay with a reference pin for both min and max: $line"
      }
      set arrival [dict get $arrivals $clock $label [string range [lindex $delays 0] 1 end]]
      set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
      set line [format "%s %.4f -clock \[get_clocks {%s}\] %s%s" $command $value $clock $options $rest]
    }
    if {[regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $line -> head port]} {
      if {![dict exists $groups $head]} {
        lappend order $head
      }
      dict lappend groups $head $port
    } else {
      lappend order $line
    }
  }

  set out [open $sdc w]
  puts $out "# moorhen_det, [string map {func functional shift {scan shift}} $mode] mode at [string toupper $corner] (ps, fF)"
  puts $out "# Generated by flow/scripts/write_handoff_sdc.tcl from constraints/moorhen_det_${mode}.sdc"
  puts $out "# on the routed block. Port delays count from the clock ports. The flow SDC"
  puts $out "# counts them from the clock arrival at one register, which here is"
  foreach clock [lsort [dict keys $arrivals]] {
    dict for {label values} [dict get $arrivals $clock] {
      puts $out [format "#   %-5s %s, %.1f ps early, %.1f ps late" $clock $label [dict get $values min] [dict get $values max]]
    }
  }
  foreach entry $order {
    if {![dict exists $groups $entry]} {
      puts $out $entry
      continue
    }
    set ports [dict get $groups $entry]
    if {[llength $ports] == 1} {
      puts $out "$entry \[get_ports {[lindex $ports 0]}\]"
      continue
    }
    puts $out "$entry \[get_ports {\\"
    for {set index 0} {$index < [llength $ports]} {incr index 6} {
      puts $out "  [join [lrange $ports $index [expr {$index + 5}]] { }] \\"
    }
    puts $out "}\]"
  }
  close $out

  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*source\M|-reference_pin|at_mean_arrival} $text]} {
    error "$sdc still refers to the flow's helpers"
  }

  set slacks [port_slacks]
  set file [open $table w]
  dict for {key slack} $slacks {
    puts $file "$key $slack"
  }
  close $file
  puts "Wrote $sdc"
  puts "Port slack with the flow SDC, $mode at $corner:"
  sample $slacks
} else {
  read_verilog $::env(MOORHEN_NETLIST)
  link_design moorhen_det
  read_sdc $sdc
  read_spef $::env(MOORHEN_SPEF)
  report_worst_slack -max

  if {![file exists $table]} {
    error "no port slack table $table from the flow SDC"
  }
  set file [open $table]
  set flow {}
  while {[gets $file line] >= 0} {
    lassign [split $line] port delay slack
    dict set flow "$port $delay" $slack
  }
  close $file

  set slacks [port_slacks]
  puts "Port slack with the hand-off SDC, $mode at $corner:"
  sample $slacks
  set differences 0
  set worst 0.0
  dict for {key slack} $flow {
    set mine [expr {[dict exists $slacks $key] ? [dict get $slacks $key] : "missing"}]
    set case [expr {[lindex $key end] eq "case"}]
    set unit [expr {$case ? "" : " ps"}]
    if {$case || $slack eq "none" || $mine eq "none" || $mine eq "missing"} {
      set same [expr {$slack eq $mine}]
    } else {
      set gap [expr {abs($mine - $slack)}]
      set worst [expr {max($worst, $gap)}]
      set same [expr {$gap <= $tolerance}]
    }
    if {!$same} {
      incr differences
      if {$differences <= 10} {
        puts "FAIL $key: flow SDC $slack$unit, hand-off SDC $mine$unit"
      }
    }
  }
  if {[dict size $slacks] != [dict size $flow] || [dict size $flow] == 0} {
    incr differences
    puts "FAIL [dict size $slacks] port checks with the hand-off SDC, [dict size $flow] with the flow SDC"
  }
  puts [format "%d port checks, largest difference %.3f ps, %d beyond %.2f ps" \
          [dict size $flow] $worst $differences $tolerance]
  if {$differences} {
    puts "check_handoff_sdc $mode $corner: FAILED"
    exit 1
  }
  puts "check_handoff_sdc $mode $corner: passed"
}
