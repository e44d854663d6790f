# ECO on the routed block: timing repair with extracted parasitics, then
# incremental routing of what changed

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MOORHEN_ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(MOORHEN_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc extracted_timing {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$label.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  utl::info FLW 980 "$label: extracted timing"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 1
}

extracted_timing before

# Cell positions ahead of the repair
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental
source $::env(MOORHEN_FLOW)/scripts/clock_tree_util.tcl
set edited {}

# A buffer at every port that meets logic directly. Scan stitching joined
# some scan ports straight to their flops.
foreach port [get_ports *] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  set others {}
  foreach iterm [$net getITerms] {
    lappend others [[[$iterm getInst] getMaster] getName]
  }
  # Unread inputs and tied outputs switch nothing and keep no buffer.
  if {[llength $others] == 0 || ([llength $others] == 1 && [string match BUF* [lindex $others 0]])
      || [string match TIE* [lindex $others 0]]} {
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
  lappend edited $net
  utl::info FLW 982 "Buffer added at port [get_full_name $port]"
}

# Leaf clock nets of more than 32 sinks are split between copies of their
# driver, each taking a band of sinks, so that the clock pin slew stays
# within 60 ps at TT.
foreach clock_net [tree_nets [[$block findBTerm clk] getNet]] {
  set driver [net_driver $clock_net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] <= 32} {
    continue
  }
  set groups [expr {int(ceil([llength $sinks] / 24.0))}]
  set per_group [expr {int(ceil([llength $sinks] / double($groups)))}]
  set sorted [lsort -integer -index 1 $sinks]
  set source [[[$driver getInst] findITerm A] getNet]
  set master [[$driver getInst] getMaster]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    set name [[$driver getInst] getName]_split$group
    set copy [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm A] connect $source
    [$copy findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $copy setPlacementStatus PLACED
  }
  lappend edited $clock_net $source
  utl::info FLW 983 "[$clock_net getName]: [llength $sinks] sinks split over $groups drivers"
}
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $::env(MOORHEN_ECO_HOLD_MARGIN)
detailed_placement
check_placement

# Every net on a new or moved cell loses its wires and is routed again
set touched [dict create]
foreach net $edited {
  dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 981 "[dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extracted_timing after
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
