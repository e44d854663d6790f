# Procedures of the ECO stage

# write_spef names a pin by its instance and a net by itself, so a net that
# shares its name with an instance loses parasitics when the SPEF is read
# back (STA-1652, mostly on the trimmed clock leaves). Such nets are renamed
# as the final report does.
proc rename_shared_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  return $renamed
}

# Scan stitching put a buffer at each scan port and gave the port a new net
# (scan_port_net_scan_in[3]), while the buffer's other side kept the port's
# name. The netlist then drives the input port from the buffer, and the SPEF
# reader takes the bracketed buffer names for bus bits, so the nets lost
# their parasitics (run 10). The port net gets the port's name back, the
# chain side a name of its own, and the buffer its bit after an underscore.
proc rename_scan_port_cells {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $port -> direction bit]} {
      continue
    }
    set outer [$bterm getNet]
    if {[$outer getName] eq $port} {
      continue
    }
    set chain [$block findNet $port]
    if {$chain ne "NULL"} {
      $chain rename scan_${direction}_${bit}_chain
      incr renamed
    }
    $outer rename $port
    incr renamed
    set buffer [$block findInst "scan_port_buffer_scan_${direction}\[$bit\]"]
    if {$buffer ne "NULL"} {
      $buffer rename scan_port_buffer_scan_${direction}_$bit
      incr renamed
    }
  }
  return $renamed
}

# The block's own extraction, read back at every corner of the flow.
# Extraction orders every wire of the database again: it drops the router's
# minimum-area patches, and it joins collinear segments into one path whose
# end point keeps a zero extension. The GDS, streamed from the DEF, then
# ends such a wire where the database does not (12 M2 shapes of run 11's
# ECO were missing from its GDS). So the block is extracted in a session of
# its own, from a copy of the database, and this session's wires stay as
# the router wrote them.
proc extracted_parasitics {label} {
  set odb $::env(RESULTS_DIR)/eco_extract_$label.odb
  set spef $::env(RESULTS_DIR)/eco_$label.spef
  set log $::env(LOG_DIR)/eco_extract_$label.log
  write_db $odb
  file delete $spef
  set ::env(MOORHEN_EXTRACT_ODB) $odb
  set ::env(MOORHEN_EXTRACT_SPEF) $spef
  if {[catch {exec $::env(OPENROAD_EXE) -no_splash -exit \
                 $::env(MOORHEN_FLOW)/scripts/eco_extract.tcl >& $log} message]} {
    utl::error FLW 977 "Extraction ($label) failed, see $log: $message"
  }
  file delete $odb
  if {![file exists $spef] || [file size $spef] == 0} {
    utl::error FLW 974 "Extraction ($label) wrote no parasitics, see $log"
  }
  utl::info FLW 973 "Extraction ($label) in a session of its own: $spef"
  if {[env_var_exists_and_non_empty CORNERS]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

proc slack_summary {label} {
  set summary [dict create \
    setup [worst_slack -max] setup_tns [total_negative_slack -max] \
    hold [worst_slack -min] hold_tns [total_negative_slack -min]]
  utl::info FLW 980 [format "%s, extracted: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label \
    [dict get $summary setup] [dict get $summary setup_tns] [dict get $summary hold] [dict get $summary hold_tns]]
  return $summary
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Cell outline and pin shapes. Masters alike in these (the Vt flavours of
# one cell) can be swapped under the existing wires.
proc footprint {master} {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shape [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend shape obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $shape
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [list [$wire length] [$wire count]]
}

# Cells (fill left out), the pins of each signal net and a signature of its
# wires
proc design_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  set pins [dict create]
  set wires [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
      dict set wires [$net getName] [wire_signature $net]
    }
  }
  return [dict create cells $cells pins $pins wires $wires]
}

# Cells added, removed, resized and moved against a snapshot
proc cell_changes {before} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set old [dict get $before cells]
  set changes [dict create added {} removed {} resized {} moved {}]
  set present [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $old $name]} {
      dict lappend changes added [list $name [$master getName]]
      continue
    }
    lassign [dict get $old $name] old_master x y orient
    if {$old_master ne [$master getName]} {
      set same [expr {[footprint [$db findMaster $old_master]] eq [footprint $master]}]
      dict lappend changes resized [list $name $old_master [$master getName] [expr {$same ? "same footprint" : "new footprint"}]]
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      dict lappend changes moved [list $name $x $y {*}[$inst getLocation]]
    }
  }
  dict for {name record} $old {
    if {![dict exists $present $name]} {
      dict lappend changes removed [list $name [lindex $record 0]]
    }
  }
  return $changes
}

# Cells in place, with their master or one of the same footprint, are locked
# so that detailed placement moves only new, resized and moved cells.
proc lock_unchanged {before} {
  set db [ord::get_db]
  set old [dict get $before cells]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $old $name]} {
      continue
    }
    lassign [dict get $old $name] old_master old_x old_y
    set master [$inst getMaster]
    if {[$inst getLocation] ne [list $old_x $old_y]} {
      continue
    }
    if {$old_master eq [$master getName] || [footprint [$db findMaster $old_master]] eq [footprint $master]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Signal nets whose pins changed, or that reach a cell that moved or took
# a master of another footprint
proc nets_to_reroute {before changes} {
  set block [ord::get_db_block]
  set old_pins [dict get $before pins]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[$net getTermCount] < 2} {
      continue
    }
    if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]} {
      dict set nets $name $net
    }
  }
  set shifted [lmap record [dict get $changes moved] {lindex $record 0}]
  foreach record [dict get $changes resized] {
    if {[lindex $record 3] ne "same footprint"} {
      lappend shifted [lindex $record 0]
    }
  }
  foreach name $shifted {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getTermCount] >= 2} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Nets routed before whose wires differ now, against a list of the nets
# that were meant to change
proc wire_changes {before expected} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name signature} [dict get $before wires] {
    if {[dict exists $expected $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [wire_signature $net] ne $signature} {
      lappend changed $name
    }
  }
  return $changed
}

# Pins named by DRT-1231 in a router log, as instance/pin
proc pins_without_access {log} {
  set stream [open $log]
  set text [read $stream]
  close $stream
  set pins {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc write_change_report {path source changes rerouted router_changed renamed fill rounds released slack_before slack_after} {
  set stream [open $path w]
  puts $stream "ECO changes of moorhen_det, written by flow/scripts/eco_repair.tcl"
  puts $stream "Source: $source"
  puts $stream ""
  puts $stream [format "%-34s %8s" Change Count]
  foreach kind {added removed resized moved} {
    puts $stream [format "%-34s %8d" "cells $kind" [llength [dict get $changes $kind]]]
  }
  puts $stream [format "%-34s %8d" "nets rerouted" [dict size $rerouted]]
  puts $stream [format "%-34s %8d" "other nets changed by the router" [llength $router_changed]]
  puts $stream [format "%-34s %8d" "nets renamed apart from cells" $renamed]
  puts $stream [format "%-34s %8d" "fill cells removed" [lindex $fill 0]]
  puts $stream [format "%-34s %8d" "fill cells placed" [lindex $fill 1]]
  puts $stream [format "%-34s %8d" "held nets routed again" [llength $released]]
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
  foreach {kind heading} {added "Cells added (name, master)" removed "Cells removed (name, master)"
      resized "Cells resized (name, from, to)" moved "Cells moved (name, from x y, to x y in DBU)"} {
    puts $stream ""
    puts $stream $heading
    foreach record [dict get $changes $kind] {
      puts $stream "  [join $record { }]"
    }
  }
  puts $stream ""
  puts $stream "Nets rerouted"
  foreach name [lsort [dict keys $rerouted]] {
    puts $stream "  $name"
  }
  puts $stream ""
  puts $stream "Held nets routed again"
  foreach name [lsort $released] {
    puts $stream "  $name"
  }
  puts $stream ""
  puts $stream "Other nets changed by the router"
  foreach name [lsort $router_changed] {
    puts $stream "  $name"
  }
  close $stream

  utl::info FLW 985 [format "ECO: %d cells added, %d removed, %d resized, %d moved, %d nets rerouted, %d other nets changed by the router" \
    [llength [dict get $changes added]] [llength [dict get $changes removed]] [llength [dict get $changes resized]] \
    [llength [dict get $changes moved]] [dict size $rerouted] [llength $router_changed]]
}

# The router works on every net that has wires, however few changed. To
# keep its work to the changed nets, the wires of every other net are held
# as special wires of the same shapes while it runs (the router treats them
# as fixed), and the original wires and guides are put back afterwards.
# The router refuses guides on a special net (DRT-0218), so they are kept
# aside too. The path iterator leaves out the patches that the router adds
# for minimum area, so these are decoded from the wire (a point, then four
# offsets).
proc hold_wires {skip} {
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set decoder [odb::dbWireDecoder]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
        } elseif {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $special [$shape getTechVia] {*}[$shape getViaXY] STRIPE
        } else {
          odb::dbSBox_create $special [$shape getVia] {*}[$shape getViaXY] STRIPE
        }
      }
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_RECT} {
        set index [$decoder getJunctionId]
        lassign [$wire getCoord $index] x y
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
        odb::dbSBox_create $special [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] \
          [expr {$x + $x2}] [expr {$y + $y2}] STRIPE
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $special $guides]
  }
  return $held
}

proc release_wires {held} {
  foreach record $held {
    lassign $record net wire special guides
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
      set box [odb::new_Rect $x1 $y1 $x2 $y2]
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $to_term
      odb::delete_Rect $box
    }
  }
}

# New cells carry no pin access while the others keep that of the first
# route, and the router crashes writing access points back over such a mix
# (dbITerm::setAccessPoint). The block's pin access is cleared instead, so
# that the router works it out again for every cell.
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set slots 0
  set masters [dict create]
  foreach inst [$block getInsts] {
    set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set slot 0} {$slot < $slots} {incr slot} {
          $mpin clearPinAccess $slot
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

# Variables of the calling session, as a Tcl file that sets them again
proc save_state {path names} {
  set stream [open $path w]
  foreach name $names {
    upvar 1 $name value
    puts $stream [list set $name $value]
  }
  close $stream
}

# Held nets put back as normal nets without wires, so that the router
# routes them again along their guides
proc free_held {records} {
  release_wires $records
  set nets {}
  foreach record $records {
    set net [lindex $record 0]
    odb::dbWire_destroy [$net getWire]
    lappend nets $net
  }
  return $nets
}

# Markers of a router DRC report, each as {layer x1 y1 x2 y2 nets} in DBU
proc route_markers {path} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set stream [open $path]
  set markers {}
  set nets {}
  while {[gets $stream line] >= 0} {
    if {[regexp {srcs:(.*)} $line match sources]} {
      set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
        $line match x1 y1 x2 y2 layer]} {
      set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
      lappend markers [list $layer {*}$box $nets]
    }
  }
  close $stream
  return $markers
}

# Search boxes: {x1 y1 x2 y2 lowest highest}, the last two being routing
# levels. A marker looks one level above and below its own layer, a pin
# looks at every level over its cell.
proc marker_boxes {markers margin} {
  set tech [ord::get_db_tech]
  set boxes {}
  foreach marker $markers {
    lassign $marker name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {[$layer getType] eq "ROUTING"} {
      set level [$layer getRoutingLevel]
      set range [list [expr {$level - 1}] [expr {$level + 1}]]
    } else {
      set level [[$layer getLowerLayer] getRoutingLevel]
      set range [list $level [expr {$level + 1}]]
    }
    lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}] {*}$range]
  }
  return $boxes
}

proc pin_boxes {pins margin} {
  set block [ord::get_db_block]
  set boxes {}
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] 0 [[ord::get_db_tech] getRoutingLayerCount]]
  }
  return $boxes
}

proc sbox_levels {sbox} {
  if {![$sbox isVia]} {
    set level [[$sbox getTechLayer] getRoutingLevel]
    return [list $level $level]
  }
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
}

# Held nets named in names, or with a wire in one of the search boxes:
# {released kept}. A clock net goes only by name, since routing it again
# moves its sinks' arrival. The boxes are binned on a 10 um grid, since a
# round can follow hundreds of markers.
proc held_near {held boxes names} {
  set bin 10000
  set index [dict create]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        dict lappend index $i,$j $box
      }
    }
  }
  set released {}
  set kept {}
  foreach record $held {
    set net [lindex $record 0]
    set near [expr {[$net getName] in $names}]
    foreach shape [[lindex $record 2] getWires] {
      if {$near || [$net getSigType] eq "CLOCK"} {
        break
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      set levels {}
      for {set i [expr {$x1 / $bin}]} {!$near && $i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {!$near && $j <= $y2 / $bin} {incr j} {
          if {![dict exists $index $i,$j]} {
            continue
          }
          if {$levels eq ""} {
            set levels [sbox_levels $shape]
          }
          lassign $levels low high
          foreach box [dict get $index $i,$j] {
            lassign $box bx1 by1 bx2 by2 lowest highest
            if {$x2 >= $bx1 && $x1 <= $bx2 && $y2 >= $by1 && $y1 <= $by2 && $high >= $lowest && $low <= $highest} {
              set near 1
              break
            }
          }
        }
      }
    }
    if {$near} {
      lappend released $record
    } else {
      lappend kept $record
    }
  }
  return [list $released $kept]
}
