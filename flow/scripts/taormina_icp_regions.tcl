# Top placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set south_strip $::env(STRIP_SOUTH)
set route_table $::env(STRIP_ROUTE_TABLE)

# Create a fence from x0 y0 to x1 y1 (um) that holds the cells whose names match the pattern
proc fence {name x0 y0 x1 y1 pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {int($x0 * $dbu)}] [expr {int($y0 * $dbu)}] \
    [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    $group addInst $inst
    incr count
  }
  if {!$count} {
    error "fence $name: no cell matches $pattern"
  }
  puts "Fence $name holds $count cells"
}

# Route table banks beside their memories at the strip's ends, above the south strip
# Left free, the placer pulls the banks' registers to the center and stretches the memory's own
# read and write paths across half the strip, which the pipeline gives to the center's registers.
# The fences stop at the south strip, where the route table gates have fences of their own: fences that
# overlap pass the router's own check but fail OpenROAD's once the DEF is read back.
set strip_top [expr {$core_y0 + $south_strip}]
fence route_west $core_x0 $strip_top [expr {$core_x0 + $route_table}] $core_y1 {u_route_table.u_west.*}
fence route_east [expr {$core_x1 - $route_table}] $strip_top $core_x1 $core_y1 {u_route_table.u_east.*}

# Regional gates and their enable flip-flops in the south strip
# Each partition's gate stands under the partition's lclk pin, and the gates of the top's regions under them.
for {set port 0} {$port < 8} {incr port} {
  set box [[[$block findInst u_port$port] findITerm lclk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  fence gate_port$port [expr {$x - 6}] $core_y0 [expr {$x + 6}] $strip_top "u_gate*_port$port.*"
}
set middle [expr {($core_x0 + $core_x1) / 2}]
fence gate_center [expr {$middle - 6}] $core_y0 [expr {$middle + 6}] $strip_top {u_gate*_center.*}
fence gate_route_west $core_x0 $core_y0 [expr {$core_x0 + $route_table}] $strip_top {u_gate*_route_west.*}
fence gate_route_east [expr {$core_x1 - $route_table}] $core_y0 $core_x1 $strip_top {u_gate*_route_east.*}
