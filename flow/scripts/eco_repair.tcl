# ECO on the routed block: port buffers, wide clock leaves and timing repair
# with extracted parasitics, then routing of only the nets that changed

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(MOORHEN_FLOW)/scripts/eco_util.tcl

# Route rounds after the first
# The router keeps its own copy of the block between runs in one session
# and misses nets that turn from special back to normal (DRT-0218), so each
# round of the route runs in a session of its own. A round that leaves work
# writes eco_round.odb and eco_round.tcl, and mk/eco.mk starts the next.
set state $::env(RESULTS_DIR)/eco_round.tcl
if {[file exists $state]} {
  read_db $::env(RESULTS_DIR)/eco_round.odb
  source $state
  file delete $state
  incr round
} else {
  read_db $::env(MOORHEN_ECO_SOURCE)
  set round 1
  set rounds {}
  set released_nets {}
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

if {$round == 1} {
  # Timing before
  # The SDC is read after the parasitics, since its port budgets take the
  # mean clock arrival of the extracted tree.
  set renamed [rename_shared_nets]
  utl::info FLW 984 "$renamed nets renamed apart from instances"
  extracted_parasitics before
  set ::clock_tree_built 1
  read_sdc $::env(MOORHEN_SDC)
  set_propagated_clock [all_clocks]
  set slack_before [slack_summary before]
  set before [design_snapshot]

  set fill_removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      incr fill_removed
    }
  }
  remove_fillers
  global_route -start_incremental

  # Port buffers
  # A port whose net reaches any cell other than a buffer gets a buffer of
  # its own. Scan stitching joined some scan ports straight to their flops.
  set port_buffers 0
  foreach port [get_ports *] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    # Unread inputs and tied outputs switch nothing and keep no buffer.
    if {[llength $masters] == 0 || [llength [lsearch -all $masters TIE*]] > 0} {
      continue
    }
    if {[llength [lsearch -all -not $masters BUF*]] == 0} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location $location \
        -buffer_name port_buffer -net_name port_buffer_net
    } else {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $port -location $location \
        -buffer_name port_buffer -net_name port_buffer_net
    }
    incr port_buffers
    utl::info FLW 982 "Buffer added at port [get_full_name $port]"
  }
  utl::info FLW 986 "$port_buffers port buffers added"

  # Wide clock leaves
  # A leaf of more than 32 register clock pins is split between copies of its
  # driver, each taking a band of at most 24 sinks along the leaf's longer
  # side, so that the clock pin slew stays within 60 ps at TT.
  set leaves [dict create]
  set leaf_slews [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]] && [$iterm getNet] ne "NULL"} {
      set name [[$iterm getNet] getName]
      dict lappend leaves $name $iterm
      set slew [get_property $pin slew_max]
      if {![dict exists $leaf_slews $name] || $slew > [dict get $leaf_slews $name]} {
        dict set leaf_slews $name $slew
      }
    }
  }
  set split 0
  dict for {name iterms} $leaves {
    if {[llength $iterms] <= 32} {
      continue
    }
    set net [$block findNet $name]
    set driver [net_driver $net]
    set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      utl::warn FLW 987 "$name: [llength $iterms] sinks, but its driver is no buffer or clock gate"
      continue
    }
    set inst [$driver getInst]
    set points {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$width > $height ? 0 : 1}] $points]
    set groups [expr {int(ceil([llength $points] / 24.0))}]
    set per_group [expr {int(ceil([llength $points] / double($groups)))}]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $points [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$group]
      set copy_net [odb::dbNet_create $block [$inst getName]_split${group}_net]
      $copy_net setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $copy_net setNonDefaultRule [$net getNonDefaultRule]
      }
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
          [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        }
      }
      [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y iterm
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $copy setPlacementStatus PLACED
    }
    incr split
    utl::info FLW 983 "$name: [llength $iterms] sinks split over $groups drivers"
  }
  utl::info FLW 988 "$split clock leaves split"

  # Far leaf drivers
  # A long-wire buffer of the tree builder can sit 40 um from the compact
  # group of registers that it drives (run 11: 20 registers at 81 ps of
  # clock slew at TT). A leaf whose pins break 60 ps at the slow corner gets
  # its buffer moved to the centre of its sinks, so the long wire is driven
  # by the stronger buffer above it.
  set moved_drivers 0
  dict for {name iterms} $leaves {
    if {[llength $iterms] > 32} {
      continue
    }
    set worst [dict get $leaf_slews $name]
    set driver [net_driver [$block findNet $name]]
    if {$worst <= 60.0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set inst [$driver getInst]
    $inst setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $inst setPlacementStatus PLACED
    incr moved_drivers
    utl::info FLW 976 [format "%s: %d sinks at up to %.1f ps, %s moved to their centre" \
      $name [llength $iterms] $worst [$inst getName]]
  }
  utl::info FLW 975 "$moved_drivers leaf drivers moved"

  # Clock nets above the leaves
  # One buffer of the tree can drive leaf buffers over a wide area (run 11:
  # a BUFx12f driving 16 BUFx8 over 35 um, 61.6 ps at 8 of their inputs at
  # the slow corner, 44 um of path from the buffer to the farthest). Such a
  # driver moves to the centre of its sinks and takes the next larger
  # buffer: the larger buffer alone left 61.1 ps on 3 pins, since the wire
  # dominates. The leaves of registers are left to the steps above.
  set buffer_sizes {BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set upsized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $leaves [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set worst 0.0
    set sinks 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        if {[llength $pin] == 1} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
          incr sinks
          lassign [$iterm getAvgXY] found x y
          incr sum_x $x
          incr sum_y $y
        }
      }
    }
    if {$worst <= 60.0} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_.*)$} $master match size suffix]
        || [set index [lsearch -exact $buffer_sizes $size]] < 0} {
      utl::warn FLW 953 [format "%s: %d sinks at up to %.1f ps, driver %s is no clock buffer" \
        [$net getName] $sinks $worst $master]
      continue
    }
    set larger [lindex $buffer_sizes [expr {min($index + 1, [llength $buffer_sizes] - 1)}]]$suffix
    if {$larger ne $master} {
      replace_cell [$inst getName] $larger
    }
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    $inst setPlacementStatus PLACED
    incr upsized
    utl::info FLW 951 [format "%s: %d sinks at up to %.1f ps, %s from %s to %s, moved to their centre" \
      [$net getName] $sinks $worst [$inst getName] $master $larger]
  }
  utl::info FLW 952 "$upsized clock net drivers moved and upsized"

  # Slew and capacitance
  # The flow repairs them on estimated wires, and the extracted block can
  # still break the 320 ps slew limit on a long net (run 11: 2 pins at SS).
  repair_design -slew_margin 10 -cap_margin 10

  # Timing repair
  # New nets have no parasitics until the next extraction (EST-0027), so the
  # margins cover their wires.
  repair_timing -setup -setup_margin $::env(MOORHEN_ECO_SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(MOORHEN_ECO_HOLD_MARGIN)

  # Legalization of new and resized cells
  set locked [lock_unchanged $before]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Wires of the changed nets
  set changes [cell_changes $before]
  set rerouted [nets_to_reroute $before $changes]
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 981 "[dict size $rerouted] nets to route again"

  # The global router takes the wires of the routed block as blockages, so a
  # new net through a full tile reads as overflow (1 on M2 for two hold
  # buffers on run 10's block, with or without layer adjustment). Its guides
  # only lead the detailed route, whose markers decide, so the overflow is
  # reported and allowed.
  global_route -end_incremental -allow_congestion -verbose
} else {
  set rerouted [dict create]
  foreach name $rerouted_names {
    dict set rerouted $name [$block findNet $name]
  }
}

# Detailed route
# A pin without access point (DRT-1231) can stop the router where held
# wires crowd it, and a violation against a held wire cannot be cleared by
# the router. In both cases the held nets nearby lose their wires and go to
# the next round, together with the nets that the violations name. Near
# means within 1 um of the pin's cell, or within 0.5 um of the violation
# and one routing level up or down.
set route_args "-drc_report_iter_step 1 -verbose 1 -droute_end_iter $::env(MOORHEN_ECO_ROUTE_ITERATIONS)"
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
utl::info FLW 994 "Route round $round: wires of [llength $held] nets held while [dict size $rerouted] nets are routed"
utl::teeFileBegin $route_log
set failed [catch {detailed_route -output_drc $drc_report {*}$route_args} message]
utl::teeFileEnd

set last [expr {$round == $::env(MOORHEN_ECO_ROUTE_ROUNDS)}]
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
    utl::error FLW 989 "Detailed route stopped: $message"
  }
  utl::warn FLW 992 "Route round $round: [llength $pins] pins without access point"
} else {
  set markers [drt::detailed_route_num_drvs]
  utl::info FLW 979 "Route round $round: $markers violations"
  if {$markers > 0 && !$last} {
    set found [route_markers $drc_report]
    set named [lsort -unique [concat {*}[lmap marker $found {lindex $marker 5}]]]
    lassign [held_near $held [marker_boxes $found [expr {$dbu / 2}]] $named] freed held
  }
}
lappend rounds [list $round $markers [llength $freed]]

# Next round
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
  save_state $state {round rounds released_nets rerouted_names renamed fill_removed slack_before before changes}
  utl::warn FLW 978 "Route round $round: [llength $freed] held nets go to round [expr {$round + 1}]"
  exit
}

release_wires $held
if {$markers > 0} {
  orfs_write_db $::env(RESULTS_DIR)/eco_failed.odb
  utl::error FLW 993 "Detailed route left $markers violations, see eco_failed.odb"
}
if {![design_is_routed]} {
  orfs_write_db $::env(RESULTS_DIR)/eco_failed.odb
  utl::error FLW 991 "Detailed route left nets unrouted, see eco_failed.odb"
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set fill_placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fill_placed
  }
}

# Timing after and the change report
extracted_parasitics after
if {$round > 1} {
  set ::clock_tree_built 1
  read_sdc $::env(MOORHEN_SDC)
  set_propagated_clock [all_clocks]
}
set slack_after [slack_summary after]
write_change_report $::env(REPORTS_DIR)/eco_changes.rpt $::env(MOORHEN_ECO_SOURCE) $changes $rerouted \
  [wire_changes $before $rerouted] $renamed [list $fill_removed $fill_placed] $rounds $released_nets \
  $slack_before $slack_after

# The final stage of the flow takes its SDC from 5_route.sdc.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
file delete $::env(RESULTS_DIR)/eco_round.odb
