# Top clock trees after the tree builder: root chains off, then the steps that the partition shares

# Take the chains of single buffers off the roots of the trees
# Where a tree's sinks lie far from its root, as behind the route table gates in the south strip, the tree
# builder can start it with several buffers side by side, each driving only the next. They add delay and no
# drive: on the top of run 8 three of them put the 92 registers behind the west route table gate 120 ps
# after those behind the east one. Only the root's chain goes, so the balance within a tree stays as built.
# A buffer goes when it drives nothing but the next clock buffer, and that buffer stands within reach.
proc clock_buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
    return ""
  }
  set inst [[lindex $loads 0] getInst]
  set master [$inst getMaster]
  if {![string match clkbuf_* [$inst getName]] || ![$master isCore] || [llength [$inst getITerms]] > 4} {
    return ""
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    return ""
  }
  return [list $inst [lindex $loads 0] $output]
}

proc take_off_root_chains {names} {
  set block [ord::get_db_block]
  set reach [expr {int(15.0 * [$block getDbUnitsPerMicron])}]
  set removed 0
  foreach name $names {
    set root [$block findNet $name]
    if {$root eq "NULL"} {
      error "no tree root net $name"
    }
    while {1} {
      set first [clock_buffer_loads $root]
      if {$first eq ""} break
      lassign $first buffer input output
      set inner [$output getNet]
      set next [clock_buffer_loads $inner]
      if {$next eq ""} break
      lassign $next following following_input
      lassign [$buffer getLocation] x0 y0
      lassign [$following getLocation] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) > $reach} break
      puts "Clock tree: [$buffer getName] taken off the root of $name, which now drives [$following getName]"
      $following_input disconnect
      $input disconnect
      $output disconnect
      $following_input connect $root
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $inner
      incr removed
    }
  }
  puts "Clock tree: $removed buffers taken off the roots of [llength $names] trees"
}

# The flow sources this script inside a procedure, whose variables the scripts below share: keep none here.
if {[info exists ::tree_root_nets]} {
  take_off_root_chains $::tree_root_nets
}

source [file join [file dirname [info script]] post_cts.tcl]
