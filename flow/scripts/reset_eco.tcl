# Functional ECO on the routed top: the fabric FIFOs' and the AHB-Lite bridge's read-side reset
#
# Release 1.1's routed top is patched to the netlist of the patched RTL (eco/eco1-rtl.patch), which
# synthesis writes as the ECO's reference. The change is small and its places are fixed in the frozen
# database, so each edit names or finds the cells that it changes and first checks that they are what the
# reference expects; any other structure stops the stage. Every cell and net that the edits add takes the
# reference's register names, so that equivalence matches registers by name.
#
# For each reset that the patch asserts on a clock edge (u_ingress and u_egress read sides, u_ahb fclk and
# lclk sides), behind the reset synchronizer's output register R:
#   - an inverter gives R's true value, which feeds a new two-stage synchronizer in R's clock, as the
#     reference builds it (flop, inverter, flop; the flops store true values and drive QN);
#   - every load of R's QN net moves to the second stage's QN, which has R's polarity, one or two edges
#     later. Only the patch's exceptions keep the old reset (the lclk side's handshake back to fclk).
# For each fabric FIFO, the write side's reset synchronizer is released only after the read side's:
# its reset pins take (frst_n & lrst_n) & read_unit_n through a new AND gate. The read side's ready
# register also waits for write_back_read (one gate at the register's input).
#
# New cells go to free sites beside the cells that they serve, with every start cell locked, and the nets
# whose pins changed are routed again incrementally. Timing repair follows in the top's ECO script.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(ECO_OUT)
file mkdir $out
set block [ord::get_db_block]
set db [ord::get_db]
set log [open $out/edits.txt w]

proc fail {message} {
  puts "ECO1 EDIT FAIL: $message"
  error "ECO1 EDIT FAIL: $message"
}

proc note {message} {
  puts "ECO1: $message"
  puts $::log $message
}

# Cells of the reference, at the flavour that synthesis chose for them
set cell_flop DFFHQNx1_ASAP7_75t_R
set cell_inverter INVx1_ASAP7_75t_R
set cell_and AND2x2_ASAP7_75t_R
set cell_or OR2x2_ASAP7_75t_R

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    fail "no cell $name in the libraries"
  }
  return $found
}

proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    fail "no instance $name in the start database"
  }
  return $found
}

proc iterm {inst_name pin} {
  set found [[inst $inst_name] findITerm $pin]
  if {$found eq "NULL"} {
    fail "no pin $pin on $inst_name"
  }
  return $found
}

proc net_of {inst_name pin} {
  set net [[iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    fail "$inst_name/$pin is not connected"
  }
  return $net
}

# Cell that drives a net, or fail
proc driver_of {net} {
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      return [$it getInst]
    }
  }
  fail "[$net getName] has no driving cell"
}

# Whether a net's driver is of a given cell family, looking through the buffers that repair added
proc driven_through_buffers {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set cell [driver_of $net]
    set name [[$cell getMaster] getName]
    if {![string match "BUF*" $name] && ![string match "HB*" $name]} {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
  fail "[$net getName] is driven through more than 8 buffers"
}

proc expect_master {inst_name pattern} {
  set name [[[inst $inst_name] getMaster] getName]
  if {![string match $pattern $name]} {
    fail "$inst_name is $name, where the frozen netlist has $pattern"
  }
}

# Cells and nets that the edits add or change
set added {}
set touched_nets {}
set anchors {}

proc touch {net} {
  lappend ::touched_nets [$net getName]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name is already in the database"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# A new cell beside an anchor cell, placed at the anchor's origin until legalized
proc new_cell {cell name anchor} {
  if {[$::block findInst $name] ne "NULL"} {
    fail "instance $name is already in the database"
  }
  set inst [odb::dbInst_create $::block [master $cell] $name]
  lassign [[inst $anchor] getOrigin] x y
  $inst setOrigin $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $name
  dict set ::anchors $name $anchor
  note "added $cell $name beside $anchor"
  return $inst
}

proc connect {inst_name pin net} {
  set it [iterm $inst_name $pin]
  if {[$it getNet] ne "NULL"} {
    touch [$it getNet]
    $it disconnect
  }
  $it connect $net
  touch $net
}

# Two-stage synchronizer behind a reset synchronizer's output register
# $(prefix) the synchronizer's instance path in the reference, $(source) the output register of the reset
# synchronizer. Moves every load of the register's QN net to the new second stage, and returns the new
# inverter's output net, which carries the old reset's true value.
proc edge_reset {prefix source} {
  expect_master $source DFFASRHQNx*
  set old [net_of $source QN]
  set clock [net_of $source CLK]
  set loads {}
  foreach it [$old getITerms] {
    if {![$it isOutputSignal]} {
      lappend loads $it
    }
  }
  if {![llength $loads]} {
    fail "$source drives nothing"
  }

  set true_net [new_net "$prefix.eco1_in"]
  set meta_qn [new_net "$prefix.eco1_meta_qn"]
  set meta_d [new_net "$prefix.eco1_q_d"]
  set q_qn [new_net "$prefix.eco1_q_qn"]
  set in_inv "$prefix.eco1_in_inv"
  set mid_inv "$prefix.eco1_mid_inv"
  set meta "$prefix.meta\$_DFF_P_"
  set q "$prefix.q\$_DFF_P_"
  new_cell $::cell_inverter $in_inv $source
  new_cell $::cell_flop $meta $source
  new_cell $::cell_inverter $mid_inv $source
  new_cell $::cell_flop $q $source

  # Move the loads first, so that the new inverter is the old net's one load besides them
  foreach it $loads {
    set name "[[$it getInst] getName]/[[$it getMTerm] getName]"
    $it disconnect
    $it connect $q_qn
    note "moved $name from [$old getName] to [$q_qn getName]"
  }
  touch $old
  connect $in_inv A $old
  connect $in_inv Y $true_net
  connect $meta D $true_net
  connect $meta CLK $clock
  connect $meta QN $meta_qn
  connect $mid_inv A $meta_qn
  connect $mid_inv Y $meta_d
  connect $q D $meta_d
  connect $q CLK $clock
  connect $q QN $q_qn
  note "[llength $loads] loads of [$old getName] moved behind $prefix, clocked by [$clock getName]"
  return $true_net
}

# Open the routed layout for edits
remove_fillers
global_route -start_incremental
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
note "[llength $unchanged] placed cells in the start database"

# The read side's ready register waits for write_back_read
# Its next state is read_reset_n & (read_back | !read_hold), one AND-OR gate after repair: OA21 with
# !read_hold on one input (u_ingress), or AOI21 with read_hold on one input, which gives the inverse
# (u_egress). The gate's other inputs carry read_back and the reset. The read_hold input takes
# !read_hold & write_back_read, or read_hold | !write_back_read, through one new gate. write_back_read is
# the synchronizer's true value, whose QN net carries its inverse.
# Found before the resets are moved, since the reset input is told by its source.

# The first cell behind a net other than a buffer, and whether one inverter stood on the way
proc source_of {net} {
  set cell [driven_through_buffers $net]
  if {[string match "INV*" [[$cell getMaster] getName]]} {
    return [list [driven_through_buffers [[$cell findITerm A] getNet]] 1]
  }
  return [list $cell 0]
}

set back_edits {}
foreach fifo {u_ingress u_egress} {
  set flop [inst "$fifo.read_back\$_DFFE_PP_"]
  set reset_flop [inst "$fifo.u_read_reset.rst_n_out\$_DFF_PN0_"]
  set gate [driven_through_buffers [net_of [$flop getName] D]]
  set gate_name [$gate getName]
  set family [[$gate getMaster] getName]
  set hold_pins {}
  set seen {}
  foreach it [$gate getITerms] {
    if {![$it isInputSignal]} {
      continue
    }
    set pin [[$it getMTerm] getName]
    lassign [source_of [$it getNet]] cell inverted
    if {$cell eq $flop} {
      lappend seen read_back
    } elseif {$cell eq $reset_flop} {
      lappend seen reset
    } else {
      lappend hold_pins $pin
    }
  }
  if {[lsort $seen] ne {read_back reset} || [llength $hold_pins] != 1} {
    fail "$fifo.read_back is fed by $gate_name ($family) with inputs read_back, reset and hold not told apart"
  }
  set hold_pin [lindex $hold_pins 0]
  if {[string match "OA21x*" $family]} {
    set kind and
  } elseif {[string match "AOI21x*" $family] || [string match "AO21x*" $family]} {
    set kind or
  } else {
    fail "$fifo.read_back is fed by $gate_name ($family), not an OA21, AO21 or AOI21"
  }
  lappend back_edits [list $fifo $gate_name $hold_pin $kind]
  note "$fifo.read_back is fed by $gate_name ($family), read_hold at $hold_pin"
}

foreach edit $back_edits {
  lassign $edit fifo gate_name hold_pin kind
  set back_qn [net_of "$fifo.u_write_back_sync.q\$_DFF_P_" QN]
  set hold_net [net_of $gate_name $hold_pin]
  set enable [new_net "$fifo.eco1_back_enable"]
  if {$kind eq "and"} {
    set back_true [new_net "$fifo.eco1_write_back_read"]
    new_cell $cell_inverter "$fifo.eco1_back_inv" $gate_name
    connect "$fifo.eco1_back_inv" A $back_qn
    connect "$fifo.eco1_back_inv" Y $back_true
    new_cell $cell_and "$fifo.eco1_back_gate" $gate_name
    connect "$fifo.eco1_back_gate" A $hold_net
    connect "$fifo.eco1_back_gate" B $back_true
  } else {
    new_cell $cell_or "$fifo.eco1_back_gate" $gate_name
    connect "$fifo.eco1_back_gate" A $hold_net
    connect "$fifo.eco1_back_gate" B $back_qn
  }
  connect "$fifo.eco1_back_gate" Y $enable
  connect $gate_name $hold_pin $enable
  note "$fifo.read_back sets on !read_hold & write_back_read ($kind gate at $gate_name/$hold_pin)"
}

# Fabric FIFOs
foreach fifo {u_ingress u_egress} {
  set read_unit [edge_reset "$fifo.u_read_reset_sync" "$fifo.u_read_reset.rst_n_out\$_DFF_PN0_"]

  # Release the write side after the read side: its synchronizer's reset pins take unit_rst_n & read_unit_n
  set write_meta "$fifo.u_write_reset.meta\$_DFF_PN0_"
  set write_out "$fifo.u_write_reset.rst_n_out\$_DFF_PN0_"
  set unit [net_of $write_out RESETN]
  if {[net_of $write_meta RESETN] ne $unit} {
    fail "the write reset synchronizer of $fifo has two reset nets"
  }
  set release [new_net "$fifo.write_release_n"]
  set gate "$fifo.eco1_release_and"
  new_cell $cell_and $gate $write_out
  connect $gate A $unit
  connect $gate B $read_unit
  connect $gate Y $release
  connect $write_meta RESETN $release
  connect $write_out RESETN $release
  note "$fifo write reset released by [$unit getName] & [$read_unit getName]"
}

# AHB-Lite bridge
edge_reset u_ahb.u_fclk_side "u_ahb.u_fclk_reset.rst_n_out\$_DFF_PN0_"
set lclk_unit [edge_reset u_ahb.u_lclk_side "u_ahb.u_lclk_reset.rst_n_out\$_DFF_PN0_"]

# The handshake back to fclk keeps unit_lclk_n: u_lclk_back's first stage takes
# AND2(fclk side, unit_lclk_n), whose lclk input was the inverter of the old lclk reset.
set back_gate [[driven_through_buffers [net_of "u_ahb.u_lclk_back.meta\$_DFF_P_" D]] getName]
expect_master $back_gate AND2x*
set lclk_q [inst "u_ahb.u_lclk_side.q\$_DFF_P_"]
set lclk_pins {}
foreach it [[inst $back_gate] getITerms] {
  if {[$it isInputSignal] && [lindex [source_of [$it getNet]] 0] eq $lclk_q} {
    lappend lclk_pins [[$it getMTerm] getName]
  }
}
if {[llength $lclk_pins] != 1} {
  fail "u_ahb.u_lclk_back.meta's gate $back_gate has [llength $lclk_pins] inputs from the lclk reset"
}
set back_pin [lindex $lclk_pins 0]
connect $back_gate $back_pin $lclk_unit
note "u_ahb.u_lclk_back keeps unit_lclk_n at $back_gate/$back_pin"

# Legalize the new cells alone, next to their anchors
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $unchanged {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    fail "[$inst getName] changed status"
  }
}
foreach name $added {
  set inst [inst $name]
  lassign [$inst getOrigin] x y
  lassign [[inst [dict get $anchors $name]] getOrigin] ax ay
  set distance [expr {(abs($x - $ax) + abs($y - $ay)) / double([$block getDbUnitsPerMicron])}]
  note [format "placed %s %s at (%.3f, %.3f), %.2f um from %s" [[$inst getMaster] getName] $name \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] \
    $distance [dict get $anchors $name]]
}

# Route the nets whose pins changed
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  note "rerouting $name ([llength [$net getITerms]] pins)"
}
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

note "[llength $added] cells added, [llength $touched_nets] nets rerouted"
close $log
write_db $out/edited.odb
write_verilog $out/edited.v -remove_cells [find_physical_only_masters]
set markers [expr {[file exists $out/drc.rpt] ? [file size $out/drc.rpt] : 0}]
if {$markers} {
  fail "router report of $markers bytes in $out/drc.rpt"
}
puts "ECO1 EDIT: [llength $added] cells added, [llength $touched_nets] nets rerouted"
