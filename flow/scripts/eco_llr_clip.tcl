# LLR clip ECO on the base block's final database: the patch's cells and
# registers, scan and clock hook-up, repair of the new logic, and a route of
# the changed nets in rounds with every other wire held

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(MOORHEN_FLOW)/scripts/eco_util.tcl

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc is_register {master} {
  regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Nets that the patch does not name get a prefix of their own
proc patch_name {name} {
  return llr_clip_[regsub -all {[^A-Za-z0-9_]} $name _]
}

# A port's net, or the net behind its buffer where the port feeds buffers
# only (the ECO stage buffers every port that meets logic)
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 860 "Patch leaf: no port $name"
  }
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT"} {
    return $net
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![string match BUF* [$master getName]]} {
      return $net
    }
    lappend buffers [list [[$iterm getInst] getName] [$iterm getInst]]
  }
  if {[llength $buffers] == 0} {
    return $net
  }
  set buffer [lindex [lsort -index 0 $buffers] 0 1]
  return [[$buffer findITerm Y] getNet]
}

# Gates that drive nothing, from the given nets back towards the registers.
# Registers, macros, port buffers and cells on clock nets always stay.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [is_register $master] || ![string match CORE* [$master getType]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    if {[$iterm isOutputSignal] && [net_loads $net] > 0} {
      return 0
    }
  }
  return 1
}

proc sweep_dead {block names} {
  set removed {}
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_loads $net] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    if {![sweepable $inst]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
        lappend nets $other
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach other $nets {
      if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
        odb::dbNet_destroy $other
      } else {
        lappend names [$other getName]
      }
    }
  }
  return $removed
}

# Scan loads behind a net, through buffers and inverters: {kind object link
# terminal}, where link is the pin on this net that leads there and terminal
# the SI pin or scan_out port at the end
proc scan_successors {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend found [list flop $inst $iterm $iterm]
    } elseif {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        foreach successor [scan_successors $output] {
          lassign $successor kind object link terminal
          lappend found [list $kind $object $iterm $terminal]
        }
      }
    }
  }
  return $found
}

# A net whose loads are scan inputs alone, through buffers and inverters
proc scan_only {net} {
  foreach bterm [$net getBTerms] {
    if {![string match {scan_out\[*\]} [$bterm getName]]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {$pin ne "A" || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    if {![scan_only [[$inst findITerm Y] getNet]]} {
      return 0
    }
  }
  return 1
}

proc scan_chains {block} {
  set chains {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
      set successors [scan_successors $net]
      if {[llength $successors] != 1} {
        utl::error FLW 861 "Scan chain $chain: [llength $successors] scan loads after [llength $flops] flops"
      }
      lassign [lindex $successors 0] kind object
      if {$kind eq "port"} {
        break
      }
      lappend flops $object
      set net [[$object findITerm QN] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

# The port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Leaves of a clock branch: nets on register clock pins whose path up through
# buffers alone reaches the branch's root net. Inverter pairs count as buffers.
proc branch_leaves {block root} {
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict lappend leaves [$net getName] $inst
    }
  }
  set found [dict create]
  dict for {name sinks} $leaves {
    set net [$block findNet $name]
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne $root} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
        break
      }
      incr inversions [regexp {^(INV|CKINV)} $master]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq $root && $inversions % 2 == 0} {
      dict set found $name $sinks
    }
  }
  return $found
}

# The net of a clock source of the patch: a port, or a clock gate's pin
proc clock_root {block kind object pin} {
  if {$kind eq "port"} {
    set bterm [$block findBTerm $object]
    if {$bterm ne "NULL"} {
      return [$bterm getNet]
    }
  } else {
    set inst [$block findInst $object]
    if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  utl::error FLW 862 "Clock source $object $pin is not in the block"
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Worst slew at the clock pins of a leaf, from the session's parasitics
proc leaf_pin_slew {name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Start cells whose place or orientation changed
proc moved_start_cells {block before} {
  set moved {}
  dict for {name record} [dict get $before cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $record master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      lappend moved [list $name $x $y $orient {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $moved
}

# Legalization with every start cell locked, and the check that none moved
proc legalize_new {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set moved [moved_start_cells $block $before]
  foreach record $moved {
    utl::warn FLW 863 "Start cell moved: [join $record { }]"
  }
  if {[llength $moved]} {
    utl::error FLW 864 "[llength $moved] start cells moved in legalization"
  }
}

proc write_llr_clip_report {path source patch changes rerouted router_changed fill rounds released
                            swept registers ties slack_before slack_after clock_pins} {
  set stream [open $path w]
  puts $stream "LLR clip ECO of moorhen_det, written by flow/scripts/eco_llr_clip.tcl"
  puts $stream "Start: $source"
  puts $stream "Patch: $patch"
  puts $stream ""
  puts $stream [format "%-34s %8s" Change Count]
  foreach kind {added removed resized moved} {
    puts $stream [format "%-34s %8d" "cells $kind" [llength [dict get $changes $kind]]]
  }
  puts $stream [format "%-34s %8d" "  of them dead gates swept" [llength $swept]]
  puts $stream [format "%-34s %8d" "  of them tie cells added" [llength $ties]]
  puts $stream [format "%-34s %8d" "nets rerouted" [dict size $rerouted]]
  puts $stream [format "%-34s %8d" "held nets freed" [llength $released]]
  puts $stream [format "%-34s %8d" "other nets changed by the router" [llength $router_changed]]
  puts $stream [format "%-34s %8d" "fill cells removed" [llength [lindex $fill 0]]]
  puts $stream [format "%-34s %8d" "fill cells placed" [lindex $fill 1]]
  puts $stream ""
  puts $stream [format "%-34s %10s %10s" "Route round" violations "nets freed"]
  foreach round $rounds {
    puts $stream [format "%-34s %10s %10d" {*}$round]
  }
  puts $stream ""
  puts $stream [format "%-34s %10s %10s" "Slack, extracted (ps)" before after]
  foreach {key label} {setup "setup WNS" setup_tns "setup TNS" hold "hold WNS" hold_tns "hold TNS"} {
    puts $stream [format "%-34s %10.1f %10.1f" $label [dict get $slack_before $key] [dict get $slack_after $key]]
  }
  puts $stream ""
  puts $stream "Registers on a new clock leaf (name, change, cell, leaf, its sinks before; chain, neighbour, SE net)"
  foreach register $registers {
    puts $stream "  [join $register { }]"
  }
  puts $stream ""
  puts $stream "Clock pin slew of the leaves that took a register, worst over their sinks (ps)"
  foreach {leaf slew} $clock_pins {
    puts $stream [format "  %-40s %8.1f" $leaf $slew]
  }
  foreach {kind heading} {added "Cells added (name, master)" removed "Cells removed (name, master)"
      resized "Cells resized (name, from, to)" moved "Cells moved (name, from x y, to x y in DBU)"} {
    puts $stream ""
    puts $stream $heading
    foreach record [dict get $changes $kind] {
      puts $stream "  [join $record { }]"
    }
  }
  puts $stream ""
  puts $stream "Fill cells removed under new cells (name, master)"
  foreach record [lindex $fill 0] {
    puts $stream "  [join $record { }]"
  }
  foreach {list heading} [list [lsort [dict keys $rerouted]] "Nets rerouted" [lsort $released] "Held nets freed" \
      [lsort $router_changed] "Other nets changed by the router"] {
    puts $stream ""
    puts $stream $heading
    foreach name $list {
      puts $stream "  $name"
    }
  }
  close $stream
  utl::info FLW 865 [format "LLR clip: %d cells added, %d removed, %d resized, %d moved, %d nets rerouted, %d held nets freed" \
    [llength [dict get $changes added]] [llength [dict get $changes removed]] [llength [dict get $changes resized]] \
    [llength [dict get $changes moved]] [dict size $rerouted] [llength $released]]
}

# Metal of the new cells on M1 and M2, pins and obstructions, placed:
# {level x1 y1 x2 y2} with a margin around each shape
proc new_cell_metal {block before margin} {
  set shapes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $before cells [$inst getName]] || [$master isFiller]} {
      continue
    }
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 2} {
        continue
      }
      set x1 [$box xMin]
      set x2 [$box xMax]
      set y1 [$box yMin]
      set y2 [$box yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      lappend shapes [list [$layer getRoutingLevel] [expr {$x + $x1 - $margin}] [expr {$y + $y1 - $margin}] \
        [expr {$x + $x2 + $margin}] [expr {$y + $y2 + $margin}]]
    }
  }
  return $shapes
}

# Start nets with a wire or via on a level of the given shapes that touches
# one of them
proc nets_on_shapes {block shapes skip} {
  set bin 2000
  set index [dict create]
  foreach shape $shapes {
    lassign $shape level x1 y1 x2 y2
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        dict lappend index $i,$j $shape
      }
    }
  }
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $skip [$net getName]]} {
      continue
    }
    set hit 0
    $path_iterator begin $wire
    while {!$hit && [$path_iterator getNextPath $path]} {
      while {!$hit && [$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [[$shape getVia] getTechVia]
          }
          if {$via eq "NULL"} {
            continue
          }
          set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
        } else {
          set level [[$shape getTechLayer] getRoutingLevel]
          set levels [list $level $level]
        }
        if {[lindex $levels 0] > 2} {
          continue
        }
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        for {set i [expr {$x1 / $bin}]} {!$hit && $i <= $x2 / $bin} {incr i} {
          for {set j [expr {$y1 / $bin}]} {!$hit && $j <= $y2 / $bin} {incr j} {
            if {![dict exists $index $i,$j]} {
              continue
            }
            foreach cell_shape [dict get $index $i,$j] {
              lassign $cell_shape level a1 b1 a2 b2
              if {$level in $levels && $x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1} {
                set hit 1
                if {[$net getSigType] eq "CLOCK"} {
                  utl::warn FLW 898 "Clock net [$net getName]: level $levels shape $x1 $y1 $x2 $y2 meets new cell metal $cell_shape"
                }
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Route rounds after the first
# Each round is a session of its own, since the router misses nets that turn
# from special back to normal within one session (DRT-0218).
set state $::env(RESULTS_DIR)/eco_round.tcl
if {[file exists $state]} {
  read_db $::env(RESULTS_DIR)/eco_round.odb
  source $state
  file delete $state
  incr round
} else {
  read_db $::env(MOORHEN_LLR_CLIP_START)
  set round 1
  set rounds {}
  set released_nets {}
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

if {$round == 1} {
  # Timing before
  # The start's own extraction is read before the SDC, whose port budgets
  # take the mean clock arrival of the extracted tree.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(MOORHEN_LLR_CLIP_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(MOORHEN_SDC)
  set_propagated_clock [all_clocks]
  set slack_before [slack_summary before]
  set before [design_snapshot]

  # Start fill comes back after the route wherever no new cell sits, under
  # its own name, so the frozen placement sees only the overlapped fill go.
  set start_fill {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend start_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  global_route -start_incremental

  source $::env(MOORHEN_LLR_CLIP_PATCH)
  set new_insts {}
  set nets [dict create]
  set constants [dict create]
  set ties {}

  # New registers
  # The patch names plain flops, and each becomes the scan flop that the
  # base flow's swap makes of it.
  set new_registers [dict create]
  foreach register $patch_registers {
    lassign $register name change master
    if {$change ne "new"} {
      continue
    }
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
      utl::error FLW 866 "New register $name: $master has no scan twin"
    }
    if {[$block findInst $name] ne "NULL"} {
      utl::error FLW 867 "New register $name is in the start database already"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] $name]
    dict set new_registers $name $inst
    lappend new_insts $inst
  }

  # Leaves
  foreach leaf $patch_leaves {
    lassign $leaf name kind object pin
    switch $kind {
      register - macro - gate {
        set inst [$block findInst $object]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
          utl::error FLW 868 "Patch leaf $name: no pin $object/$pin"
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
          $iterm connect [odb::dbNet_create $block [patch_name $name]]
        }
        dict set nets $name [$iterm getNet]
      }
      port {
        dict set nets $name [port_net $block $object]
      }
      constant {
        dict set constants $name $object
      }
    }
  }
  foreach name $patch_nets {
    if {[$block findNet $name] ne "NULL"} {
      utl::error FLW 869 "New net $name is in the start database already"
    }
    dict set nets $name [odb::dbNet_create $block $name]
  }

  # A constant input gets a tie cell of its own, next to its load.
  proc connect_patch_pin {inst pin name} {
    global nets block constants ties db new_insts
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 870 "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    if {[dict exists $constants $name]} {
      set value [dict get $constants $name]
      set tie_name [patch_name tie_[llength $ties]]
      set tie [odb::dbInst_create $block [$db findMaster [expr {$value ? "TIEHIx1" : "TIELOx1"}]_ASAP7_75t_R] $tie_name]
      set tie_net [odb::dbNet_create $block ${tie_name}_net]
      [$tie findITerm [expr {$value ? "H" : "L"}]] connect $tie_net
      $iterm connect $tie_net
      lappend ties [list $tie_name [[$tie getMaster] getName] [$inst getName]/$pin]
      lappend new_insts $tie
      return
    }
    if {![dict exists $nets $name]} {
      utl::error FLW 871 "[$inst getName]/$pin: net $name is neither new nor a leaf"
    }
    $iterm connect [dict get $nets $name]
  }

  # Cells
  foreach cell $patch_cells {
    lassign $cell name master pins
    if {[$db findMaster $master] eq "NULL"} {
      utl::error FLW 872 "Patch cell $name: no master $master"
    }
    if {[$block findInst $name] ne "NULL"} {
      utl::error FLW 873 "Patch cell $name is in the start database already"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend new_insts $inst
    foreach {pin net} $pins {
      connect_patch_pin $inst $pin $net
    }
  }

  # Register D pins and other sinks
  # The enable of a new or ungated register is already a hold mux of the
  # patch, so every register takes its D net as it is.
  set cut_nets {}
  foreach register $patch_registers {
    lassign $register name change master d clock_kind clock_object clock_pin
    if {$change eq "new"} {
      set inst [dict get $new_registers $name]
      if {[[$inst findITerm QN] getNet] eq "NULL"} {
        [$inst findITerm QN] connect [odb::dbNet_create $block [patch_name $name]]
      }
    } else {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
        utl::error FLW 874 "Changed register $name is no scan flop of the start database"
      }
      set old [[$inst findITerm D] getNet]
      [$inst findITerm D] disconnect
      if {$old ne "NULL"} {
        lappend cut_nets [$old getName]
      }
    }
    connect_patch_pin $inst D $d
    if {$clock_kind ne "" && $change ne "new"} {
      set old [[$inst findITerm CLK] getNet]
      [$inst findITerm CLK] disconnect
    }
  }
  foreach pin $patch_pins {
    lassign $pin kind object pin_name name
    if {$kind eq "port"} {
      # An output port keeps its buffer, whose input takes the new net.
      set bterm [$block findBTerm $object]
      set driver [net_driver [$bterm getNet]]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set iterm [[$driver getInst] findITerm A]
      } else {
        set iterm $bterm
      }
    } else {
      set iterm [[$block findInst $object] findITerm $pin_name]
    }
    set old [$iterm getNet]
    $iterm disconnect
    lappend cut_nets [$old getName]
    if {[dict exists $constants $name] || ![dict exists $nets $name]} {
      utl::error FLW 875 "Patch pin $object $pin_name: net $name is no driven net"
    }
    $iterm connect [dict get $nets $name]
  }

  # Every new net has exactly one driver
  foreach name $patch_nets {
    set net [dict get $nets $name]
    set drivers 0
    foreach iterm [$net getITerms] {
      incr drivers [$iterm isOutputSignal]
    }
    if {$drivers != 1} {
      utl::error FLW 876 "New net $name has $drivers drivers"
    }
  }

  # Dead gates
  set swept [sweep_dead $block $cut_nets]
  utl::info FLW 877 "[llength $new_insts] cells added, [llength $swept] dead gates removed"

  # Places of the new cells
  # Each new cell goes to the centre of the cells that it connects to. Cells
  # that only reach other new cells follow them over a few passes.
  set tie_names [lmap tie $ties {lindex $tie 0}]
  set located [dict create]
  for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_insts {
      if {[$inst getName] in $tie_names} {
        continue
      }
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ($output ? ![$other isInputSignal] : ![$other isOutputSignal])} {
            continue
          }
          if {[dict exists $located [$neighbour getName]] || [$neighbour getPlacementStatus] ne "NONE"} {
            lappend points [inst_centre $neighbour]
          }
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found x y
          if {$found && [$bterm getIoType] eq ($output ? "OUTPUT" : "INPUT")} {
            lappend points [list $x $y]
          }
        }
      }
      if {[llength $points] == 0} {
        continue
      }
      set x [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]) / [llength $points]}]
      set y [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]) / [llength $points]}]
      place_at $inst $x $y
      dict set located [$inst getName] 1
    }
  }
  foreach inst $new_insts {
    if {![dict exists $located [$inst getName]] && [$inst getName] ni $tie_names} {
      utl::error FLW 878 "[$inst getName] connects to no placed cell"
    }
  }
  foreach tie $ties {
    lassign $tie name master load
    set load_inst [$block findInst [string range $load 0 [expr {[string last / $load] - 1}]]]
    place_at [$block findInst $name] {*}[inst_centre $load_inst]
  }

  # Clock leaves
  # Each new register, and each changed one that leaves its clock gate, takes
  # the nearest leaf of its clock's branch that has room: the tree has no
  # leaf over 24 clock pins.
  set register_records {}
  set branches [dict create]
  foreach register $patch_registers {
    lassign $register name change master d clock_kind clock_object clock_pin
    if {$clock_kind eq "" || [[[$block findInst $name] findITerm CLK] getNet] ne "NULL"} {
      continue
    }
    set inst [$block findInst $name]
    set clock "$clock_object$clock_pin"
    if {![dict exists $branches $clock]} {
      dict set branches $clock [branch_leaves $block [clock_root $block $clock_kind $clock_object $clock_pin]]
    }
    set centre [inst_centre $inst]
    set best {}
    dict for {leaf sinks} [dict get $branches $clock] {
      if {[net_loads [$block findNet $leaf]] >= 24} {
        continue
      }
      foreach sink $sinks {
        set gap [distance $centre [inst_centre $sink]]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $leaf $sink]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 879 "$name: no leaf of $clock has room for another clock pin"
    }
    lassign $best gap leaf sink

    # A new flop goes next to the leaf's nearest sink, so that its data wire
    # rather than the clock wire takes the distance.
    if {$change eq "new"} {
      place_at $inst {*}[inst_centre $sink]
    }
    set net [$block findNet $leaf]
    set sinks_before [net_loads $net]
    [$inst findITerm CLK] connect $net
    dict set branches $clock $leaf [list {*}[dict get $branches $clock $leaf] $inst]
    utl::info FLW 880 [format "%s: clock leaf %s of %s, %d sinks before, nearest sink %.1f um from its logic" \
      $name $leaf $clock $sinks_before [expr {$gap / 1000.0}]]
    lappend register_records [list $name $change [[$inst getMaster] getName] $leaf $sinks_before]
  }

  # Scan
  # Each new register goes into a chain of its clock, behind its nearest
  # chain neighbour, where the clk chains stay within 2% of each other. The
  # neighbour's scan path moves behind the new register: the first buffer of
  # that path where it serves scan alone, its SI pin otherwise.
  set chains [scan_chains $block]
  set chain_ports {}
  foreach flops $chains {
    lappend chain_ports [clock_port [[[lindex $flops 0] findITerm CLK] getNet]]
  }
  set records {}
  foreach record $register_records {
    lassign $record name change
    if {$change ne "new"} {
      lappend records $record
      continue
    }
    set inst [$block findInst $name]
    set port [clock_port [[$inst findITerm CLK] getNet]]
    set lengths [lmap flops $chains {llength $flops}]
    set candidates {}
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
      if {[lindex $chain_ports $chain] ne $port} {
        continue
      }
      set grown [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + 1}]]
      set same [lmap length $grown chain_port $chain_ports {expr {$chain_port eq $port ? $length : [continue]}}]
      set longest [tcl::mathfunc::max {*}$same]
      if {[llength $same] > 1 && double($longest - [tcl::mathfunc::min {*}$same]) / $longest > 0.02} {
        continue
      }
      set position 0
      foreach flop [lindex $chains $chain] {
        lappend candidates [list [distance [inst_centre $inst] [inst_centre $flop]] $chain $position $flop]
        incr position
      }
    }
    if {[llength $candidates] == 0} {
      utl::error FLW 881 "$name: no scan chain of $port can take it"
    }
    lassign [lindex [lsort -integer -index 0 $candidates] 0] gap chain position neighbour
    set neighbour_output [[$neighbour findITerm QN] getNet]
    lassign [lindex [scan_successors $neighbour_output] 0] kind object link terminal
    set moved $terminal
    if {[string match *dbITerm* $link] && [[$link getMTerm] getName] ne "SI"
        && [scan_only [[[$link getInst] findITerm Y] getNet]]} {
      set moved $link
    }
    $moved disconnect
    $moved connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $neighbour_output
    set enable_net [[$neighbour findITerm SE] getNet]
    [$inst findITerm SE] connect $enable_net
    lset chains $chain [linsert [lindex $chains $chain] [expr {$position + 1}] $inst]
    utl::info FLW 882 [format "%s: scan chain %d after %s (%.1f um), %d flops" \
      $name $chain [$neighbour getName] [expr {$gap / 1000.0}] [llength [lindex $chains $chain]]]
    lappend records [list {*}$record chain$chain [$neighbour getName] [$enable_net getName]]
  }
  set register_records $records
  set lengths [lmap flops $chains {llength $flops}]
  utl::info FLW 883 "Scan chain lengths: [join $lengths { }]"

  # Legalization
  legalize_new $block $before

  # Repair of the new logic
  # Every start cell and net is dont_touch while the resizer runs, so that it
  # can only size and buffer the new cells and nets. The start's own
  # dont_touch nets (scan port nets) keep the flag.
  set touched_nets {}
  set start_insts {}
  foreach inst [$block getInsts] {
    if {[dict exists $before cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend start_insts $inst
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && [dict exists $before pins [$net getName]]} {
      $net setDoNotTouch 1
      lappend touched_nets $net
    }
  }
  # Hold buffers go in front of loads, and a new register's scan path ends on
  # a start cell, so for this pass the start nets that gained or lost a pin
  # and the start cells that such nets reach are free. Hold repair only
  # inserts buffers, and it leaves start paths alone while they keep more
  # than the margin. It runs on the start's extraction, since placement
  # estimates of the start nets show hold misses that the block lacks, and
  # the resizer then stops on a driver whose loads are all locked (RSZ-3009).
  if {[dict get $slack_before hold] < $::env(MOORHEN_LLR_CLIP_HOLD_MARGIN)} {
    utl::warn FLW 894 "Start hold slack is below the hold margin, so hold repair may buffer start paths"
  }
  set freed {}
  foreach net $touched_nets {
    if {[net_pins $net] ne [dict get $before pins [$net getName]]} {
      $net setDoNotTouch 0
      lappend freed $net
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
          [$iterm getInst] setDoNotTouch 0
          lappend freed [$iterm getInst]
        }
      }
    }
  }
  repair_timing -hold -hold_margin $::env(MOORHEN_LLR_CLIP_HOLD_MARGIN)
  foreach object $freed {
    $object setDoNotTouch 1
  }

  # New nets have no extraction yet, and without wires the resizer saw the
  # clip paths meet timing that the extracted block then missed by 131 ps.
  # Placement estimates stand in for every net while it repairs setup.
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $::env(MOORHEN_LLR_CLIP_SETUP_MARGIN) -repair_tns 100
  foreach inst $start_insts {
    $inst setDoNotTouch 0
  }
  foreach net $touched_nets {
    $net setDoNotTouch 0
  }
  legalize_new $block $before

  # Wires of the changed nets
  set changes [cell_changes $before]
  set rerouted [nets_to_reroute $before $changes]

  # New cells sit where only fill was, and start wires may run there on M1
  # and M2 over their metal or within its 18 nm spacing. The router takes
  # held wires as they are, so these would stay as shorts into the new cells
  # (14 in the first ECO run). Such nets are routed again.
  set crossing [nets_on_shapes $block [new_cell_metal $block $before 18] $rerouted]
  foreach net $crossing {
    if {[$net getSigType] eq "CLOCK"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          utl::error FLW 896 "Clock net [$net getName] above the leaves runs over a new cell"
        }
      }
    }
    dict set rerouted [$net getName] $net
  }
  utl::info FLW 897 "[llength $crossing] start nets run over new cells' metal and are routed again"
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 884 "[dict size $rerouted] nets to route"

  # The global router reads the routed block's wires as blockages, so a new
  # net through a full tile shows as overflow. Its guides only lead the
  # detailed route, whose markers decide.
  global_route -end_incremental -allow_congestion -verbose
} else {
  set rerouted [dict create]
  foreach name $rerouted_names {
    dict set rerouted $name [$block findNet $name]
  }
}

# Detailed route
# As in the ECO stage: a pin without access point or a violation against a
# held wire frees the held nets nearby for the next round, together with the
# nets that the violations name.
set route_args "-drc_report_iter_step 1 -verbose 1 -droute_end_iter $::env(MOORHEN_LLR_CLIP_ROUTE_ITERATIONS)"
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set route_log $::env(LOG_DIR)/eco_detailed_route_$round.log
set drc_report $::env(REPORTS_DIR)/eco_route_drc_$round.rpt
set dbu [$block getDbUnitsPerMicron]
clear_pin_access
set held [hold_wires $rerouted]
utl::info FLW 885 "Route round $round: wires of [llength $held] nets held while [dict size $rerouted] nets are routed"
utl::teeFileBegin $route_log
set failed [catch {detailed_route -output_drc $drc_report {*}$route_args} message]
utl::teeFileEnd

set last [expr {$round == $::env(MOORHEN_LLR_CLIP_ROUTE_ROUNDS)}]
set freed {}
set named {}
if {$failed} {
  set markers -
  set pins [pins_without_access $route_log]
  if {!$last} {
    lassign [held_near $held [pin_boxes $pins $dbu] {}] freed held
  }
  if {[llength $freed] == 0} {
    release_wires $held
    utl::error FLW 886 "Detailed route stopped: $message"
  }
  utl::warn FLW 887 "Route round $round: [llength $pins] pins without access point"
} else {
  set markers [drt::detailed_route_num_drvs]
  utl::info FLW 888 "Route round $round: $markers violations"
  if {$markers > 0 && !$last} {
    set found [route_markers $drc_report]
    set named [lsort -unique [concat {*}[lmap marker $found {lindex $marker 5}]]]
    lassign [held_near $held [marker_boxes $found [expr {$dbu / 2}]] $named] freed held
  }
}
lappend rounds [list $round $markers [llength $freed]]

# Next round
set saved {round rounds released_nets rerouted_names start_fill slack_before before swept ties register_records}
if {[llength $freed] > 0} {
  foreach net [free_held $freed] {
    dict set rerouted [$net getName] $net
    lappend released_nets [$net getName]
  }
  foreach name $named {
    set net [$block findNet $name]
    if {[dict exists $rerouted $name] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  release_wires $held
  set rerouted_names [dict keys $rerouted]
  write_db $::env(RESULTS_DIR)/eco_round.odb
  save_state $state $saved
  utl::warn FLW 889 "Route round $round: [llength $freed] held nets go to round [expr {$round + 1}]"
  exit
}

release_wires $held
if {$markers > 0} {
  orfs_write_db $::env(RESULTS_DIR)/eco_failed.odb
  utl::error FLW 890 "Detailed route left $markers violations, see eco_failed.odb"
}
if {![design_is_routed]} {
  orfs_write_db $::env(RESULTS_DIR)/eco_failed.odb
  utl::error FLW 891 "Detailed route left nets unrouted, see eco_failed.odb"
}

# Fill
# Start fill cells return where they do not overlap a new cell, and only
# the gaps left get new fill.
set new_rows [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    dict lappend new_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set fill_restored 0
set fill_overlapped {}
foreach record $start_fill {
  lassign $record name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set clear 1
  dict for {row boxes} $new_rows {
    foreach box $boxes {
      lassign $box left right top
      if {$row < $y_max && $top > $y && $left < $x_max && $right > $x} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      break
    }
  }
  if {!$clear} {
    lappend fill_overlapped [list $name $master_name]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr fill_restored
}
filler_placement -prefix LLR_CLIP_FILL_ $::env(FILL_CELLS)
global_connect
check_placement
set fill_placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] && [string match LLR_CLIP_FILL_* [$inst getName]]} {
    incr fill_placed
  }
}
utl::info FLW 895 "Fill: $fill_restored start fill cells restored, [llength $fill_overlapped] overlapped by new cells, $fill_placed new"
set moved [moved_start_cells $block $before]
if {[llength $moved]} {
  utl::error FLW 892 "[llength $moved] start cells moved: [lrange $moved 0 9]"
}

# Timing after, clock pins and the change report
extracted_parasitics after
if {$round > 1} {
  set ::clock_tree_built 1
  read_sdc $::env(MOORHEN_SDC)
  set_propagated_clock [all_clocks]
}
set slack_after [slack_summary after]
set clock_pins {}
foreach record $register_records {
  set leaf [lindex $record 3]
  set worst [leaf_pin_slew $leaf]
  lappend clock_pins $leaf $worst
  if {$worst > 60.0} {
    utl::warn FLW 893 [format "Clock leaf %s: %.1f ps at its clock pins, over the 60 ps target" $leaf $worst]
  }
}
set changes [cell_changes $before]
write_llr_clip_report $::env(REPORTS_DIR)/eco_llr_clip_changes.rpt $::env(MOORHEN_LLR_CLIP_START) \
  $::env(MOORHEN_LLR_CLIP_PATCH) $changes $rerouted [wire_changes $before $rerouted] \
  [list $fill_overlapped $fill_placed] $rounds $released_nets $swept $register_records $ties \
  $slack_before $slack_after $clock_pins

# The final stage of the flow takes its SDC from 5_route.sdc.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
file delete $::env(RESULTS_DIR)/eco_round.odb
