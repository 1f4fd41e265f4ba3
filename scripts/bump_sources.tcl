# Bump sources from the top's DEF

set pitch 50.0
set pad 16.0
set layer M9
set points_per_pad 5
# Rail and its first site, in pitches from the die's lower left corner
set rails {VDD {0.5 0.5} VSS {1.0 1.0}}

proc fail {message} {
  puts stderr "bump_sources: FAIL: $message"
  exit 1
}

if {[llength $argv] != 2} {
  fail "usage: tclsh bump_sources.tcl DEF TOML"
}
lassign $argv def_file out_file

# Read the die area and the straps of each rail on the top layer
# Only special wiring counts. A line of a segment on that layer that does not parse stops the run, so that
# nothing is left out silently.
if {[catch {open $def_file r} channel]} {
  fail "cannot read $def_file"
}
set design ""
set units ""
set die {}
set section ""
set net ""
set segment {}
set straps [dict create]
foreach rail [dict keys $rails] {
  dict set straps $rail {}
}
set line_number 0
set closed 0

# Points of a path, where * repeats the coordinate before
proc point_list {text previous} {
  set points {}
  foreach {- x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $text] {
    if {$x eq "*"} { set x [lindex $previous 0] }
    if {$y eq "*"} { set y [lindex $previous 1] }
    if {![string is double -strict $x] || ![string is double -strict $y]} {
      return -code error "point ( $x $y )"
    }
    set previous [list $x $y]
    lappend points $previous
  }
  return $points
}

# Turn a finished path into rectangles, one for each pair of points
proc close_segment {} {
  global segment straps
  if {![llength $segment]} {
    return
  }
  lassign $segment rail width points start
  set segment {}
  if {[llength $points] < 2} {
    fail "line $start: a path on the top layer with fewer than two points"
  }
  set half [expr {$width / 2.0}]
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x1 y1
    lassign $to x2 y2
    if {$x1 == $x2} {
      set rectangle [list [expr {$x1 - $half}] [expr {min($y1, $y2)}] [expr {$x1 + $half}] [expr {max($y1, $y2)}]]
    } elseif {$y1 == $y2} {
      set rectangle [list [expr {min($x1, $x2)}] [expr {$y1 - $half}] [expr {max($x1, $x2)}] [expr {$y1 + $half}]]
    } else {
      fail "line $start: a diagonal path on the top layer"
    }
    dict lappend straps $rail $rectangle
  }
}

while {[gets $channel line] >= 0} {
  incr line_number
  if {$section ne "special"} {
    if {![string match {[DUS]*} [string trimleft $line]]} {
      continue
    }
    if {[regexp {^\s*DESIGN\s+(\S+)\s*;} $line -> name]} {
      set design $name
    } elseif {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> value]} {
      set units $value
    } elseif {[regexp {^\s*DIEAREA\s+(.*);} $line -> text]} {
      if {[catch {point_list $text {0 0}} die] || [llength $die] < 2} {
        fail "line $line_number: cannot read the die area"
      }
    } elseif {[regexp {^\s*SPECIALNETS\s+\d+\s*;} $line]} {
      set section special
    }
    continue
  }
  # Skip wires of other layers quickly
  set trimmed [string trimleft $line]
  if {![llength $segment] && [string first " $layer " $line] < 0 && [string index $trimmed 0] ne "-"
      && ![string match "END*" $trimmed] && ![string match "+*RECT*" $trimmed]} {
    continue
  }
  if {[regexp {^\s*END\s+SPECIALNETS} $line]} {
    close_segment
    set closed 1
    break
  }

  # Net header, a new path, or points that go on from the line before
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    close_segment
    set net $name
    set line [regsub {^\s*-\s+\S+} $line ""]
  }
  set rail [expr {[dict exists $rails $net] ? $net : ""}]
  set starts [regexp -indices -all -inline {(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\mNEW)\s+\S+\s+\d+} $line]
  if {![llength $starts]} {
    if {[llength $segment] && [string match "*(*" $line]} {
      if {[catch {point_list $line [lindex $segment 2 end]} more]} {
        fail "line $line_number: cannot read $more"
      }
      lset segment 2 [concat [lindex $segment 2] $more]
    } elseif {$rail ne "" && [regexp "\\m$layer\\M" $line]} {
      if {[regexp {^\s*\+\s*RECT\s+(\S+)\s+(.*)$} $line -> rect_layer text] && $rect_layer eq $layer} {
        if {[catch {point_list $text {0 0}} corners] || [llength $corners] != 2} {
          fail "line $line_number: cannot read a rectangle on $layer"
        }
        lassign $corners lower upper
        dict lappend straps $rail [list {*}$lower {*}$upper]
      } elseif {![regexp {^\s*\+\s*RECT\s} $line]} {
        fail "line $line_number: cannot parse '[string trim $line]'"
      }
    }
    if {[string match "*;*" $line]} {
      close_segment
    }
    continue
  }
  foreach range $starts next [lrange $starts 1 end] {
    close_segment
    set begin [lindex $range 0]
    set end [expr {$next eq "" ? [string length $line] : [lindex $next 0]}]
    set text [string range $line $begin [expr {$end - 1}]]
    regexp {(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NEW)\s+(\S+)\s+(\d+)(.*)$} $text -> wire_layer width rest
    if {$rail eq "" || $wire_layer ne $layer || $width == 0} {
      continue
    }
    if {[catch {point_list $rest {0 0}} points]} {
      fail "line $line_number: cannot read $points"
    }
    set tail [string trim [regsub -all {\([^)]*\)} $rest ""]]
    set tail [string trim [regsub -all {\+\s*(SHAPE|STYLE|MASK)\s+\S+} $tail ""]]
    set tail [string trim [string trimright $tail ";"]]
    if {$tail ne "" && [llength $points] == 1} {
      continue
    }
    if {$tail ne ""} {
      fail "line $line_number: cannot parse '[string trim $text]'"
    }
    set segment [list $rail $width $points $line_number]
  }
  if {[string match "*;*" $line]} {
    close_segment
  }
}
close $channel

if {$units eq "" || ![llength $die]} {
  fail "$def_file has no UNITS or DIEAREA; it is not a DEF that can be read"
}
if {!$closed} {
  fail "$def_file has no complete SPECIALNETS section"
}
puts "bump_sources: read $line_number lines of $def_file ($design)"

# Scale to microns, and keep the long rectangles as straps
# With horizontal straps x and y are swapped here and back on output, so that the array always moves across
# the straps.
set xs [lmap point $die { expr {[lindex $point 0] / double($units)} }]
set ys [lmap point $die { expr {[lindex $point 1] / double($units)} }]
set die [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set vertical 0
set horizontal 0
foreach rail [dict keys $rails] {
  set scaled {}
  foreach rectangle [dict get $straps $rail] {
    set rectangle [lmap value $rectangle { expr {$value / double($units)} }]
    lassign $rectangle x1 y1 x2 y2
    if {$y2 - $y1 > $x2 - $x1} {
      incr vertical
    } else {
      incr horizontal
    }
    lappend scaled $rectangle
  }
  dict set straps $rail $scaled
  if {![llength $scaled]} {
    fail "$def_file has no $rail straps on $layer"
  }
}
set swapped [expr {$horizontal > $vertical}]
proc swap {rectangle} {
  lassign $rectangle x1 y1 x2 y2
  return [list $y1 $x1 $y2 $x2]
}
if {$swapped} {
  set die [swap $die]
}
foreach rail [dict keys $rails] {
  set kept {}
  foreach rectangle [dict get $straps $rail] {
    if {$swapped} {
      set rectangle [swap $rectangle]
    }
    lassign $rectangle x1 y1 x2 y2
    if {$y2 - $y1 > $x2 - $x1} {
      lappend kept [list [expr {($x1 + $x2) / 2.0}] [expr {$x2 - $x1}] $y1 $y2]
    }
  }
  dict set straps $rail [lsort -real -index 0 $kept]
}
lassign $die die_x1 die_y1 die_x2 die_y2
set half [expr {$pad / 2.0}]
set reach [expr {$pitch / 4.0}]

# Sites of the plan, as columns and rows that fit inside the die
# Columns are taken with room for the largest move, so that every one can be judged at any move.
proc sites {first low high margin} {
  global pitch
  set values {}
  set index [expr {int(ceil(($low + $margin - $first) / $pitch))}]
  for {set value [expr {$first + $index * $pitch}]} {$value + $margin <= $high + 1e-9} {set value [expr {$value + $pitch}]} {
    lappend values $value
  }
  return $values
}

# Moves of one pad that keep a whole strap of its rail under it, as merged intervals
proc pad_moves {rail x y} {
  global straps half pitch
  set intervals {}
  foreach strap [dict get $straps $rail] {
    lassign $strap center width low high
    if {$center < $x - $pitch - $half} {
      continue
    }
    if {$center > $x + $pitch + $half} {
      break
    }
    if {min($high, $y + $half) - max($low, $y - $half) <= 0} {
      continue
    }
    set margin [expr {max(0.0, $half - $width / 2.0)}]
    lappend intervals [list [expr {$center - $x - $margin}] [expr {$center - $x + $margin}]]
  }
  set merged {}
  foreach interval [lsort -real -index 0 $intervals] {
    if {[llength $merged] && [lindex $interval 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $interval 1])}]
    } else {
      lappend merged $interval
    }
  }
  return $merged
}

# Choose the move of the whole array
# The plan fixes pitch and density, not the phase of the array against the grid. Where the plan's sites leave a
# pad without a strap of its rail, the array moves across the straps by at most a quarter pitch, to the middle of
# the range where the most pads cover one.
set events {}
set judged 0
dict for {rail first} $rails {
  lassign $first column_first row_first
  set columns [sites [expr {$die_x1 + $column_first * $pitch}] $die_x1 $die_x2 [expr {$half + $reach}]]
  set rows [sites [expr {$die_y1 + $row_first * $pitch}] $die_y1 $die_y2 $half]
  foreach x $columns {
    foreach y $rows {
      incr judged
      foreach interval [pad_moves $rail $x $y] {
        lappend events [list [lindex $interval 0] 1] [list [lindex $interval 1] -1]
      }
    }
  }
}
if {!$judged} {
  fail "the die holds no bump site"
}
set events [lsort -command {apply {{a b} {
  set order [expr {[lindex $a 0] < [lindex $b 0] ? -1 : [lindex $a 0] > [lindex $b 0] ? 1 : 0}]
  expr {$order ? $order : [lindex $b 1] - [lindex $a 1]}
}}} $events]
set best {}
set count 0
foreach event $events next [lrange $events 1 end] {
  incr count [lindex $event 1]
  if {$next eq "" || [lindex $next 0] <= [lindex $event 0]} {
    continue
  }
  set low [lindex $event 0]
  set high [lindex $next 0]
  if {$high < -$reach || $low > $reach} {
    continue
  }
  set move [expr {min($reach, max(-$reach, ($low + $high) / 2.0))}]
  set score [list $count [expr {-abs($move)}]]
  if {![llength $best] || [lindex $score 0] > [lindex $best 0]
      || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] > [lindex $best 1])} {
    set best [list {*}$score $move]
  }
}
set at_plan 0
foreach event $events {
  if {[lindex $event 0] > 0.0 || ([lindex $event 0] == 0.0 && [lindex $event 1] < 0)} {
    break
  }
  incr at_plan [lindex $event 1]
}
set move [expr {[llength $best] && $at_plan < $judged ? [lindex $best 2] : 0.0}]
set move [expr {round($move * $units) / double($units)}]

# Pads of the moved array and the feed points on their straps
set problems {}
set sources [dict create]
set bumps [dict create]
dict for {rail first} $rails {
  lassign $first column_first row_first
  set columns [sites [expr {$die_x1 + $column_first * $pitch + $move}] $die_x1 $die_x2 $half]
  set rows [sites [expr {$die_y1 + $row_first * $pitch}] $die_y1 $die_y2 $half]
  set lines {}
  foreach y $rows {
    foreach x $columns {
      set points {}
      foreach strap [dict get $straps $rail] {
        lassign $strap center width low high
        if {abs($center - $x) > $half} {
          continue
        }
        set bottom [expr {max($low, $y - $half)}]
        set top [expr {min($high, $y + $half)}]
        if {$top <= $bottom} {
          continue
        }
        set placed 0
        for {set index 0} {$index < $points_per_pad} {incr index} {
          set along [expr {$y - $half + ($index + 0.5) * $pad / $points_per_pad}]
          if {$along >= $bottom && $along <= $top} {
            lappend points [list $center $along]
            incr placed
          }
        }
        if {!$placed} {
          lappend points [list $center [expr {($bottom + $top) / 2.0}]]
        }
      }
      set site [list $x $y]
      if {$swapped} {
        set site [list $y $x]
      }
      if {![llength $points]} {
        lappend problems [format "%s pad at (%.3f, %.3f) covers no %s strap on %s" $rail {*}$site $rail $layer]
        continue
      }
      set entries {}
      foreach point $points {
        if {$swapped} {
          set point [lreverse $point]
        }
        lappend entries [format {["%s", %.3f, %.3f]} $layer {*}$point]
      }
      lappend lines [join $entries ", "]
    }
  }
  dict set sources $rail $lines
  dict set bumps $rail [llength $lines]
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts stderr "bump_sources: $problem"
  }
  fail "[llength $problems] pads cover no strap of their rail (array moved [format %.3f $move] um)"
}

# Write the sources, through a temporary file so that a failed run leaves none
set axis [expr {$swapped ? "y" : "x"}]
set text {}
lappend text "# Bump sources of $design"
lappend text "# Generated by scripts/bump_sources.tcl from the top's DEF ($def_file); do not edit by hand."
lappend text [format "# One VDD and one VSS bump every %g um each way, each a %g um pad over the %s straps of its rail, fed at" $pitch $pad $layer]
lappend text [format "# %d points along each strap under the pad. The array starts half a pitch in from the die's corner, with VSS" $points_per_pad]
if {$move == 0.0} {
  lappend text "# half a pitch from VDD in x and y."
} else {
  lappend text [format "# half a pitch from VDD in x and y, and is moved %.3f um in %s so that every pad covers a strap of its rail." $move $axis]
}
dict for {rail count} $bumps {
  lappend text "# $rail: $count bumps"
}
lappend text "" "\[power\]"
dict for {rail lines} $sources {
  lappend text "sources.$rail = \["
  foreach line [lrange $lines 0 end-1] {
    lappend text "  $line,"
  }
  lappend text "  [lindex $lines end]"
  lappend text "\]"
}
set temporary $out_file.tmp
set handle [open $temporary w]
puts $handle [join $text \n]
close $handle
file rename -force $temporary $out_file
dict for {rail count} $bumps {
  puts [format "bump_sources: %s %d bumps, %d points" $rail $count [llength [regexp -all -inline {\["} [join [dict get $sources $rail]]]]]
}
puts [format "bump_sources: array moved %.3f um in %s; wrote %s" $move $axis $out_file]
