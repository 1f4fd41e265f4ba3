# Flat timing across the hierarchy

set start [clock seconds]
set session [expr {[info exists ::env(FLAT_MODE)] ? "$::env(FLAT_MODE) $::env(CORNERS)" : "extraction"}]
proc progress {message} {
  puts [format "Flat timing, %s: %s (%d s)" $::session $message [expr {[clock seconds] - $::start}]]
}

# Extract a partition's wires alone, then stop
# This serves the partition's SPEF to the timing sessions, which link from Verilog and cannot read a database.
# The libraries are loaded first, because without them the extractor builds coarser networks than the flow's.
if {[info exists ::env(FLAT_EXTRACT_DB)]} {
  if {![file exists $::env(FLAT_EXTRACT_DB)]} {
    puts "FAIL input: $::env(FLAT_EXTRACT_DB) is missing"
    exit 1
  }
  source $::env(SCRIPTS_DIR)/load.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(FLAT_EXTRACT_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(FLAT_EXTRACT_SPEF)
  progress "wrote $::env(FLAT_EXTRACT_SPEF) from $::env(FLAT_EXTRACT_DB)"
  exit 0
}

set mode $::env(FLAT_MODE)
set out $::env(FLAT_REPORT)
set path_count $::env(FLAT_PATHS)
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
file delete $out
file mkdir [file dirname $out]
set report {}
set failures {}

# Record a failed item
proc fail {item detail} {
  puts "FAIL $item ($::session): $detail"
  lappend ::failures "$item: $detail"
}

# Return the warning and error lines of a log
proc warnings {log} {
  set channel [open $log]
  set lines [regexp -all -inline -line {^.*(?:WARNING|ERROR|Error|not found|matches nothing|is empty|does nothing).*$} [read $channel]]
  close $channel
  return $lines
}

# Write the report with its verdict, and stop where nothing after a failure can be timed
proc stop {} {
  global failures report out mode
  lappend report "" "FAIL $mode $::env(CORNERS): [join $failures {; }]"
  set channel [open $out w]
  puts $channel [join $report \n]
  close $channel
  exit 1
}

lappend report "Flat timing of $::env(DESIGN_NAME), mode $mode, corner $::env(CORNERS)"
if {[llength $::env(CORNERS)] != 1} {
  fail corner "one corner a session, CORNERS is '$::env(CORNERS)'"
  stop
}

# Check the inputs
set inputs [dict create \
  "top netlist" $::env(FLAT_TOP_NETLIST) "partition netlist" $::env(FLAT_PORT_NETLIST) \
  "top parasitics" $::env(FLAT_TOP_SPEF) "partition parasitics" $::env(FLAT_PORT_SPEF) \
  "constraints" $::env(FLAT_SDC) "partition constraints" $::env(FLAT_PORT_SDC)]
dict for {name file} $inputs {
  if {![file isfile $file] || ![file size $file]} {
    fail input "$name $file is missing or empty"
  }
  lappend report [format "%-22s %s" $name $file]
}
if {[llength $failures]} {
  stop
}
lappend report ""

# Read the libraries of this corner, the partition as a module and the top
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
progress "read the $corner libraries"
foreach file [list $::env(FLAT_PORT_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if {[catch {read_verilog $file} message]} {
    fail link "read_verilog $file stopped: $message"
    stop
  }
}

# Link without black boxes, keeping the warnings that name a missing module or cell
set log [file rootname $out]_link.log
sta::redirect_file_begin $log
set link_failed [catch {link_design -no_black_boxes $::env(DESIGN_NAME)} linked]
sta::redirect_file_end
if {$link_failed || !$linked} {
  set causes [lsearch -all -inline -not [warnings $log] {*LPN-0068*}]
  fail link "$::env(DESIGN_NAME) does not link without black boxes: [join [lrange $causes 0 2] {; }]"
  stop
}
progress "linked $::env(DESIGN_NAME)"

# Find every partition copy, linked as a module
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $::env(FLAT_PARTITION)} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort -dictionary $partitions]
if {$partitions ne [lsort -dictionary $::env(FLAT_PARTITION_COPIES)]} {
  fail link "copies of $::env(FLAT_PARTITION) found: '$partitions', expected '$::env(FLAT_PARTITION_COPIES)'"
  stop
}
foreach name $partitions {
  if {![get_property [get_cells $name] is_hierarchical]} {
    fail link "$name is a leaf cell, not the $::env(FLAT_PARTITION) netlist"
    stop
  }
}
set instances [llength [get_cells -hierarchical *]]
lappend report "Linked $::env(DESIGN_NAME) with [llength $partitions] copies of $::env(FLAT_PARTITION) as modules, $instances instances"

# Read the parasitics of the top and of every partition copy
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
  fail parasitics "read_spef $::env(FLAT_TOP_SPEF) stopped: $message"
  stop
}
progress "read the top parasitics"
foreach name $partitions {
  if {[catch {read_spef -path $name $::env(FLAT_PORT_SPEF)} message]} {
    fail parasitics "read_spef -path $name $::env(FLAT_PORT_SPEF) stopped: $message"
    stop
  }
  progress "read the parasitics of $name"
}

# Count the unannotated drivers that have a load, at the top and in each copy
# The extractor writes no wire for a net with its driver alone, such as an adder's unused carry output.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> listed] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail parasitics "cannot read the annotation report"
  stop
}
set scopes [dict create top 0]
set examples [dict create top {}]
foreach name $partitions {
  dict set scopes $name 0
  dict set examples $name {}
}
set unread 0
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    incr unread
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
  set scope top
  foreach partition $partitions {
    if {[string match $partition/* $name]} {
      set scope $partition
    }
  }
  dict incr scopes $scope
  if {[llength [dict get $examples $scope]] < 3} {
    dict lappend examples $scope $name
  }
}
if {$unread} {
  fail parasitics "$unread names in the annotation report match no pin"
}
lappend report "" "Parasitics: $listed drivers unannotated and $partial in part, of which these have a load (at most $unannotated_limit at each level)"
dict for {scope count} $scopes {
  lappend report [format "  %-10s %6d" $scope $count]
  if {$count > $unannotated_limit} {
    fail parasitics "$count drivers with a load have no parasitics in $scope, such as [join [dict get $examples $scope] {, }]"
  }
}
progress "checked the annotation, $listed drivers unannotated and $partial in part"

# Read the mode's constraints behind the built tree, keeping every warning
# A name that matches nothing is only a warning, so the log is searched for it. Warnings on parasitics, which
# come up while the constraints time the tree for the port budgets, were judged above.
set ::clock_tree_built 1
set log [file rootname $out]_sdc.log
sta::redirect_file_begin $log
set read_failed [catch {read_sdc $::env(FLAT_SDC)} message]
sta::redirect_file_end
if {$read_failed} {
  fail constraints "read_sdc stopped: $message"
}
foreach line [warnings $log] {
  if {![regexp {parasitics|resistors} $line]} {
    fail constraints $line
  }
}
set_propagated_clock [all_clocks]
progress "read the $mode constraints"

# Apply the partition's clock exceptions and memory derates to every copy
# The top's constraints hold no exception between lclk and a port's receive clock, because both ends of such
# paths lie inside the partitions. Each line of the partition's constraints that names clocks alone is run
# once for each copy with the top's clocks at that copy's clock pins.
set channel [open $::env(FLAT_PORT_SDC)]
set port_sdc [regsub -all {\\\n\s*} [read $channel] " "]
close $channel
set port_clocks {}
foreach {-> name port} [regexp -all -inline -line {^\s*create_clock\s+-name\s+(\S+)\s.*\[get_ports\s+(\S+)\]} $port_sdc] {
  dict set port_clocks $name $port
}
if {![dict size $port_clocks]} {
  fail constraints "no clock found in $::env(FLAT_PORT_SDC)"
}
set replayed {}
foreach line [split $port_sdc \n] {
  set line [string trim $line]
  if {[regexp {^set_timing_derate\s.*\[get_lib_cells\s} $line]} {
    lappend replayed [list $line $line]
  } elseif {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path)\s} $line]
      && [string match {*\[get_clocks *} $line] && ![regexp {get_(ports|pins|cells|nets)} $line]} {
    foreach name $partitions {
      set mapped $line
      dict for {clock port} $port_clocks {
        set top_clocks [lmap object [get_property [get_pins $name/$port] clocks] { get_name $object }]
        if {[llength $top_clocks] != 1} {
          fail constraints "$name/$port is reached by '$top_clocks', not by one clock"
          continue
        }
        regsub -all "\\\[get_clocks $clock\\\]" $mapped "\[get_clocks [lindex $top_clocks 0]\]" mapped
      }
      lappend replayed [list $line $mapped]
    }
  }
}
lappend report "" "Partition constraints run on the flat design"
set log [file rootname $out]_partition_sdc.log
sta::redirect_file_begin $log
foreach pair [lsort -unique $replayed] {
  lassign $pair line mapped
  if {[catch {uplevel #0 $mapped} message]} {
    fail constraints "'$mapped' from '$line' fails: $message"
  }
  lappend report "  $mapped"
}
sta::redirect_file_end
foreach line [warnings $log] {
  fail constraints "partition line: $line"
}
progress "ran [llength [lsort -unique $replayed]] lines of the partition's constraints"

# Worst slack, failing endpoints and their total of one side (ps)
proc slack_summary {side} {
  set worst ""
  set ends {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set name [get_full_name [get_property $path endpoint]]
    if {$slack < 0 && (![dict exists $ends $name] || $slack < [dict get $ends $name])} {
      dict set ends $name $slack
    }
  }
  set worst_end ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq ""} {
    fail timing "no $side path is timed"
    set worst 0
  }
  list $worst [tcl::mathop::+ 0.0 {*}[dict values $ends]] [dict size $ends] $worst_end
}

# Time both sides
set sides {max setup min hold}
foreach {side kind} $sides {
  dict set results $kind [slack_summary $side]
  progress "timed $kind"
}

# List the worst paths of each side, with the full path of the worst one
set paths_report [file rootname $out]_paths.rpt
file delete $paths_report
foreach {side kind} $sides {
  lassign [dict get $results $kind] worst total failing
  lappend report "" [format "%s: worst %.2f ps, total %.2f ps, %d failing endpoints" [string totitle $kind] $worst $total $failing]
  lappend report [format "  %9s  %-8s %-8s  %s" slack launch capture "startpoint -> endpoint"]
  set listed 0
  foreach path [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    if {$listed == $path_count} break
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    lappend report [format "  %9.2f  %-8s %-8s  %s -> %s" [get_property $path slack] \
      [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {!$listed} {
      report_checks -path_delay $side -to [get_property $path endpoint] -group_path_count 1 -format full_clock_expanded \
        -fields {slew cap input_pin} -digits 2 >> $paths_report
    }
    incr listed
  }
}

# Find the worst paths with both ends inside one copy, to compare with the partition's own sign-off
lappend report "" "Paths inside each copy (ps)"
lappend report [format "  %-10s %9s %9s  %s" copy setup hold "worst hold path"]
foreach name $partitions {
  set row [format "  %-10s" $name]
  set hold_path "-"
  foreach {side kind} $sides {
    set path [lindex [find_timing_paths -path_delay $side -from [get_cells $name/*] -to [get_cells $name/*] \
      -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      append row [format " %9s" -]
      continue
    }
    append row [format " %9.2f" [get_property $path slack]]
    if {$kind eq "hold"} {
      set hold_path "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
  lappend report "$row  $hold_path"
}
progress "listed the worst paths"

# Judge the slack and write the report
foreach {side kind} $sides {
  lassign [dict get $results $kind] worst total failing end
  if {$worst < 0} {
    fail $kind [format "worst %.2f ps at %s, %d failing endpoints, total %.2f ps" $worst $end $failing $total]
  }
}
set seconds [expr {[clock seconds] - $start}]
lassign [dict get $results setup] setup_worst setup_total setup_failing
lassign [dict get $results hold] hold_worst hold_total hold_failing
lappend report "" [format "Summary: %-6s %-5s %10.2f %12.2f %7d %10.2f %12.2f %7d %8d  %s" $mode $corner \
  $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing $seconds \
  [expr {[llength $failures] ? "FAIL" : "PASS"}]]
lappend report "Full paths: $paths_report"
if {[llength $failures]} {
  lappend report "" "FAIL $mode $corner: [join $failures {; }]"
} else {
  lappend report "" "PASS $mode $corner"
}
set channel [open $out w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
progress "wrote $out"
if {[llength $failures]} {
  exit 1
}
