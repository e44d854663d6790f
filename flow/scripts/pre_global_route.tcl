# Before global routing: the clock routing rule

# Double spacing on M5 and M6 for every clock net below the ports, through
# buffers and clock gates down to the leaves. Below M5 the default rule stays,
# since the leaves reach their pins on M1 to M4.
# The width stays at the minimum. The deck forbids M5 and M6 at an even
# multiple of their minimum width (M5.W.3, 14 markers at double width in run
# 10) and wants each V4 and V5 exactly as wide as the wire above or below it,
# so a wider clock wire cannot take a via.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
set widths {}
set spacings {}
foreach name {M5 M6} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {double([$layer getWidth]) / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_1w2s -width $widths -spacing $spacings
set clock_rule [$block findNonDefaultRule clock_1w2s]

set clock_nets {}
foreach port {clk aclk} {
  lappend clock_nets [[$block findBTerm $port] getNet]
}
# The port nets keep the default rule. In run 10 a double-width wire onto the
# narrow M5 pin made a shape that broke the rect-only rule (6 markers at the
# clk and aclk pins that detailed routing never cleared).
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
  set net [lindex $clock_nets $index]
  if {$index >= 2} {
    $net setNonDefaultRule $clock_rule
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set out [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$out ne "NULL" && [lsearch -exact $clock_nets $out] < 0} {
      lappend clock_nets $out
    }
  }
}
utl::info FLW 990 "Clock rule clock_1w2s ($widths, spacing $spacings) on [llength $clock_nets] nets"
