# Top grid trim at the partitions

# Take off supply shapes that end just short of a partition
# The top's M6 straps in a channel reach to the M7 straps that they join, and where an M7 strap stands less
# than 0.1 um from a partition, that via and the strap's end fall within the M6 spacing of the partition's
# obstruction (60 nm beside u_port4). Such a via goes, and the strap is cut back to its next via.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {int(0.1 * $dbu)}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "icp_port"} {
    lappend partitions [$inst getBBox]
  }
}

proc gap_to_partitions {partitions x0 y0 x1 y1} {
  set nearest 1e9
  foreach box $partitions {
    set dx [expr {max([$box xMin] - $x1, $x0 - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y1, $y0 - [$box yMax])}]
    set nearest [expr {min($nearest, max($dx, $dy))}]
  }
  return $nearest
}

set vias 0
set straps 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    # Remove the vias first, then cut back the straps that led to them
    set keep {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] in {M5 M6}} {
          set gap [gap_to_partitions $partitions [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {$gap >= 0 && $gap < $clearance} {
            odb::dbSBox_destroy $box
            incr vias
            continue
          }
        }
      }
    }
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M5 M6}} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set gap [gap_to_partitions $partitions $x0 $y0 $x1 $y1]
      if {$gap < 0 || $gap >= $clearance} continue
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set horizontal [expr {($x1 - $x0) > ($y1 - $y0)}]
      # Shorten the end that faces the partition by a via's width
      set cut [expr {int(0.7 * $dbu)}]
      foreach partition $partitions {
        if {$horizontal && $y1 > [$partition yMin] && $y0 < [$partition yMax]} {
          if {[$partition xMin] >= $x1 && [$partition xMin] - $x1 < $clearance} { set x1 [expr {$x1 - $cut}] }
          if {$x0 >= [$partition xMax] && $x0 - [$partition xMax] < $clearance} { set x0 [expr {$x0 + $cut}] }
        }
        if {!$horizontal && $x1 > [$partition xMin] && $x0 < [$partition xMax]} {
          if {[$partition yMin] >= $y1 && [$partition yMin] - $y1 < $clearance} { set y1 [expr {$y1 - $cut}] }
          if {$y0 >= [$partition yMax] && $y0 - [$partition yMax] < $clearance} { set y0 [expr {$y0 + $cut}] }
        }
      }
      odb::dbSBox_destroy $box
      if {$x1 > $x0 && $y1 > $y0} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
      }
      incr straps
    }
  }
}
puts "Grid trim: $vias vias and $straps strap ends taken back from the partitions"
