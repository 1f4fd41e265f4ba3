# Partition outline

# The outline was fixed at RTL freeze from that netlist's area at 53% starting utilization, so that a later
# change is taken up by utilization. The floorplan check holds the start to 53% within 1.5 points.
set die_width 149.742
set die_height 102.330
set margin 1.08

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(DESIGN_NAME)

# Sum cells and macros, each flop counted as the scan flop that replaces it after the floorplan
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.*)$} $name -> edge size vt]} {
    set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Report the starting utilization of this netlist
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]
puts [format "Cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $utilization]

# Write the outline for the flow
set out [open $::env(OUTLINE_OUT) w]
puts $out "# Written by flow/scripts/icp_port_outline.tcl"
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $out
