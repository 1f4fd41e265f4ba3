# Slew and hold ECO on a routed level

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(ECO_OUT)
file mkdir $out
set block [ord::get_db_block]
set modes {func shift}
set design $::env(DESIGN_NAME)
set corners $::env(CORNERS)

# Extract the wires and read them at every corner
# The kit has one set of extraction rules, so every corner reads the same file.
define_process_corner -ext_model_index 0 X
proc read_wires {spef} {
  puts "ECO: extracting parasitics into $spef"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Read one mode's constraints over those of the last mode
# Every command in the mode files sets its value again, so the last file read decides the mode.
# Case analysis is the one setting that a file without it leaves in place, so it is cleared first: the
# layout's constraints set none, and scan_en would keep the last mode's value.
proc read_mode {mode} {
  set ::clock_tree_built 1
  unset_case_analysis [all_inputs]
  read_sdc $::env(ICP_ROOT)/constraints/$::design.$mode.sdc
  set_propagated_clock [all_clocks]
}

# Worst slack, failing endpoints and their total at one corner (ps)
proc slack_summary {side corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scene $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set failing 0
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scene $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0] {
    incr failing
    set total [expr {$total + [get_property $path slack]}]
  }
  list $worst $failing $total
}

# Write one table row for each mode and corner, and count the failing endpoints
proc report_slack {channel stage} {
  set failing 0
  foreach mode $::modes {
    read_mode $mode
    foreach corner $::corners {
      lassign [slack_summary max $corner] setup setup_failing setup_total
      lassign [slack_summary min $corner] hold hold_failing hold_total
      set row [format "%-7s %-6s %-6s %9.2f %5d %9.2f %5d %9.2f" $stage $mode $corner $setup $setup_failing \
        $hold $hold_failing $hold_total]
      puts "ECO: $row"
      puts $channel $row
      incr failing [expr {$setup_failing + $hold_failing}]
    }
  }
  return $failing
}

# Endpoints under the hold margin at any corner, worst first
proc hold_misses {margin} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
    lappend misses [get_full_name [get_property $path endpoint]]
  }
  lsort -unique $misses
}

# Worst hold and setup slack through a pin over all corners (ps)
proc slack_through {pin side} {
  set path [lindex [find_timing_paths -path_delay $side -through $pin -sort_by_slack] 0]
  if {$path eq ""} {
    return 1e6
  }
  get_property $path slack
}

# Before the ECO
set report [open $out/slack.txt w]
puts $report [format "%-7s %-6s %-6s %9s %5s %9s %5s %9s" stage mode corner setup fail hold fail hold_tns]
read_wires $out/before.spef
report_slack $report before

# Open the layout for edits and return the placed cells
proc open_layout {} {
  remove_fillers
  global_route -start_incremental
  set unchanged {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend unchanged $inst
    }
  }
  return $unchanged
}

# Signal nets on a cell's pins
proc nets_of {name} {
  set nets {}
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Legalize the new and changed cells alone, reroute the nets on their pins, then fill and connect supplies
proc close_layout {unchanged changed nets} {
  set block [ord::get_db_block]
  foreach inst $unchanged {
    if {[$inst getName] in $changed} {
      continue
    }
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: rerouting $name"
  }
  global_route -end_incremental
  detailed_route -output_drc $::out/drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# Load pins over a transition limit at the slow corner, with the limit less a margin
proc slew_violators {limit} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scene slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin line_limit slew]} {
      if {$slew > $limit} {
        lappend pins $pin
      }
    }
  }
  lsort -unique $pins
}

# Whether a net has a pin over the slew limit
proc net_over {net_name limit} {
  foreach pin [slew_violators $limit] {
    if {[get_full_name [get_nets -of_objects [get_pins $pin]]] eq $net_name} {
      return 1
    }
  }
  return 0
}

# Size up a net's driver within its threshold voltage until the net meets the limit
proc size_driver {net_name limit} {
  set driver [lindex [get_pins -of_objects [get_nets $net_name] -filter "direction == output"] 0]
  if {$driver eq "" || [$driver is_top_level_port]} {
    return ""
  }
  set instance [$driver instance]
  set master [get_property $instance ref_name]
  set library_cell [lindex [get_lib_cells */$master] 0]
  if {[get_property $library_cell area] >= 20.0 || [[sta::sta_to_db_inst $instance] getPlacementStatus] ne "PLACED"} {
    return ""
  }
  regexp {_ASAP7_75t_(\w+)$} $master -> threshold
  set larger 0
  foreach candidate [sta::find_equiv_cells $library_cell] {
    set name [get_name $candidate]
    if {$name eq $master} {
      set larger 1
      continue
    }
    if {!$larger || ![string match "*_ASAP7_75t_$threshold" $name] || [string match "*xp*" $name]} {
      continue
    }
    replace_cell $instance $name
    if {![net_over $net_name $limit]} {
      return [list [[sta::sta_to_db_inst $instance] getName] "[get_full_name $instance] $master to $name"]
    }
  }
  replace_cell $instance $master
  return ""
}

# Repair slew on the extracted wires, net by net
# The driver of each net over the limit is sized up within its threshold voltage. Where no size serves, or
# the driver is a partition's pin, a buffer goes halfway between the driver and its loads, and both halves
# are sized again. The top runs this step, since its repair on the global routes leaves slew out. The cells
# sized or added are returned.
# Slew is judged under the layout's constraints, which leave scan_en free. Both sign-off modes hold scan_en
# by case analysis, under which its nets carry no transition here, but sign-off still measures them: on the
# top of run 9 it found three scan enable pins of the crossbar's registers at up to 342 ps.
proc fix_slew {} {
  set slew_fixed {}
  read_mode flow
  set slew_limit [expr {$::env(ECO_MAX_SLEW) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  set violators [slew_violators $slew_limit]
  puts "ECO: [llength $violators] pins over [format %.0f $slew_limit] ps"
  set done_nets {}
  foreach pin_name $violators {
    set net_name [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
    if {$net_name in $done_nets || ![net_over $net_name $slew_limit]} {
      continue
    }
    lappend done_nets $net_name
    set result [size_driver $net_name $slew_limit]
    if {$result ne ""} {
      lappend slew_fixed [lindex $result 0]
      puts "ECO: slew on $net_name, [lindex $result 1]"
      continue
    }

    # Split the net with a buffer halfway between its driver and its loads
    set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
    set driver [lindex [get_pins -of_objects [get_nets $net_name] -filter "direction == output"] 0]
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    if {$driver ne "" && ![$driver is_top_level_port]} {
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }

    # Move a point over a partition or memory just past the block's nearest edge, since no row is free under
    # a block. Where that point is in the core and over no other block, the buffer still splits the wire;
    # else it goes to the first load. On the top of run 9 the first load stood 60 um from the middle of three
    # band nets, so the buffers went there, and three rounds left the long wire ahead of them over the limit.
    set blocked [point_over_block $x $y]
    if {$blocked ne ""} {
      lassign $blocked x0 y0 x1 y1
      set margin [expr {int(1.0 * [$::block getDbUnitsPerMicron])}]
      set best ""
      foreach point [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
          [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]] {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {[point_in_core $px $py] && [point_over_block $px $py] eq "" && ($best eq "" || $distance < [lindex $best 2])} {
          set best [list $px $py $distance]
        }
      }
      if {$best ne ""} {
        lassign $best x y
      } else {
        lassign [[sta::sta_to_db_pin [lindex $loads 0]] getAvgXY] found x y
      }
    }
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads -buffer_name eco_slew \
      -net_name eco_slew_net]
    [sta::sta_to_db_inst $buffer] setLocation $x $y
    lappend slew_fixed [[sta::sta_to_db_inst $buffer] getName]
    set buffer_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
    puts "ECO: slew on $net_name, [get_full_name $buffer] before [llength $loads] loads"
    foreach half [list $net_name $buffer_net] {
      if {[net_over $half $slew_limit]} {
        set result [size_driver $half $slew_limit]
        if {$result ne ""} {
          lappend slew_fixed [lindex $result 0]
          puts "ECO: slew on $half, [lindex $result 1]"
        }
      }
    }
  }
  set left [slew_violators $slew_limit]
  puts "ECO: [llength $slew_fixed] cells sized or added for slew, [llength $left] pins still over"
  return $slew_fixed
}

# The outline of the partition or memory that a point lies over, or nothing
proc point_over_block {x y} {
  foreach box $::block_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

# Whether a point lies in the core
proc point_in_core {x y} {
  set core [$::block getCoreArea]
  expr {$x >= [$core xMin] && $x <= [$core xMax] && $y >= [$core yMin] && $y <= [$core yMax]}
}

# Outlines of the partitions and memories
set block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Open the layout and repair slew
set unchanged [open_layout]
set slew_fixed {}
if {[info exists ::env(ECO_SLEW)] && $::env(ECO_SLEW)} {
  set slew_fixed [fix_slew]
}

# Repair setup by threshold voltage and size alone
# Swaps keep the wires, and a larger cell moves only as far as legalizing needs. No buffer is added or
# removed, so that every other net keeps its routes.
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP)} {
  read_mode func
  set before_masters {}
  foreach inst [$block getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap,size -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down
  set setup_fixed 0
  dict for {name master} $before_masters {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
      lappend slew_fixed $name
      incr setup_fixed
    }
  }
  puts "ECO: setup repair swapped or sized $setup_fixed cells"
}

# Fix every hold miss with a delay cell on its own branch
# An end is fixed by the first move that meets the hold margin without going under the setup margin at the
# input pin that it changes, which covers every path through the changed cell. A buffer on the path is first
# swapped for a slower one; only where none serves does a new cell go before the input pin with the most
# setup slack. Cells are tried from the least delay up.
set hold_margin 2.0
set setup_margin 3.0
set delay_cells {
  HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L
  HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
}
proc try_cells {instance pin_name} {
  foreach cell $::delay_cells {
    replace_cell $instance $cell
    if {[slack_through [get_pins $pin_name] max] < $::setup_margin} {
      return ""
    }
    if {[slack_through [get_pins $pin_name] min] >= $::hold_margin} {
      return $cell
    }
  }
  return ""
}

set added {}
set swapped {}
set delay_masters {}
set touched {}
set unfixed {}
foreach mode $modes {
  read_mode $mode
  foreach endpoint [hold_misses $hold_margin] {
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint] -sort_by_slack] 0]
    if {$path eq "" || [get_property $path slack] >= $hold_margin} {
      continue
    }
    set pins {}
    foreach point [lreverse [lrange [get_property $path points] 1 end]] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "input"} {
        lappend pins [get_full_name $pin]
      }
    }

    # Swap a buffer on the path
    set fixed ""
    foreach pin_name $pins {
      set instance [[get_pins $pin_name] instance]
      set master [get_property $instance ref_name]
      if {![get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
        continue
      }
      set cell [try_cells $instance $pin_name]
      if {$cell ne ""} {
        set fixed "[get_full_name $instance] $master to $cell"
        lappend swapped [[sta::sta_to_db_inst $instance] getName]
        dict set delay_masters [get_full_name $instance] $master
        foreach net_pin [get_pins -of_objects $instance] {
          lappend touched [[sta::sta_to_db_net [get_nets -of_objects $net_pin]] getName]
        }
        break
      }
      replace_cell $instance $master
    }

    # Insert a delay cell before the pin with the most setup slack
    if {$fixed eq ""} {
      set chosen ""
      set chosen_setup ""
      foreach pin_name $pins {
        set setup [slack_through [get_pins $pin_name] max]
        if {$chosen eq "" || $setup > $chosen_setup} {
          set chosen $pin_name
          set chosen_setup $setup
        }
      }
      if {$chosen ne "" && $chosen_setup >= $setup_margin} {
        set old_net [[sta::sta_to_db_net [get_nets -of_objects [get_pins $chosen]]] getName]
        set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $chosen] \
          -buffer_name eco_hold -net_name eco_hold_net]
        set name [[sta::sta_to_db_inst $buffer] getName]
        set cell [try_cells $buffer $chosen]
        if {$cell ne ""} {
          set fixed "$name $cell before $chosen"
          lappend added $name
          dict set delay_masters [get_full_name $buffer] ""
          lappend touched $old_net [[sta::sta_to_db_net [get_nets -of_objects [get_pins $chosen]]] getName]
        } else {
          remove_buffers [list $name]
        }
      }
    }

    if {$fixed eq ""} {
      lappend unfixed $endpoint
      puts [format "ECO: %s left at hold %.2f, no move keeps setup" $endpoint [get_property $path slack]]
    } else {
      puts [format "ECO: %s, end %s at hold %.2f" $fixed $endpoint \
        [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint]] 0] slack]]
    }
  }
}
puts "ECO: [llength $added] delay cells added, [llength $swapped] buffers swapped, [llength $unfixed] ends left"
foreach name $slew_fixed {
  lappend touched {*}[nets_of $name]
  lappend swapped $name
}
close_layout $unchanged $swapped $touched

# After the ECO
# New routes can take a net back over the slew limit, so slew is repaired again on the new wires, twice at most.
read_wires $out/after.spef
set slew_left {}
for {set round 1} {$round <= 3} {incr round} {
  if {!([info exists ::env(ECO_SLEW)] && $::env(ECO_SLEW))} {
    break
  }
  read_mode flow
  set slew_left [slew_violators $::env(ECO_MAX_SLEW)]
  puts "ECO: round $round, [llength $slew_left] pins over $::env(ECO_MAX_SLEW) ps at the slow corner"
  if {![llength $slew_left] || $round == 3} {
    break
  }
  set unchanged [open_layout]
  set changed [fix_slew]
  set nets {}
  foreach name $changed {
    lappend nets {*}[nets_of $name]
  }
  close_layout $unchanged $changed $nets
  read_wires $out/after.spef
}
# Step delay cells back where their new routes cost setup
# A delay cell is chosen on the wires from before its swap, and the route to its new place can take a few ps
# more. On each path that then misses setup, its delay cell becomes the first that keeps setup and hold at no
# margin: the faster ones first, then the cell that it replaced, then the slower ones, whose sharper edge can
# cost less setup time at the register.
for {set round 1} {$round <= 2} {incr round} {
  set steps {}
  foreach mode $modes {
    read_mode $mode
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "input"} {
          continue
        }
        set name [get_full_name [$pin instance]]
        if {[dict exists $delay_masters $name]} {
          dict set steps $name [get_full_name $pin]
          break
        }
      }
    }
  }
  if {![dict size $steps]} {
    break
  }
  set unchanged [open_layout]
  set changed {}
  set nets {}
  dict for {name pin_name} $steps {
    set instance [[get_pins $pin_name] instance]
    set current [get_property $instance ref_name]
    set position [lsearch $delay_cells $current]
    set candidates [lreverse [lrange $delay_cells 0 [expr {$position - 1}]]]
    if {[dict get $delay_masters $name] ne ""} {
      lappend candidates [dict get $delay_masters $name]
    }
    lappend candidates {*}[lrange $delay_cells [expr {$position + 1}] end]
    set chosen ""
    foreach cell $candidates {
      replace_cell $instance $cell
      if {[slack_through [get_pins $pin_name] max] >= 0.0 && [slack_through [get_pins $pin_name] min] >= 0.0} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell $instance $current
      puts "ECO: $name left as $current, no cell keeps both setup and hold"
      continue
    }
    puts "ECO: $name $current back to $chosen for setup"
    set db_name [[sta::sta_to_db_inst $instance] getName]
    lappend changed $db_name
    lappend nets {*}[nets_of $db_name]
  }
  close_layout $unchanged $changed $nets
  read_wires $out/after.spef
  if {![llength $changed]} {
    break
  }
}

set failing [report_slack $report after]
if {[llength $slew_left]} {
  puts $report "after: [llength $slew_left] pins over $::env(ECO_MAX_SLEW) ps at the slow corner $slew_left"
}
close $report

# Write the layout
write_db $out/final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $out/final.def
write_verilog $out/final.v -remove_cells [find_physical_only_masters]

# Fail on what the ECO left
set markers [expr {[file exists $out/drc.rpt] ? [file size $out/drc.rpt] : 0}]
if {$failing || [llength $unfixed] || [llength $slew_left] || $markers} {
  error "ECO: $failing failing endpoints, [llength $unfixed] ends left unfixed, [llength $slew_left] pins over the\
    slew limit, router report of $markers bytes"
}
puts "ECO: every mode and corner meets setup and hold"
