# Link clock trunk

# The flow sources this script inside a procedure, so the procedures below share these as globals.
global span trunk_y trunk_cells trunk_nets repeater_cell branch_cell enable_of

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# Trunk cells and wire
# Branch points drive two edges and take the stronger buffer. Repeaters cut every edge into pieces of at
# most the span: on single-width M6 the delay per micron hardly changes between 80 and 160 um, and the
# longer piece needs fewer cells.
set branch_cell BUFx16f_ASAP7_75t_L
set repeater_cell BUFx12f_ASAP7_75t_L
set tap_cell BUFx4_ASAP7_75t_L
set span 160.0
set trunk_y [expr {$core_y0 + $::env(STRIP_SOUTH) / 2.0}]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc center_of {object} {
  set box [$object getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc is {inst property} {
  get_property [sta::db_to_sta_inst $inst] $property
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return the clock pin of the flip-flop that drives a net, through buffers and inverters, or NULL
proc flop_clock_behind {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      if {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
        return $iterm
      }
      set input $iterm
    }
    if {!([is $inst is_buffer] || [is $inst is_inverter]) || $input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# Insert a buffer in front of the given pins at x on the trunk's line, and return it
proc buffer_at {cell x pins name} {
  global trunk_y trunk_cells trunk_nets
  set inst [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $pins { pin_name $iterm }] \
    -location [list $x $trunk_y] -buffer_name $name -net_name $name]
  set inst [[ord::get_db_block] findInst [get_full_name $inst]]
  lappend trunk_cells $inst
  lappend trunk_nets [[$inst getFirstOutput] getNet]
  return $inst
}

# Return the clock pins that ride to a gate's end of the trunk: its own and its enable flip-flop's
proc gate_pins {gate} {
  global enable_of
  list [$gate findITerm CLK] [dict get $enable_of [$gate getName]]
}

# Lay an edge from x0 to x1 in front of the pins, with repeaters, ending at a branch buffer in front of the
# branch pins if there are any
proc edge {x0 x1 pins name branch_pins} {
  global span repeater_cell branch_cell
  set pieces [expr {max(1, int(ceil(abs($x1 - $x0) / $span)))}]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    buffer_at $repeater_cell [expr {$x0 + ($x1 - $x0) * $piece / $pieces}] $pins ${name}_repeater
  }
  if {[llength $branch_pins]} {
    buffer_at $branch_cell $x1 $branch_pins ${name}_branch
  }
  puts [format "Trunk: %s from %.1f to %.1f um in %d pieces" $name $x0 $x1 $pieces]
}

# Build the tree below a branch point at x over a run of partition gates
# Each branch point stands at the mean of its gates' partition pins, so the tree follows the partitions.
proc subtree {x gates name} {
  if {[llength $gates] == 1} {
    return
  }
  set half [expr {[llength $gates] / 2}]
  foreach side {0 1} part [list [lrange $gates 0 [expr {$half - 1}]] [lrange $gates $half end]] {
    set child [mean [lmap entry $part { lindex $entry 0 }]]
    set pins [concat {*}[lmap entry $part { gate_pins [lindex $entry 1] }]]
    edge $x $child $pins ${name}$side [expr {[llength $part] > 1 ? $pins : {}}]
    subtree $child $part ${name}$side
  }
}

# Find the link clock port and its net
set clock_port [lindex [get_property [get_clocks lclk] sources] 0]
set port [$block findBTerm [get_full_name $clock_port]]
set port_net [$port getNet]
lassign [center_of [lindex [$port getBPins] 0]] port_x
puts [format "Trunk: lclk enters at %.2f um with %d loads" $port_x [llength [$port_net getITerms]]]

# Sort the port's loads: partition gates, region gates, the gates' enable flip-flops and the other registers
# A gate whose output reaches a partition is a partition gate; the others serve the top's regions.
set port_gates {}
set region_gates {}
set enable_of {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![is $inst is_clock_gate]} continue
  set enable [flop_clock_behind [[$inst findITerm ENA] getNet]]
  if {$enable eq "NULL" || [$enable getNet] ne $port_net} {
    error "trunk: [$inst getName] has no enable flip-flop on lclk"
  }
  dict set enable_of [$inst getName] $enable
  set partition_pin ""
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[is [$load getInst] is_macro] && ![is [$load getInst] is_memory]} {
      set partition_pin $load
    }
  }
  if {$partition_pin ne ""} {
    lappend port_gates [list [lindex [center_of $partition_pin] 0] $inst]
  } else {
    lappend region_gates [list [lindex [center_of $inst] 0] $inst]
  }
}
set port_gates [lsort -real -index 0 $port_gates]
if {[llength $port_gates] != 8} {
  error "trunk: [llength $port_gates] gates reach partition pins, not 8"
}
puts "Trunk: [llength $port_gates] partition gates, [llength $region_gates] region gates"

# Root buffer at the port, in front of every load
set trunk_cells {}
set trunk_nets [list $port_net]
set root [insert_buffer -buffer_cell $branch_cell -net [$port_net getName] -location [list $port_x $trunk_y] \
  -buffer_name lclk_root -net_name lclk_root]
set root [$block findInst [get_full_name $root]]
lappend trunk_cells $root
set root_net [[$root getFirstOutput] getNet]
lappend trunk_nets $root_net

# First branch point on each side, then the tree down to the partition gates
# The gates of the route table regions beyond the outer partitions ride along to the first branch point of
# their side, where their tap starts ahead of the branch buffer: their own trees climb the whole height of the
# strip's ends, so they need their clock earlier than the partitions.
set half [expr {[llength $port_gates] / 2}]
set first_x [lindex $port_gates 0 0]
set last_x [lindex $port_gates end 0]
set side_taps {}
foreach side {0 1} part [list [lrange $port_gates 0 [expr {$half - 1}]] [lrange $port_gates $half end]] {
  set outer {}
  foreach entry $region_gates {
    set x [lindex $entry 0]
    if {($side == 0 && $x < $first_x) || ($side == 1 && $x > $last_x)} {
      lappend outer $entry
    }
  }
  set x [mean [lmap entry $part { lindex $entry 0 }]]
  set pins [concat {*}[lmap entry $part { gate_pins [lindex $entry 1] }]]
  set outer_pins [concat {*}[lmap entry $outer { gate_pins [lindex $entry 1] }]]
  edge $port_x $x [concat $pins $outer_pins] lclk_trunk_$side $pins
  subtree $x $part lclk_trunk_$side
  foreach entry $outer {
    lappend side_taps [list $x {*}$entry]
  }
}

# Region taps
# Each tap starts with a buffer on a branch point that serves both halves alike, so the partition gates keep
# equal loads. The centre taps the root. Each route table region taps the first branch point of its side and
# ends on a buffer beside its gate, since the router takes a net into a gate's clock pin for a leaf and keeps
# it off the clock layers. The delay that matches a region to the partitions is added once its own tree is
# built.
foreach entry $side_taps {
  lassign $entry branch_x x gate
  set name lclk_tap_[regsub -all {\W} [$gate getName] _]
  buffer_at $repeater_cell $branch_x [gate_pins $gate] $name
  edge $branch_x $x [gate_pins $gate] $name [gate_pins $gate]
}
foreach entry $region_gates {
  lassign $entry x gate
  if {$x < $first_x || $x > $last_x} continue
  buffer_at $repeater_cell $port_x [gate_pins $gate] lclk_tap_[regsub -all {\W} [$gate getName] _]
  puts [format "Trunk: %s tapped at the root" [$gate getName]]
}

# Enable flip-flops
# Each takes a small buffer on its gate's end of the trunk, so the trunk reaches no register. Its delay is
# matched with the regions'.
set enable_taps {}
dict for {gate enable} $enable_of {
  set flop [$enable getInst]
  set name lclk_tap_[regsub -all {\W} [$flop getName] _]
  set tap [insert_buffer -buffer_cell $tap_cell -load_pins [list [pin_name $enable]] -location [center_of $flop] \
    -buffer_name $name -net_name $name]
  lappend enable_taps [$block findInst [get_full_name $tap]]
}

# Regional gates in the low threshold flavour
# The gates stand on the trunk's longest path, and the wrapper's cell is the regular threshold one.
foreach entry [concat $port_gates $region_gates] {
  set gate [lindex $entry 1]
  regsub {_R$} [[$gate getMaster] getName] _L fast
  if {$fast ne [[$gate getMaster] getName]} {
    replace_cell [$gate getName] $fast
  }
}

# Ungated registers on a tap of their own at the root
set ungated {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] ne "INPUT" || [[$iterm getInst] getName] in [lmap inst $trunk_cells { $inst getName }]} continue
  lappend ungated $iterm
}
set control_tap [insert_buffer -buffer_cell $repeater_cell -load_pins [lmap iterm $ungated { pin_name $iterm }] \
  -location [list $port_x $trunk_y] -buffer_name lclk_tap_control -net_name lclk_tap_control]
set control_tap [$block findInst [get_full_name $control_tap]]
set control_net [[$control_tap getFirstOutput] getNet]
puts "Trunk: [llength $ungated] ungated registers on [$control_net getName]"

# Keep the trunk and its taps as built
foreach inst [concat $trunk_cells $enable_taps [list $control_tap]] {
  set_dont_touch [$inst getName]
}
foreach net $trunk_nets {
  set_dont_touch [$net getName]
}

# Route the trunk on M6 and M7 at single width with double spacing
# Only nets marked as clocks are held to the clock layers, which take the nets that reach no register: the
# trunk and the upper levels of the regions' trees. The short nets into the gates count as leaves.
create_ndr -name lclk_trunk -width {M6 0.032 M7 0.032} -spacing {M6 0.064 M7 0.064}
foreach net $trunk_nets {
  $net setSigType CLOCK
  assign_ndr -ndr lclk_trunk -net [$net getName]
}
set_routing_layers -clock M6-M7

# Legalize the new cells and hold the trunk's
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# Trees below the ungated tap and the region gates, and of the other clocks with registers here
# The tree builder reads CTS_ARGS after this script. Nets left off its list keep what they have, so the trunk
# is not buffered again and the partition gates drive their pins alone.
set tree_nets [list [$control_net getName]]
foreach entry $region_gates {
  lappend tree_nets [[[[lindex $entry 1] findITerm GCLK] getNet] getName]
}
foreach clock [all_clocks] {
  if {[get_name $clock] eq "lclk"} continue
  set net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![is [$iterm getInst] is_macro]} {
      incr registers
    }
  }
  if {$registers} {
    lappend tree_nets [$net getName]
  }
}
set ::tree_root_nets $tree_nets
if {[info exists ::env(CTS_ARGS)] && $::env(CTS_ARGS) ne ""} {
  set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
} else {
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets]
}
puts "Trunk: [llength $trunk_cells] trunk cells, [llength $enable_taps] enable taps, trees below [join $tree_nets {, }]"
