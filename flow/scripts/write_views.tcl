# Partition abstract and timing view of one corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(VIEWS_STAGE)
read_db $::env(VIEWS_DB)

# Read the constraints without drivers, which the model would add to every arc
# Behind a built tree the clocks are propagated and port budgets count from the mean clock arrival.
set timing_view 1
set ::clock_tree_built [expr {$stage ni {3_place}}]
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(VIEWS_OUT)/icp_port_$::env(CORNERS).spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Write the views
set corner $::env(CORNERS)
set out $::env(VIEWS_OUT)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name icp_port_$corner $out/icp_port_$corner.lib

# Name the reset pins' checks as recovery checks again
# The model writes the recovery checks of the reset synchronizers as setup checks, so the top would take the
# asynchronous resets for data inputs without a clock.
set channel [open $out/icp_port_$corner.lib]
set lines [split [read $channel] \n]
close $channel
set pin ""
set renamed 0
set text {}
foreach line $lines {
  regexp {^\s*pin\("?(\w+)"?\)} $line -> pin
  if {$pin in {lrst_n rx_rst_n} && [regsub {timing_type : setup_rising;} $line {timing_type : recovery_rising;} line]} {
    incr renamed
  }
  if {$pin in {lrst_n rx_rst_n} && [regsub {timing_type : hold_rising;} $line {timing_type : removal_rising;} line]} {
    incr renamed
  }
  lappend text $line
}
if {!$renamed} {
  error "no reset check found in the $corner view"
}
set channel [open $out/icp_port_$corner.lib w]
puts -nonewline $channel [join $text \n]
close $channel
write_abstract_lef -bloat_occupied_layers $out/icp_port.lef
