# Drained and gated power against full load

set started [clock seconds]
set partition $::env(POWER_PARTITION)
set scope $::env(POWER_SCOPE)
set limit $::env(POWER_LIMIT_PCT)
set coverage_limit $::env(POWER_COVERAGE_PCT)
set windows {workload gated sleep}

proc progress {text} {
  puts "Power: $text ([expr {[clock seconds] - $::started}] s)"
}

# Stop with the reason, so that no figure stands without its check
proc refuse {text} {
  puts "POWER RATIO FAIL: $text"
  exit 1
}

if {[llength $::env(CORNERS)] != 1} {
  refuse "one corner a session, CORNERS is '$::env(CORNERS)'"
}
set corner $::env(CORNERS)

# Check the inputs
foreach name {POWER_TOP_NETLIST POWER_PARTITION_NETLIST POWER_TOP_SPEF POWER_PARTITION_SPEF POWER_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    refuse "missing $name file"
  }
}
foreach window $windows {
  foreach kind {WINDOW ACTIVITY} {
    set name POWER_[string toupper $window]_$kind
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
      refuse "no $window [string tolower $kind] file ($name)"
    }
  }
}

# Read the libraries of the corner
# The partition's abstract view is left out, because its netlist is read in its place.
set library_variable "[string toupper $corner]_LIB_FILES"
foreach file [concat $::env($library_variable) $::env(POWER_LIBS)] {
  if {[string match "${partition}_*" [file tail $file]]} {
    continue
  }
  read_liberty $file
}

# Link both levels
read_verilog $::env(POWER_TOP_NETLIST)
read_verilog $::env(POWER_PARTITION_NETLIST)
link_design $::env(DESIGN_NAME)
set instances [lsort [lmap cell [get_cells -quiet *] {
  if {[get_property $cell ref_name] ne $partition} continue
  get_full_name $cell
}]]
if {![llength $instances]} {
  refuse "$::env(DESIGN_NAME) has no instance of $partition"
}
progress "linked $::env(DESIGN_NAME) with [llength $instances] instances of $partition, [sta::network_leaf_instance_count] cells"

# Read the constraints and the extracted parasitics of both levels
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(POWER_PARTITION_SPEF)
}

# Check that the parasitics reach the drivers
# Outputs that drive nothing, such as unused adder carries, have no parasitics and are allowed.
with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> bare]} {
  refuse "unparsed parasitic report: [string trim $text]"
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $text -> partial
set cells [sta::network_leaf_instance_count]
progress "read [file tail $::env(POWER_TOP_SPEF)] and [file tail $::env(POWER_PARTITION_SPEF)] at the $corner corner,\
 $bare drivers without parasitics and $partial partly without"
if {$bare > 0.05 * $cells || $partial > 0.05 * $cells} {
  refuse "parasitics are missing on $bare drivers and partly on $partial, against $cells cells"
}

# Return the window's edges (ns) from the FIGURE lines of its run
proc window_edges {window file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set edges {}
  foreach edge {from to} {
    set figure ${window}_${edge}_ns
    if {![regexp -line "^FIGURE $figure (\\S+)\$" $text -> value] || ![string is double -strict $value]} {
      refuse "the $window run printed no FIGURE $figure ([file tail $file])"
    }
    lappend edges $value
  }
  if {[lindex $edges 1] <= [lindex $edges 0]} {
    refuse "the $window window ends at [lindex $edges 1] ns, before it starts at [lindex $edges 0] ns"
  }
  return $edges
}

# Find the inputs that take an activity of their own
# Clock inputs take their clock's waveform, and the tool refuses an activity for them.
set input_ports [dict create]
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    dict set input_ports [get_full_name $port] $port
  }
}

# Remove one backslash escape of a SAIF name
proc unescape {name} {
  regsub -all {\\(.)} $name {\1}
}

# Give every pin of each net in a SAIF file the net's activity
# The simulator records nets, not cell pins, so each net's count goes to all leaf pins that it connects,
# across the partition boundary too. Nets inside memory models are left out: their pins are on the
# nets of the level above. Returns the file's duration (ns) and counts of its nets.
proc read_activity {file} {
  global scope
  set channel [open $file]
  set prefix [split $scope /]
  set depth [llength $prefix]
  set names {}
  set kinds {}
  set tick ""
  set duration ""
  set groups [dict create]
  set inputs [dict create]
  set places [dict create]
  set ::recorded [dict create]
  set count [dict create nets 0 matched 0 unmatched 0 unknown 0 memory 0]
  set missing {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {[regexp {^\((\S+) ((?:\((?:T0|T1|TX|TZ|TB|TC|IG) \d+\) ?)+)\)$} $line -> name fields]} {
      if {[lindex $kinds end] ne "net"} {
        refuse "net outside a NET list, line $number of [file tail $file]"
      }
      if {[lrange $names 0 $depth-1] ne $prefix} {
        continue
      }
      set place [join [lrange $names $depth end] /]
      if {![dict exists $places $place]} {
        if {$place eq ""} {
          dict set places $place design
        } else {
          set instance [sta::find_instance $place]
          if {$instance eq "NULL" || $instance eq ""} {
            dict set places $place missing
          } elseif {[get_property $instance is_hierarchical]} {
            dict set places $place design
          } else {
            dict set places $place memory
          }
        }
      }
      dict incr count nets
      switch [dict get $places $place] {
        memory {
          dict incr count memory
          continue
        }
        missing {
          dict incr count unmatched
          lappend missing $place/[unescape $name]
          continue
        }
      }
      set values [dict create T0 0 T1 0 TX 0 TC 0]
      foreach {- field value} [regexp -all -inline {\((T0|T1|TX|TZ|TB|TC|IG) (\d+)\)} $fields] {
        dict set values $field $value
      }
      set path [unescape $name]
      if {$place ne ""} {
        set path $place/$path
      }
      set net [sta::find_net $path]
      if {$net eq "NULL" || $net eq ""} {
        dict incr count unmatched
        lappend missing $path
        continue
      }
      dict incr count matched

      # Nets unknown for the whole window hold still
      set known [expr {[dict get $values T0] + [dict get $values T1]}]
      if {$known == 0} {
        dict incr count unknown
        set duty 0.5
      } else {
        set duty [format %.4f [expr {double([dict get $values T1]) / $known}]]
      }
      set key [list [dict get $values TC] $duty]
      dict set ::recorded $path [dict get $values TC]
      dict lappend groups $key {*}[get_pins -of_objects $net]
      if {$place eq "" && [dict exists $::input_ports $path]} {
        dict lappend inputs $key [dict get $::input_ports $path]
      }
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend names [unescape $name]
      lappend kinds instance
    } elseif {$line eq "(NET"} {
      lappend kinds net
    } elseif {$line eq ")"} {
      if {[lindex $kinds end] eq "instance"} {
        set names [lrange $names 0 end-1]
      }
      set kinds [lrange $kinds 0 end-1]
    } elseif {[regexp {^\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)$} $line -> size unit]} {
      set tick [expr {$size * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> ticks]} {
      if {$tick eq ""} {
        refuse "DURATION before TIMESCALE in [file tail $file]"
      }
      set duration [expr {$ticks * $tick}]
    } elseif {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)( .*)?$} $line -> head]} {
      if {$head eq "SAIFILE"} {
        lappend kinds file
      }
    } elseif {$line ne ""} {
      refuse "unparsed line $number of [file tail $file]: $line"
    }
  }
  close $channel
  if {$duration eq "" || $duration <= 0} {
    refuse "[file tail $file] has no duration"
  }
  if {[dict get $count matched] == 0} {
    refuse "[file tail $file] has no net of $scope"
  }
  if {[dict get $count unmatched]} {
    refuse "[dict get $count unmatched] nets of [file tail $file] are not in the netlists, such as [lrange $missing 0 2]"
  }

  # Set the activities, one command for each count and duty
  set per_unit [sta::time_ui_sta 1.0]
  set annotated {}
  dict for {key pins} $groups {
    lassign $key transitions duty
    set density [expr {$transitions / ($duration * 1e-9) * $per_unit}]
    set_power_activity -pins $pins -density $density -duty $duty
    lappend annotated $pins
  }
  dict for {key ports} $inputs {
    lassign $key transitions duty
    set_power_activity -input_ports $ports -density [expr {$transitions / ($duration * 1e-9) * $per_unit}] -duty $duty
  }
  set ::annotated_pins $annotated
  set ::duration $duration
  set ::annotated_inputs [concat {*}[dict values $inputs]]

  # Check the units on one pin that toggles
  dict for {key pins} $groups {
    lassign $key transitions duty
    if {$transitions > 0} {
      set expected [expr {$transitions / ($duration * 1e-9)}]
      set density [lindex [get_property [lindex $pins 0] activity] 0]
      if {abs($density - $expected) > 0.01 * $expected} {
        refuse "[get_full_name [lindex $pins 0]] reads $density transitions/s, the file gives $expected"
      }
      break
    }
  }
  list $duration $count
}

# Take back the activities of the last window
proc clear_activity {} {
  foreach pins $::annotated_pins {
    unset_power_activity -pins $pins
  }
  if {[llength $::annotated_inputs]} {
    unset_power_activity -input_ports $::annotated_inputs
  }
  set ::annotated_pins {}
  set ::annotated_inputs {}
}
set annotated_pins {}
set annotated_inputs {}

# Return the share (%) of pins with an activity of their own, from the tool's count
proc pin_coverage {} {
  with_output_to_variable text { report_activity_annotation }
  set annotated 0
  set unannotated ""
  foreach line [split [string trim $text] \n] {
    if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source pins]} {
      refuse "unparsed line of report_activity_annotation: $line"
    }
    if {$source eq "unannotated"} {
      set unannotated $pins
    } else {
      incr annotated $pins
    }
  }
  if {$unannotated eq "" || $annotated + $unannotated == 0} {
    refuse "report_activity_annotation gave no pin count"
  }
  list [expr {100.0 * $annotated / ($annotated + $unannotated)}] $annotated [expr {$annotated + $unannotated}]
}

# Count the register clock pins by the activity that power uses for them
# A clock pin that is not behind a clock gate takes its clock's waveform in place of the recorded count.
# That is right only where the two agree, and a stopped clock read as running would count a closed gate
# as open. Returns the counts of pins from the recording, from a waveform that agrees with it, from one that
# does not, and of pins still toggling, with a few of the pins that disagree.
proc clock_pin_sources {} {
  set counts [dict create recorded 0 agreeing 0 differing 0 toggling 0]
  set differing {}
  foreach pin [all_registers -clock_pins] {
    lassign [get_property $pin activity] density - source
    if {$density > 0} {
      dict incr counts toggling
    }
    if {$source in {user saif vcd}} {
      dict incr counts recorded
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $::recorded $net]} {
      dict incr counts differing
      lappend differing "[get_full_name $pin] ($source, not recorded)"
      continue
    }
    set expected [expr {[dict get $::recorded $net] / ($::duration * 1e-9)}]
    if {abs($density - $expected) <= 0.01 * max($density, $expected)} {
      dict incr counts agreeing
    } else {
      dict incr counts differing
      lappend differing [format "%s (%s %.3g/s, recorded %.3g/s)" [get_full_name $pin] $source $density $expected]
    }
  }
  list $counts [lrange $differing 0 2]
}

# Sum power (W) by level and by group: internal, switching, leakage, total
# The clock group holds cells whose every output is in a clock network, as the tool's own report does.
proc level_power {} {
  global instances
  set sums [dict create]
  set scene [sta::cmd_scene]
  foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set level top
    set slash [string first / $name]
    if {$slash > 0 && [string range $name 0 $slash-1] in $instances} {
      set level [string range $name 0 $slash-1]
    }
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
      set group memory
    } else {
      set group cells
      set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
      if {[llength $outputs] && ![llength [lsearch -all -exact [lmap pin $outputs { sta::is_clock $pin }] 0]]} {
        set group clock
      }
    }
    set values [lrange [sta::instance_power $inst $scene] 0 2]
    foreach key [list "$level $group" "all $group"] {
      if {![dict exists $sums $key]} {
        dict set sums $key {0.0 0.0 0.0}
      }
      dict set sums $key [lmap sum [dict get $sums $key] value $values { expr {$sum + $value} }]
    }
  }
  return $sums
}

# Return one group's value (mW); kind is 0 internal, 1 switching, 2 leakage, 3 total
proc milliwatts {sums level group kind} {
  if {![dict exists $sums "$level $group"]} {
    return 0.0
  }
  set values [dict get $sums "$level $group"]
  if {$kind == 3} {
    return [expr {1e3 * ([lindex $values 0] + [lindex $values 1] + [lindex $values 2])}]
  }
  expr {1e3 * [lindex $values $kind]}
}

# Return standard-cell power (mW) of a list of levels: internal, switching, leakage, total, clock network
proc cell_power {sums levels} {
  set row {0.0 0.0 0.0 0.0 0.0}
  foreach level $levels {
    set values {}
    foreach kind {0 1 2 3} {
      lappend values [expr {[milliwatts $sums $level cells $kind] + [milliwatts $sums $level clock $kind]}]
    }
    lappend values [milliwatts $sums $level clock 3]
    set row [lmap sum $row value $values { expr {$sum + $value} }]
  }
  return $row
}

proc print_row {name row} {
  puts [format "Power:   %-14s %10.3f %10.3f %10.3f %10.3f %10.3f" $name {*}$row]
}

# Read every window, check it and measure its power
set digests [dict create]
foreach window $windows {
  set activity_file $::env(POWER_[string toupper $window]_ACTIVITY)
  lassign [window_edges $window $::env(POWER_[string toupper $window]_WINDOW)] from to
  set length [expr {$to - $from}]
  progress "$window window from $from to $to ns, activity from [file tail $activity_file]"

  # Refuse one activity for two windows
  set digest [lindex [exec sha256sum $activity_file] 0]
  if {[dict exists $digests $digest]} {
    refuse "the $window activity is identical to the [dict get $digests $digest] activity ([file tail $activity_file])"
  }
  dict set digests $digest $window

  clear_activity
  lassign [read_activity $activity_file] duration count
  progress [format "%d nets read, %d annotated, %d inside memories, %d unknown for the whole window" \
    [dict get $count nets] [dict get $count matched] [dict get $count memory] [dict get $count unknown]]

  # Refuse activity that does not span the window
  # The simulator's activity starts at the first time step of the window, a few ps after the FIGURE's
  # rounded ns, so 1 ns is allowed.
  if {abs($duration - $length) > 1.0} {
    refuse [format "the $window activity lasts %.3f ns, but its window is %.3f ns (%s to %s)" $duration $length $from $to]
  }

  # Check the annotation of pins and register clock pins
  lassign [pin_coverage] coverage annotated pins
  progress [format "%s pins annotated: %d of %d (%.2f%%)" $window $annotated $pins $coverage]
  lassign [clock_pin_sources] sources differing
  set clock_pins [expr {[dict get $sources recorded] + [dict get $sources agreeing] + [dict get $sources differing]}]
  set clock_coverage [expr {$clock_pins ? 100.0 * ([dict get $sources recorded] + [dict get $sources agreeing]) / $clock_pins : 0.0}]
  progress [format "%s register clock pins: %d of %d (%.2f%%) at their recorded activity, %d of them through\
 their clock's waveform, %d still toggling" $window [expr {$clock_pins - [dict get $sources differing]}] $clock_pins \
    $clock_coverage [dict get $sources agreeing] [dict get $sources toggling]]
  if {$coverage < $coverage_limit} {
    refuse [format "the $window activity covers %.2f%% of the pins, under %s%%" $coverage $coverage_limit]
  }
  if {[dict get $sources differing]} {
    refuse "[dict get $sources differing] register clock pins of the $window window are not at their recorded activity,\
 such as [join $differing {, }]"
  }
  if {$clock_coverage < $coverage_limit} {
    refuse [format "the $window activity covers %.2f%% of the register clock pins, under %s%%" $clock_coverage $coverage_limit]
  }

  # Measure and cross-check the sums with the tool's own groups
  set sums [level_power]
  set design [sta::design_power [sta::cmd_scene]]
  set reported [expr {1e3 * [lindex $design 3]}]
  set summed [expr {[milliwatts $sums all cells 3] + [milliwatts $sums all clock 3] + [milliwatts $sums all memory 3]}]
  if {abs($summed - $reported) > 0.001 * $reported} {
    refuse [format "instance sums give %.3f mW, the design %.3f mW" $summed $reported]
  }

  # Report standard cells by level, and memories apart
  puts [format "Power: %s window, standard cells (mW)" $window]
  puts [format "Power:   %-14s %10s %10s %10s %10s %10s" level internal switching leakage total clock]
  print_row $::env(DESIGN_NAME) [cell_power $sums top]
  foreach instance $instances {
    print_row $instance [cell_power $sums $instance]
  }
  print_row partitions [cell_power $sums $instances]
  set block [cell_power $sums [concat top $instances]]
  print_row block $block
  set top_memory [milliwatts $sums top memory 3]
  set partition_memory 0.0
  foreach instance $instances {
    set partition_memory [expr {$partition_memory + [milliwatts $sums $instance memory 3]}]
  }
  progress [format "%s memories, left out: %.3f mW in the top, %.3f mW in the partitions" $window $top_memory $partition_memory]
  set total($window) [lindex $block 3]
}

# Compare the windows
if {$total(workload) <= 0} {
  refuse "the workload window has no standard-cell power"
}
set gated_ratio [expr {100.0 * $total(gated) / $total(workload)}]
set sleep_ratio [expr {100.0 * $total(sleep) / $total(workload)}]
puts [format "Power: SLEEP, every regional gate closed, %.3f mW against %.3f mW at full load, %.2f%%" \
  $total(sleep) $total(workload) $sleep_ratio]

# Judge GATED, where the center and route table regions still run for the reload, and SLEEP as well
set verdict [expr {$gated_ratio <= $limit && $sleep_ratio <= $limit ? "PASS" : "FAIL"}]
puts [format "POWER RATIO %s: drained and gated standard cells (GATED) %.3f mW against %.3f mW at full load, %.2f%%,\
 and %.2f%% in SLEEP (limit %s%%)" $verdict $total(gated) $total(workload) $gated_ratio $sleep_ratio $limit]
if {$verdict ne "PASS"} {
  exit 1
}
