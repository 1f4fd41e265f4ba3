# Hand-off timing view of one corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# Read the layout's constraints, evaluated and without drivers
read_sdc $::env(HANDOFF_TIMING_SDC)
set_clock_latency -source 0 [all_clocks]

# Write the model
set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set lib $::env(HANDOFF_LIB)
write_timing_model -scene $corner -library_name ${design}_$corner $lib

# Name the reset pins' checks as recovery and removal checks again
# The model writes the recovery checks of the reset synchronizers as setup and hold checks, so a level
# above would take the asynchronous resets for data inputs.
set channel [open $lib]
set lines [split [read $channel] \n]
close $channel
set pin ""
set renamed 0
set text {}
foreach line $lines {
  regexp {^\s*pin\("?(\w+)"?\)} $line -> pin
  if {[string match *rst_n $pin]} {
    incr renamed [regsub {timing_type : setup_rising;} $line {timing_type : recovery_rising;} line]
    incr renamed [regsub {timing_type : hold_rising;} $line {timing_type : removal_rising;} line]
  }
  lappend text $line
}
if {!$renamed} {
  error "no reset check found in the $corner view of $design"
}
set channel [open $lib w]
puts -nonewline $channel [join $text \n]
close $channel
puts "Handoff: $renamed reset checks renamed in $lib"
