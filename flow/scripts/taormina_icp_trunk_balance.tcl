# Link clock tap delays

# The flow sources this script inside a procedure, so the procedures below share these as globals.
global delay_cell block routed

set block [ord::get_db_block]
set delay_cell BUFx2_ASAP7_75t_L

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc center_of {object} {
  set box [$object getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is {inst property} {
  get_property [sta::db_to_sta_inst $inst] $property
}

proc is_partition {inst} {
  expr {[is $inst is_macro] && ![is $inst is_memory]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return NULL
}

# Return a pin's late rising arrival (ps), which the slow corner sets
proc arrival {iterm} {
  set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "trunk balance: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

# Return the earliest and latest register arrival behind a partition's clock port, from the partition's own
# clock report of the slow corner
proc partition_latency {file port} {
  if {![file readable $file]} {
    error "trunk balance: the partition's clock report $file cannot be read"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^Clock arrival report for \S+ at the slow corner} $text]} {
    error "trunk balance: $file is not a clock report of the slow corner"
  }
  if {![regexp -line "^\\S+\\s+$port\\s+\\d+\\s+(\[-\\d.\]+)\\s+(\[-\\d.\]+)\\s+\[-\\d.\]+\$" $text -> earliest latest]} {
    error "trunk balance: $file has no registers behind $port"
  }
  list $earliest $latest
}

# Return the first clock gate ahead of a clock pin, through buffers and inverters, or NULL
proc gate_ahead {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is $inst is_clock_gate]} {
      return $inst
    }
    if {![is $inst is_buffer] && ![is $inst is_inverter]} {
      return NULL
    }
    set net [[input_of $inst] getNet]
  }
  return NULL
}

# Estimate the wires from the global routes where there are some, else from the placement
set routed 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set routed 1
    break
  }
}
if {$routed} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Find the tap of the ungated registers at the root
set control_tap [lindex [lmap inst [$block getInsts] {
  expr {[string match lclk_tap_control* [$inst getName]] ? $inst : [continue]}
}] 0]
if {$control_tap eq ""} {
  error "trunk balance: no tap of the ungated registers; the trunk must be built first"
}

# Partition registers: late arrival at each partition's lclk pin plus the partition's own tree
# TRUNK_PARTITION_REPORT names the partition's master and its clock report of the slow corner.
lassign $::env(TRUNK_PARTITION_REPORT) partition_master partition_report
set leaves {}
foreach inst [$block getInsts] {
  if {![is_partition $inst]} continue
  if {[[$inst getMaster] getName] ne $partition_master} {
    error "trunk balance: no clock report for partition [$inst getName]"
  }
  set iterm ""
  foreach candidate [$inst getITerms] {
    if {[$candidate getNet] eq "NULL"} continue
    set pin [sta::db_to_sta_pin $candidate]
    if {[get_property $pin is_clock] && "lclk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
      set iterm $candidate
    }
  }
  if {$iterm eq ""} {
    error "trunk balance: lclk reaches no clock pin of [$inst getName]"
  }
  lassign [partition_latency $partition_report [[$iterm getMTerm] getName]] inner_early inner_late
  set pin [arrival $iterm]
  lappend leaves [expr {$pin + $inner_early}] [expr {$pin + $inner_late}]
  puts [format "Balance: %s lclk pin at %.1f ps, its registers %.1f to %.1f ps" [$inst getName] $pin \
    [expr {$pin + $inner_early}] [expr {$pin + $inner_late}]]
}
if {[llength $leaves] != 16} {
  error "trunk balance: [expr {[llength $leaves] / 2}] partitions found, not 8"
}
set leaves [lsort -real $leaves]
set target [lindex $leaves end]
puts [format "Balance: partition registers from %.1f to %.1f ps" [lindex $leaves 0] $target]

# Find the flip-flops that drive the gates' enables, through buffers and inverters
set enable_flops {}
foreach gate [$block getInsts] {
  if {![is $gate is_clock_gate]} continue
  set net [[$gate findITerm ENA] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[llength [lmap iterm [$inst getITerms] {
      expr {[get_property [sta::db_to_sta_pin $iterm] is_register_clock] ? $iterm : [continue]}
    }]]} {
      lappend enable_flops [$inst getName]
      break
    }
    if {![is $inst is_buffer] && ![is $inst is_inverter]} break
    set net [[input_of $inst] getNet]
  }
}

# Group the top's lclk registers by the tap that feeds them
set groups {}
foreach pin [all_registers -clock lclk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set owner [$iterm getInst]
  if {[is_partition $owner]} continue
  if {[$owner getName] in $enable_flops} {
    set key [list enable $iterm]
  } else {
    set gate [gate_ahead $iterm]
    set key [expr {$gate eq "NULL" ? [list control $control_tap] : [list gate $gate]}]
  }
  dict lappend groups $key $iterm
}
foreach memory [$block getInsts] {
  if {![is $memory is_memory]} continue
  foreach iterm [$memory getITerms] {
    if {[$iterm getNet] eq "NULL" || ![get_property [sta::db_to_sta_pin $iterm] is_clock]} continue
    if {"lclk" ni [lmap clock [get_property [sta::db_to_sta_pin $iterm] clocks] { get_name $clock }]} continue
    set gate [gate_ahead $iterm]
    set key [expr {$gate eq "NULL" ? [list control $control_tap] : [list gate $gate]}]
    if {[dict exists $groups $key] && $iterm ni [dict get $groups $key]} {
      dict lappend groups $key $iterm
    }
  }
}

# Return the latest arrival of a group
proc latest {pins} {
  tcl::mathfunc::max {*}[lmap iterm $pins { arrival $iterm }]
}

# Add one delay buffer to a group's tap and return it
# Every buffer goes right in front of the clock pins: a gate's, an enable flip-flop's, or those of the first
# cells of the ungated tree.
proc add_delay {kind object name} {
  global delay_cell block
  if {$kind eq "control"} {
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [[[$object getFirstOutput] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [center_of [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set where [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set inst [insert_buffer -buffer_cell $delay_cell -load_pins $loads -location $where \
      -buffer_name $name -net_name $name]
  } else {
    # The gate's clock net is part of the trunk, which is kept from change, so it is opened for the insertion.
    set iterm [expr {$kind eq "gate" ? [$object findITerm CLK] : $object}]
    set net [[$iterm getNet] getName]
    unset_dont_touch $net
    set inst [insert_buffer -buffer_cell $delay_cell \
      -load_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
      -location [center_of [$iterm getInst]] -buffer_name $name -net_name $name]
    set_dont_touch $net
  }

  # Put the buffer in its load's fence, since the legalizer keeps cells of no fence out of every fence
  set buffer [$block findInst [get_full_name $inst]]
  foreach load [[[$buffer findITerm Y] getNet] getITerms] {
    set group [[$load getInst] getGroup]
    if {[$load getIoType] eq "INPUT" && $group ne "NULL"} {
      $group addInst $buffer
      break
    }
  }
  return $buffer
}

# Return the delay buffers already in front of a group, from its registers back to its tap
proc chain_of {name} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${name}* [$inst getName]]} {
      dict set members [$inst getName] $inst
    }
  }
  set feeds {}
  dict for {member inst} $members {
    set driver [driver_of [[input_of $inst] getNet]]
    if {$driver ne "NULL" && [dict exists $members [[$driver getInst] getName]]} {
      dict set feeds $member [[$driver getInst] getName]
    }
  }
  set last [lindex [lmap member [dict keys $members] { expr {$member in [dict values $feeds] ? [continue] : $member} }] 0]
  set chain {}
  while {$last ne ""} {
    lappend chain [dict get $members $last]
    set last [expr {[dict exists $feeds $last] ? [dict get $feeds $last] : ""}]
  }
  return $chain
}

# Update the parasitics after a round of changes, rerouting the changed nets where the design is routed
proc settle {} {
  global routed
  detailed_placement
  if {$routed} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

# Match each tap to the partitions, in rounds
# Insertion delay binds, so each group's latest register is set just below the partitions' latest. A group
# that is early gains buffers and one that is late loses them. The first round takes a slow buffer so that it
# falls short, the later ones the delay that each group's buffers showed. A group ends within one buffer's
# delay below the aim, or above it where it has no buffer left to lose.
if {$routed} {
  global_route -start_incremental
}
set before {}
set steps {}
dict for {key pins} $groups {
  dict set before $key [latest $pins]
  dict set steps $key 30.0
}
set done {}
for {set round 0} {$round < 6 && [llength $done] < [dict size $groups]} {incr round} {
  set changes {}
  dict for {key pins} $groups {
    if {$key in $done} continue
    lassign $key kind object
    set label [expr {$kind eq "enable" ? [[$object getInst] getName] : [$object getName]}]
    set name lclk_delay_[regsub -all {\W} $label _]
    set old [latest $pins]
    set gap [expr {$target - $old}]
    set step [dict get $steps $key]
    set chain [chain_of $name]
    if {($gap >= 0 && $gap < $step) || ($gap < 0 && ![llength $chain])} {
      lappend done $key
      continue
    }
    set count [expr {$gap > 0 ? int($gap / $step) : -int(ceil(-$gap / $step))}]
    for {set i 0} {$i < $count} {incr i} {
      add_delay $kind $object $name
    }

    # The resizer refuses some buffers of a chain, so each is tried from the registers' end until enough go.
    if {$count < 0} {
      set removed 0
      foreach inst $chain {
        if {$removed >= -$count} break
        set member [$inst getName]
        unset_dont_touch $member
        remove_buffers [list $member]
        if {[$block findInst $member] eq "NULL"} {
          incr removed
        } else {
          set_dont_touch $member
        }
      }
      set count [expr {-$removed}]
    }
    if {$count == 0} {
      lappend done $key
      continue
    }
    dict set changes $key [list $old $count]
  }
  if {![dict size $changes]} break
  settle
  dict for {key change} $changes {
    lassign $change old count
    set moved [expr {[latest [dict get $groups $key]] - $old}]
    if {abs($moved) > 1.0} {
      dict set steps $key [expr {min(40.0, max(10.0, abs($moved / $count)))}]
    }
  }
}
if {$routed} {
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Report each group and keep its delay buffers
set total 0
dict for {key pins} $groups {
  lassign $key kind object
  set label [expr {$kind eq "enable" ? [[$object getInst] getName] : [$object getName]}]
  set chain [chain_of lclk_delay_[regsub -all {\W} $label _]]
  foreach inst $chain {
    set_dont_touch [$inst getName]
  }
  incr total [llength $chain]
  set now [latest $pins]
  puts [format "Balance: %-40s %5d registers, latest %.1f ps, now %.1f ps with %d buffers%s" $label [llength $pins] \
    [dict get $before $key] $now [llength $chain] [expr {$now > $target ? ", late" : ""}]]
}
puts "Balance: $total delay buffers"
