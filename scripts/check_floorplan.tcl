# Floorplan and scan check

set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Return the area of cells and macros in a DEF's components, taps left out (um2)
proc component_area {file} {
  set db [ord::get_db]
  set area 0.0
  set count 0
  set channel [open $file]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
      if {[string match TAPCELL* $name]} continue
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        close $channel
        error "$file: no LEF for $name"
      }
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr count
    }
  }
  close $channel
  if {!$count} {
    error "$file: no components"
  }
  return $area
}

# Return the output pin of a net, or NULL
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Return the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Return the scan pins (SI of a scan flop, or a scan_out port) that a net reaches through buffers and inverters
# Each comes with the count of inverters on the way, since repair may turn a buffer into an inverter pair.
proc scan_loads {net} {
  set found {}
  set queue [list $net 0]
  set seen {}
  while {[llength $queue] && [dict size $seen] < 256} {
    set queue [lassign $queue current inverters]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverters]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set next [[$inst getFirstOutput] getNet]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverters]
      } elseif {[regexp {^(BUF|HB)} $master] && $next ne "NULL"} {
        lappend queue $next $inverters
      } elseif {[regexp {^INV} $master] && $next ne "NULL"} {
        lappend queue $next [expr {$inverters + 1}]
      }
    }
  }
  return $found
}

# Read the placed level
set level $::env(DESIGN_NAME)
foreach file [list $::env(CHECK_FLOORPLAN_DEF) $::env(CHECK_DEF)] {
  if {![file exists $file]} {
    verdict input 0 "$file is missing"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set halo [expr {$::env(MACRO_ROWS_HALO_X) - 0.01}]
puts [format "%s: die %.2f x %.2f um, %d instances" $level [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
  [llength [$block getInsts]]]

# Utilization at floorplan and after placement
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set floorplan_utilization [expr {100.0 * [component_area $::env(CHECK_FLOORPLAN_DEF)] / $core_area}]
set placed_utilization [expr {100.0 * [component_area $::env(CHECK_DEF)] / $core_area}]
if {$level eq "icp_port"} {
  verdict utilization [expr {abs($floorplan_utilization - 53.0) <= 1.5}] \
    [format "%.1f%% at floorplan (53%% planned, 1.5 points allowed), %.1f%% placed" $floorplan_utilization $placed_utilization]
} else {
  verdict utilization [expr {$placed_utilization < 70.0}] \
    [format "%.1f%% at floorplan, %.1f%% placed" $floorplan_utilization $placed_utilization]
}

# Macros: orientation, place and keep-out
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set bad {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad "[$inst getName] [$inst getOrient]"
  }
}
verdict "macro orientation" [expr {![llength $bad]}] \
  [expr {[llength $bad] ? "turned: [join $bad {, }]" : "[llength $macros] macros in R0 or MY"}]

set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[microns [$box xMin]] - $halo}]
  set y0 [expr {[microns [$box yMin]] - $halo}]
  set x1 [expr {[microns [$box xMax]] + $halo}]
  set y1 [expr {[microns [$box yMax]] + $halo}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[microns [$other xMax]] > $x0 && [microns [$other xMin]] < $x1 && \
        [microns [$other yMax]] > $y0 && [microns [$other yMin]] < $y1} {
      incr intruders
      if {$intruders <= 5} {
        puts "     [$cell getName] is within the keep-out of [$inst getName]"
      }
    }
  }
}
verdict keep-outs [expr {$intruders == 0}] "$intruders cells within $::env(MACRO_ROWS_HALO_X) um of a macro"

# Return whether an instance's centre lies between x0 and x1
proc centre_between {inst x0 x1} {
  set box [$inst getBBox]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  expr {$x >= $x0 && $x <= $x1}
}

if {$level eq "icp_port"} {
  set middle [expr {($die_x0 + $die_x1) / 2}]
  set misplaced {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64" && ![centre_between $inst $die_x0 $middle]} {
      lappend misplaced [$inst getName]
    }
    if {$master eq "fakeram_256x64" && ![centre_between $inst $middle $die_x1]} {
      lappend misplaced [$inst getName]
    }
  }
  verdict "macro places" [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "outside their half: $misplaced" : "VC buffers west, replay buffer east"}]
} else {
  set misplaced {}
  set partitions {}
  for {set port 0} {$port < 8} {incr port} {
    set inst [$block findInst u_port$port]
    if {$inst eq "NULL"} {
      lappend misplaced "u_port$port missing"
      continue
    }
    lappend partitions $inst
    set wanted [expr {$port < 4 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} {
      lappend misplaced "u_port$port in [$inst getOrient]"
    }
  }
  set west [expr {[microns [[[$block findInst u_port3] getBBox] xMax]]}]
  set east [expr {[microns [[[$block findInst u_port4] getBBox] xMin]]}]
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      fakeram7_2048x39 {
        if {![centre_between $inst $die_x0 [expr {$die_x0 + 40}]] && ![centre_between $inst [expr {$die_x1 - 40}] $die_x1]} {
          lappend misplaced "[$inst getName] not at an end"
        }
      }
      fakeregfile_64x64 {
        if {![centre_between $inst $west $east]} {
          lappend misplaced "[$inst getName] not in the center"
        }
      }
    }
  }
  verdict "macro places" [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join $misplaced {, }] : "partitions west R0 and east MY, route table at the ends, FIFOs in the center"}]

  # Channels between neighbouring partitions
  set widest 0.0
  foreach pair {{0 1} {1 2} {2 3} {4 5} {5 6} {6 7}} {
    lassign $pair a b
    set gap [expr {[microns [[[$block findInst u_port$b] getBBox] xMin]] - [microns [[[$block findInst u_port$a] getBBox] xMax]]}]
    set widest [expr {max($widest, $gap)}]
    if {$gap <= 0} {
      set widest 1e9
    }
  }
  verdict channels [expr {$widest <= 12.0}] [format "widest %.2f um between partitions (12 um at most)" $widest]
}

# Pin sides
proc edge_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  global die_y0 die_y1 die_x0 die_x1
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  if {abs($y0 - $die_y0) < 0.01} { return south }
  if {abs($y1 - $die_y1) < 0.01} { return north }
  set x0 [microns [$box xMin]]
  if {abs($x0 - $die_x0) < 0.01} { return west }
  return east
}

set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend wrong "$name unplaced"
    continue
  }
  incr counted
  set edge [edge_of $bterm]
  if {$level eq "icp_port"} {
    set wanted [expr {[regexp {^(phy_|rxclk|rx_rst_n|lclk|lrst_n)} $name] ? "south" : "north"}]
  } else {
    set wanted [expr {[regexp {^(phy[0-7]_|lclk|lrst_n)} $name] ? "south" : "north"}]
    # PHY pins of port N stand under u_portN
    if {[regexp {^phy([0-7])_} $name -> port]} {
      set box [[$block findInst u_port$port] getBBox]
      set pin [[lindex [$bterm getBPins] 0] getBBox]
      set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
      if {$x < [microns [$box xMin]] || $x > [microns [$box xMax]]} {
        lappend wrong "$name not under u_port$port"
      }
    }
    if {[regexp {^(fab_|ahb_|fclk)} $name]} {
      set pin [[lindex [$bterm getBPins] 0] getBBox]
      set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
      if {$x < $west || $x > $east} {
        lappend wrong "$name not over the center"
      }
    }
  }
  if {$edge ne $wanted} {
    lappend wrong "$name on the $edge edge"
  }
}
verdict "pin sides" [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? "[llength $wrong] wrong, such as [lrange $wrong 0 4]" : "$counted pins on their edges"}]

# Supply pins and routing layers
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set wanted_top [expr {$level eq "icp_port" ? "M6" : "M7"}]
set wanted_supply [expr {$level eq "icp_port" ? "M6" : "M9"}]
verdict "routing layers" [expr {$::env(MAX_ROUTING_LAYER) eq $wanted_top && $::env(MIN_ROUTING_LAYER) eq "M2"}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) ($wanted_top planned)"
verdict "supply pins" [expr {$supply_layers eq $wanted_supply}] "on [join $supply_layers {, }] ($wanted_supply planned)"

# Keep the partition's supply metal at its signal layers, since the layers above belong to the top
if {$level eq "icp_port"} {
  set strap_layers {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layer [$via getTopLayer]
        }
        if {$layer ne "NULL"} {
          lappend strap_layers [$layer getName]
        }
      }
    }
  }
  set strap_layers [lsort -unique $strap_layers]
  set above [lsearch -all -inline -regexp $strap_layers {^M[789]$}]
  verdict "supply layers" [expr {[llength $strap_layers] && ![llength $above]}] \
    "straps on [join $strap_layers {, }] (M6 and below planned)"
}

# Clock gates
set gates 0
set idle {}
foreach inst $cells {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    lappend idle [$inst getName]
  }
}
verdict "clock gates" [expr {$gates > 0 && ![llength $idle]}] "$gates gates, [llength $idle] without loads"

# Scan chains: follow each chain from scan_in to scan_out
set chains {}
foreach {chain port} $::env(SCAN_CHAINS) {
  dict set chains $chain $port
}
set stitched {}
set problems {}
set lengths {}
dict for {chain port} $chains {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "chain $chain has no input"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set ended 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend problems "chain $chain branches or breaks after $length flops"
      break
    }
    lassign [lindex $loads 0] kind item inverters
    if {$inverters % 2} {
      lappend problems "chain $chain turns over through $inverters inverters after $length flops"
    }
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends on $item"
      }
      set ended 1
      break
    }
    if {[dict exists $stitched [$item getName]]} {
      lappend problems "[$item getName] is in two chains"
      break
    }
    dict set stitched [$item getName] $chain
    set domain [clock_port [$item findITerm CLK]]
    if {$domain ne $port} {
      lappend problems "[$item getName] of chain $chain is on $domain"
    }
    incr length
    set last $item
    set net [[$item findITerm QN] getNet]
  }
  if {$ended && $last ne "" && [string match *meta* [$last getName]]} {
    lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
  }
  dict lappend lengths $port $length
  puts "     chain $chain on $port: $length flops"
}
set loose 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]} {
    incr loose
  }
}
if {$loose} {
  lappend problems "$loose scan flops in no chain"
}
dict for {port counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > 1} {
    lappend problems "chains on $port differ by $spread flops"
  }
}
verdict "scan chains" [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : "[dict size $chains] chains, [dict size $stitched] flops, balanced"}]

if {$failures} {
  puts "Floorplan check of $level: $failures failed"
  exit 1
}
puts "Floorplan check of $level: all passed"
