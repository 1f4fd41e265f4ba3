# Top outline

# The outline was fixed at RTL freeze from the partition's outline and the strip's regions below.
set die_width 1506.114
set die_height 212.490

# Region sizes of the plan (um)
set south_strip 8.0
set band 100.0
set center 140.0
set route_table 35.0
set channel 9.6
set margin 1.08

read_lef $::env(TECH_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set db [ord::get_db]
set dbu [$db getDbuPerMicron]
set partition [$db findMaster icp_port]
if {$partition eq "NULL"} {
  error "no abstract of icp_port among ADDITIONAL_LEFS"
}
set port_width [expr {double([$partition getWidth]) / $dbu}]
set port_height [expr {double([$partition getHeight]) / $dbu}]

# Ten channels: route table, four partitions, center, four partitions, route table
set core_width [expr {2 * $route_table + $center + 8 * $port_width + 10 * $channel}]
set core_height [expr {$south_strip + $port_height + $band}]

# Check that the partitions and regions fit the fixed core
set core_width [expr {ceil($core_width / 0.054) * 0.054}]
set core_height [expr {ceil($core_height / 0.27) * 0.27}]
if {$core_width > $die_width - 2 * $margin + 0.001 || $core_height > $die_height - 2 * $margin + 0.001} {
  error [format "partitions and regions need a core of %.3f x %.3f um, over the outline's" $core_width $core_height]
}
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "Partition %.2f x %.2f um, core %.2f x %.2f um, die %.2f x %.2f um (%.1f to 1)" \
  $port_width $port_height $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

set out [open $::env(OUTLINE_OUT) w]
puts $out "# Written by flow/scripts/taormina_icp_outline.tcl"
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts $out "export STRIP_SOUTH = $south_strip"
puts $out "export STRIP_CENTER = $center"
puts $out "export STRIP_ROUTE_TABLE = $route_table"
puts $out "export STRIP_CHANNEL = $channel"
close $out
