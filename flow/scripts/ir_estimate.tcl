# Static IR drop of the floorplan's grid, fed from bumps on the M9 straps

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MOORHEN_ODB)
read_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021).
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

set block [ord::get_db_block]
set out_dir $::env(REPORTS_DIR)/ir
file mkdir $out_dir

# SRAM power as the specification's drop check takes it, in place of the views'
set sram_power {fakeram7_64x256 0.003 fakeram7_64x28 0.001 fakeram7_256x32 0.001}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_power $master]} {
    foreach corner {slow fast} {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master] -corner $corner
    }
  }
}

# Centres of a net's M9 straps
proc strap_centres {block net_name} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend centres [expr {([$shape xMin] + [$shape xMax]) / 2}]
    }
  }
  return [lsort -integer -unique $centres]
}

# Bumps of each rail sit 50 um apart on both axes, VSS offset by half a pitch
# from VDD, on the strap nearest each bump site.
set bump_pitch 50000
proc bump_sites {block net_name x_start y_start pitch} {
  set die [$block getDieArea]
  set straps [strap_centres $block $net_name]
  set sites {}
  for {set x $x_start} {$x < [$die xMax]} {incr x $pitch} {
    set nearest [lindex $straps 0]
    foreach strap $straps {
      if {abs($strap - $x) < abs($nearest - $x)} {
        set nearest $strap
      }
    }
    for {set y $y_start} {$y < [$die yMax]} {incr y $pitch} {
      lappend sites [list $nearest $y]
    }
  }
  return [lsort -unique $sites]
}

# Each bump feeds the strap under its 16 um pad.
set supply {slow 0.63 fast 0.77}
set limit_pct 3.0
set over {}
set report [open $out_dir/ir_summary.txt w]
puts $report [format "%-4s %-5s %6s %9s %9s %7s" net corner bumps "supply V" "drop mV" "drop %"]
# MOORHEN_BUMP_X moves the grid along x (um of a VDD bump, VSS 25 um east).
set bump_x [expr {round(1000 * $::env(MOORHEN_BUMP_X)) % $bump_pitch}]
foreach {net x_start y_start} [list VDD $bump_x 25000 VSS [expr {($bump_x + 25000) % $bump_pitch}] 50000] {
  set sites [bump_sites $block $net $x_start $y_start $bump_pitch]
  foreach corner {slow fast} {
    set volts [dict get $supply $corner]
    set source_file $out_dir/${net}_$corner.bumps
    set file [open $source_file w]
    foreach site $sites {
      lassign $site x y
      puts $file [format "%.3f, %.3f, 16, %s" [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
        [expr {$net eq "VDD" ? $volts : 0}]]
    }
    close $file
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0}] -corner $corner
    set voltage_file $out_dir/${net}_$corner.voltage
    analyze_power_grid -net $net -corner $corner -vsrc $source_file -voltage_file $voltage_file

    # Worst pin of the net, from the voltage file
    set file [open $voltage_file]
    gets $file
    set worst [expr {$net eq "VDD" ? $volts : 0.0}]
    while {[gets $file line] >= 0} {
      set value [lindex [split $line ,] end]
      set worst [expr {$net eq "VDD" ? min($worst, $value) : max($worst, $value)}]
    }
    close $file
    set drop [expr {abs([expr {$net eq "VDD" ? $volts : 0.0}] - $worst)}]
    set drop_pct [expr {100 * $drop / $volts}]
    puts $report [format "%-4s %-5s %6d %9.2f %9.1f %6.2f%%" $net $corner [llength $sites] $volts \
      [expr {1000 * $drop}] $drop_pct]
    if {$drop_pct > $limit_pct} {
      lappend over "$net $corner"
    }
  }
}
close $report
puts [exec cat $out_dir/ir_summary.txt]
if {[llength $over]} {
  puts "ir_estimate: over $limit_pct% on [join $over {, }]"
  exit 1
}
