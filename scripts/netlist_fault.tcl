# Faulty netlist copies for the checks' failing runs

lassign $argv netlist copy fault
set options [lrange $argv 3 end]
if {$fault eq ""} {
  puts stderr "usage: tclsh netlist_fault.tcl NETLIST COPY scan_enable|inverter|swap TABLE CHAIN, or reset PORT"
  exit 2
}

proc fail {message} {
  puts stderr "netlist fault: $message"
  exit 1
}

if {[catch {open $netlist} handle]} {
  fail "cannot read $netlist"
}
set text [read $handle]
close $handle

proc quote {text} {
  regsub -all {[][\\.*+?(){}|^$]} $text {\\&}
}

# Bounds of the statement that holds an instance
proc statement {name} {
  global text
  set at [string first "\\$name " $text]
  if {$at < 0 && [regexp -indices "\\s[quote $name]\\s*\\(" $text found]} {
    set at [lindex $found 0]
  }
  if {$at < 0} {
    fail "no instance $name"
  }
  list [expr {[string last ";" $text $at] + 1}] [string first ";" $text $at]
}

# Net on a pin of an instance
proc pin {name pin} {
  global text
  lassign [statement $name] start end
  if {![regexp "\\.$pin\\s*\\(\\s*(\[^()\]*?)\\s*\\)" [string range $text $start $end] -> net]} {
    fail "instance $name has no pin $pin"
  }
  return $net
}

# Connect a pin of an instance to another net
proc connect {name pin net} {
  global text
  lassign [statement $name] start end
  if {![regexp -indices -start $start "\\.$pin\\s*\\(\[^()\]*\\)" $text found] || [lindex $found 1] > $end} {
    fail "instance $name has no pin $pin"
  }
  set text [string replace $text {*}$found ".$pin\($net\)"]
}

# Instance whose pin connects to a net
proc instance_on {net pin} {
  global text
  if {![regexp -indices "\\.$pin\\s*\\(\\s*[quote $net]\\s*\\)" $text found]} {
    fail "no $pin pin on net $net"
  }
  set at [lindex $found 0]
  set start [expr {[string last ";" $text $at] + 1}]
  if {![regexp {^\s*\S+\s+\\?([^\s(]+)} [string range $text $start $at] -> name]} {
    fail "no instance around net $net"
  }
  return $name
}

# Instance whose SI pin a net reaches, through the buffers and inverters of the scan path
# The search goes breadth first, since a flop's output also feeds its functional loads.
proc scan_load {net} {
  global text
  set nets [list $net]
  for {set step 0} {$step < 20 && [llength $nets]} {incr step} {
    set next {}
    foreach net $nets {
      if {[regexp "\\.SI\\s*\\(\\s*[quote $net]\\s*\\)" $text]} {
        return [instance_on $net SI]
      }
      set pattern "(?:^|\n)\\s*(?:BUF|INV|HB)\\S*\\s+\\\\?(\\S+)\\s*\\(\[^;\]*\\.A\\s*\\(\\s*[quote $net]\\s*\\)"
      foreach {match name} [regexp -all -inline $pattern $text] {
        lappend next [pin $name Y]
      }
    }
    set nets $next
  }
  fail "no SI pin within 20 buffers or inverters of net $net"
}

# First or last flop of a chain from the trace's table
proc chain_flop {table chain which} {
  set handle [open $table]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {[regexp "^chain $chain .* $which \\{(\[^\}\]*)\\}" $line -> name]} {
      return $name
    }
  }
  fail "chain $chain not in $table"
}

switch $fault {
  scan_enable {
    # The chain's first flop takes D in shift
    lassign $options table chain
    set flop [chain_flop $table $chain first]
    connect $flop SE "1'b0"
    puts "Fault: SE of $flop tied to 0"
  }
  inverter {
    # An inverter after the chain's last flop, on the scan path and its other loads
    lassign $options table chain
    set flop [chain_flop $table $chain last]
    set net [pin $flop QN]
    connect $flop QN scan_fault_net
    set at [string last "endmodule" $text]
    set text [string replace $text $at $at+8 \
      "wire scan_fault_net;\n INVx1_ASAP7_75t_R scan_fault_inverter (.A(scan_fault_net), .Y($net));\nendmodule"]
    puts "Fault: inverter between $flop and its loads"
  }
  swap {
    # The first two flops of the chain swap their SI pins, so that the first loops on itself
    lassign $options table chain
    set first [chain_flop $table $chain first]
    set head [pin $first SI]
    set second [scan_load [pin $first QN]]
    connect $second SI $head
    connect $first SI [pin $first QN]
    puts "Fault: SI of $first and $second swapped"
  }
  reset {
    # The register behind an output feeds back its own output, as if its reset were lost
    lassign $options port
    set driver [instance_on $port Y]
    set net [pin $driver A]
    set flop [instance_on $net QN]
    connect $flop D $net
    puts "Fault: register $flop behind $port holds its start state"
  }
  default {
    fail "unknown fault $fault"
  }
}

set handle [open $copy w]
puts -nonewline $handle $text
close $handle
