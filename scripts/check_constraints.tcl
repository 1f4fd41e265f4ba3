# Stand-alone constraints check

lassign $argv file option
if {![file readable $file] || [file size $file] == 0} {
  puts "FAIL: $file is missing or empty"
  exit 1
}
set failures 0
proc fail {number text} {
  incr ::failures
  puts "FAIL: [expr {$number ? "line $number: " : ""}]$text"
}

# Join continued lines into commands, and leave out comments
set channel [open $file]
set commands {}
set command ""
set number 0
set start 0
while {[gets $channel line] >= 0} {
  incr number
  if {$command eq "" && [regexp {^\s*(#|$)} $line]} continue
  if {$command eq ""} {
    set start $number
  }
  if {[string index $line end] eq "\\"} {
    append command [string range $line 0 end-1] " "
    continue
  }
  append command $line
  lappend commands $start $command
  set command ""
}
close $channel
if {$command ne ""} {
  fail $start "the file ends inside a continued command"
}

# Commands that may stand in brackets: the object queries of SDC
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
  all_clocks all_registers list}

set clocks {}
set propagated {}
foreach {number command} $commands {
  # Leave out the names in braces, which Tcl takes as they are
  set bare [regsub -all {\{[^{}]*\}} $command {{}}]
  set name [lindex [regexp -inline {^\s*(\S+)} $bare] 1]
  if {$name eq "source"} {
    fail $number "sources another file: $command"
  }
  if {[string first "\$" $bare] >= 0} {
    fail $number "reads a variable: $command"
  }
  if {[regexp {(^|[\s\[\"])(/[^\s\]\"]+)} $bare -> before path]} {
    fail $number "names the path $path"
  }
  foreach {match query} [regexp -all -inline {\[\s*(\S+)} $bare] {
    if {$query ni $queries} {
      fail $number "computes a value with $query"
    }
  }
  if {$option eq "no_drivers" && $name eq "set_driving_cell"} {
    fail $number "sets a driving cell, which a timing model would count into every arc"
  }
  if {$name eq "create_clock" && [regexp -- {-name\s+(\S+)} $command -> clock]} {
    lappend clocks $clock
  }
  if {$name eq "set_propagated_clock" && [regexp {get_clocks\s+\{([^\}]*)\}} $command -> names]} {
    lappend propagated {*}$names
  }
}

# Every clock propagated through the built tree
if {![llength $clocks]} {
  fail 0 "no clock is created"
}
foreach clock $clocks {
  if {$clock ni $propagated} {
    fail 0 "clock $clock is not propagated"
  }
}

if {$failures} {
  puts "CONSTRAINTS FAIL: $failures faults in $file"
  exit 1
}
puts "Constraints check: [llength $commands] commands, clocks [join $clocks {, }] propagated, $file stands alone"
