# Scan chains traced flop by flop from scan_in to scan_out

set odb_file $::env(MOORHEN_ODB)
read_db $odb_file
set block [ord::get_db_block]
set problems {}
set notes {}

set chain_count 8
set chain_clocks {clk clk clk clk clk clk clk aclk}
set balance_limit 0.02

proc is_scan_flop {inst} {
  regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

# Buffers and inverters pass a signal from A to Y
proc buffer_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(INV|CKINV)} $master]} {
    return invert
  }
  if {[regexp {^(BUF|CKBUF|HB)} $master]} {
    return buffer
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Scan inputs and scan_out ports fed by a net, through buffers and inverters.
# Each entry is {kind object inversions}.
proc scan_loads {net {inversions 0}} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [is_scan_flop $inst]} {
      lappend loads [list flop $inst $inversions]
      continue
    }
    set kind [buffer_kind $inst]
    if {$kind eq "" || $pin ne "A"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      set step [expr {$kind eq "invert"}]
      lappend loads {*}[scan_loads $output [expr {$inversions + $step}]]
    }
  }
  return $loads
}

# The port behind a pin, back through buffers, inverters and clock gates.
# Returns {port inversions}, or {"" description} where the trace stops.
proc source_port {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" "open pin"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list "" "undriven net [$net getName]"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set kind [buffer_kind $inst]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {$kind ne ""} {
      incr inversions [expr {$kind eq "invert"}]
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" "[$inst getName] ($master)"]
    }
  }
  return [list "" "more than 100 cells deep"]
}

set clock_cache [dict create]

proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  set key [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {![dict exists $::clock_cache $key]} {
    lassign [source_port [$flop findITerm CLK]] port detail
    dict set ::clock_cache $key [expr {$port eq "" ? "none: $detail" : $port}]
  }
  return [dict get $::clock_cache $key]
}

# The flop that drives this flop's D through buffers and inverters alone
proc sampled_flop {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return $inst
    }
    if {[buffer_kind $inst] eq ""} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Storage cells, and scan enables of flops and clock gates
set scan_flops {}
set plain_storage {}
set stray_enables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $master]} {
    lappend plain_storage "[$inst getName] ($master)"
  }
  if {[is_scan_flop $inst] || [string match ICG* $master]} {
    lassign [source_port [$inst findITerm SE]] port inversions
    if {$port ne "scan_en" || $inversions % 2} {
      lappend stray_enables "[$inst getName] ($port $inversions)"
    }
  }
}
if {[llength $plain_storage]} {
  lappend problems "[llength $plain_storage] flops or latches without scan: [join [lrange $plain_storage 0 49] {, }]"
}
if {[llength $stray_enables]} {
  lappend problems "[llength $stray_enables] SE pins not driven by scan_en: [join [lrange $stray_enables 0 9] {, }]"
}
if {![llength $scan_flops]} {
  lappend problems "the design has no scan flop"
}

# Chains, from each scan_in port to the first port reached
set visits [dict create]
set rows {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected_clock [lindex $chain_clocks $chain]
  set start_port "scan_in\[$chain\]"
  set bterm [$block findBTerm $start_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "chain $chain: $start_port is missing or open"
    lappend rows [list $chain $expected_clock 0 - - - -]
    continue
  }

  set net [$bterm getNet]
  set flops {}
  set inversions 0
  set end_port -
  set where $start_port
  set wrong_clock {}
  set clocks {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {
        expr {[lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1]}
      }]
      set listed [expr {[llength $names] ? " ([join [lrange $names 0 4] {, }])" : ""}]
      lappend problems "chain $chain: [llength $loads] scan loads after $where$listed"
      break
    }
    lassign [lindex $loads 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      set end_port $object
      break
    }

    set flop $object
    set name [$flop getName]
    if {[dict exists $visits $name]} {
      lappend problems "chain $chain: reaches $name again, which is on chain [dict get $visits $name]"
      break
    }
    dict set visits $name $chain
    lappend flops $flop

    set clock [clock_of $flop]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    if {$clock ne $expected_clock} {
      lappend wrong_clock "$name ($clock)"
    }

    set where $name
    set output [$flop findITerm QN]
    if {$output eq "NULL"} {
      set output [$flop findITerm Q]
    } else {
      incr inversions
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain: output of $name is open"
      break
    }
  }

  if {$end_port ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain: ends on $end_port, not scan_out\[$chain\]"
  }
  # clk and aclk are related, so a flop that samples the other clock is a
  # timed crossing and not a synchroniser. A chain end on one is only noted.
  if {[llength $flops]} {
    set last [lindex $flops end]
    set sampled [sampled_flop $last]
    if {$sampled ne "NULL" && [clock_of $sampled] ne [clock_of $last]} {
      lappend notes "chain $chain ends on [$last getName], which samples [$sampled getName] of [clock_of $sampled]"
    }
  }
  if {[llength $wrong_clock]} {
    lappend problems "chain $chain: [llength $wrong_clock] flops not on $expected_clock: [join [lrange $wrong_clock 0 9] {, }]"
  }
  set length [llength $flops]
  if {!$length} {
    lappend problems "chain $chain: no flop"
    lappend rows [list $chain $expected_clock 0 $inversions $end_port - -]
    continue
  }
  lappend rows [list $chain [join $clocks +] $length $inversions $end_port \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  if {$chain < 7} {
    lappend lengths $length
  }
}

# Coverage: every scan flop on a chain
set unchained {}
foreach flop $scan_flops {
  if {![dict exists $visits [$flop getName]]} {
    lappend unchained [$flop getName]
  }
}
if {[llength $unchained]} {
  lappend problems "[llength $unchained] scan flops on no chain: [join [lrange $unchained 0 9] {, }]"
}

# Balance of the clk chains
set longest [tcl::mathfunc::max 0 {*}$lengths]
set shortest [tcl::mathfunc::min $longest {*}$lengths]
set spread [expr {$longest ? double($longest - $shortest) / $longest : 1.0}]
if {$spread > $balance_limit} {
  lappend problems [format "clk chains differ by %.2f%% (%d to %d flops), more than %.0f%%" \
    [expr {100 * $spread}] $shortest $longest [expr {100 * $balance_limit}]]
}

# Report
set lines {}
lappend lines "Scan chains of $odb_file"
lappend lines ""
lappend lines [format "%-5s  %-5s  %6s  %10s  %-12s  %-44s  %s" chain clock length inversions end first last]
foreach row $rows {
  lappend lines [format "%-5s  %-5s  %6s  %10s  %-12s  %-44s  %s" {*}$row]
}
lappend lines ""
lappend lines [format "clk chains: %d to %d flops, spread %.2f%% (limit %.0f%%)" \
  $shortest $longest [expr {100 * $spread}] [expr {100 * $balance_limit}]]
lappend lines "scan flops: [llength $scan_flops], on a chain: [dict size $visits]"
lappend lines ""
foreach note $notes {
  lappend lines "NOTE $note"
}
foreach problem $problems {
  lappend lines "FAIL $problem"
}
lappend lines [expr {[llength $problems] ? "check_scan: FAILED" : "check_scan: passed"}]

set report [file join $::env(REPORTS_DIR) scan_chains.rpt]
set stream [open $report w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
puts "Report in $report"

if {[llength $problems]} {
  exit 1
}
