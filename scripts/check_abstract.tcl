# Abstract pin sides and supply pins

lassign $argv level lef def partition_lef
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

# Read a macro from a LEF file: its size, each pin's use and shapes, and the layers of its obstructions
proc read_macro {file} {
  if {![file readable $file] || [file size $file] == 0} {
    puts "FAIL: $file is missing or empty"
    exit 1
  }
  set channel [open $file]
  set macro {}
  set pin ""
  set layer ""
  set section ""
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        dict set macro name [lindex $words 1]
        dict set macro pins {}
        dict set macro obstructions {}
      }
      SIZE {
        if {![string is double -strict [lindex $words 1]] || ![string is double -strict [lindex $words 3]]} {
          puts "FAIL: $file line $number: cannot read '$line'"
          exit 1
        }
        dict set macro size [list [lindex $words 1] [lindex $words 3]]
      }
      PIN {
        set pin [lindex $words 1]
        set section pin
        dict set macro pins $pin {use SIGNAL shapes {}}
      }
      USE {
        if {$section eq "pin"} {
          dict set macro pins $pin use [lindex $words 1]
        }
      }
      OBS {
        set section obs
      }
      LAYER {
        set layer [lindex $words 1]
        if {$section eq "obs"} {
          dict lappend macro obstructions $layer
        }
      }
      RECT {
        if {$section ne "pin"} continue
        set box [lrange $words 1 4]
        foreach value $box {
          if {![string is double -strict $value]} {
            puts "FAIL: $file line $number: cannot read '$line'"
            exit 1
          }
        }
        set shapes [dict get $macro pins $pin shapes]
        lappend shapes [list $layer {*}$box]
        dict set macro pins $pin shapes $shapes
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set section ""
        }
      }
    }
  }
  close $channel
  if {![dict exists $macro name] || ![dict exists $macro size] || ![dict size [dict get $macro pins]]} {
    puts "FAIL: $file holds no macro with a size and pins"
    exit 1
  }
  return $macro
}

# Read the die and the partitions' places from a DEF, up to the end of its components (um)
proc read_placement {file} {
  if {![file readable $file]} {
    puts "FAIL: $file cannot be read"
    exit 1
  }
  set channel [open $file]
  set units ""
  set die ""
  set partitions {}
  set complete 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
      continue
    }
    if {[regexp {^\s*- (u_port\d) icp_port \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name x y orient]} {
      dict set partitions $name [list $x $y $orient]
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
      set complete 1
      break
    }
  }
  close $channel
  if {$units eq "" || $die eq "" || !$complete} {
    puts "FAIL: $file has no units, die area or complete component section"
    exit 1
  }
  set scale [expr {1.0 / $units}]
  dict set placement die [lmap value $die { expr {$value * $scale} }]
  dict set placement partitions {}
  dict for {name place} $partitions {
    lassign $place x y orient
    dict set placement partitions $name [list [expr {$x * $scale}] [expr {$y * $scale}] $orient]
  }
  return $placement
}

# Return the edge that a pin's first shape touches, or an empty string
proc edge_of {shapes width height} {
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  set tolerance 0.001
  if {$y0 <= $tolerance} { return south }
  if {$y1 >= $height - $tolerance} { return north }
  if {$x0 <= $tolerance} { return west }
  if {$x1 >= $width - $tolerance} { return east }
  return ""
}

proc layer_number {layer} {
  if {[regexp {^[MV](\d+)$} $layer -> number]} {
    return $number
  }
  return 0
}

# Read the abstract and the layout that it was written from
set macro [read_macro $lef]
lassign [dict get $macro size] width height
set placement [read_placement $def]
lassign [dict get $placement die] die_x0 die_y0 die_x1 die_y1
puts "Abstract check: [dict get $macro name], [format %.3f $width] by [format %.3f $height] um,\
  [dict size [dict get $macro pins]] pins"
if {[dict get $macro name] ne $level} {
  fail "$lef holds [dict get $macro name], not $level"
}
if {abs(($die_x1 - $die_x0) - $width) > 0.001 || abs(($die_y1 - $die_y0) - $height) > 0.001} {
  fail "the abstract's size $width by $height differs from the die of $def"
}

# Sides of the specification, as rules of pin name, edge and span along it (um)
# The first rule that matches a pin's name decides. The link clock enters in the middle of the south edge.
set middle [list [expr {0.45 * $width}] [expr {0.55 * $width}]]
set whole [list 0 $width]
if {$level eq "icp_port"} {
  set supply_layers {M6}
  set signal_metal 6
  set top_metal 6
  set rules [list \
    {^lclk$} south $middle \
    {^(phy_rx_data|phy_tx_data)\[} south $whole \
    {^(rxclk|rx_rst_n|lrst_n)$} south $whole \
    {^(xb_|csr_|ctl_|scan_)} north $whole]
} elseif {$level eq "taormina_icp"} {
  set supply_layers {M9}
  set signal_metal 7
  set top_metal 9
  set partition [read_macro $partition_lef]
  lassign [dict get $partition size] partition_width
  set spans {}
  for {set port 0} {$port < 8} {incr port} {
    if {![dict exists $placement partitions u_port$port]} {
      puts "FAIL: $def places no u_port$port"
      exit 1
    }
    set x [lindex [dict get $placement partitions u_port$port] 0]
    dict set spans $port [list [expr {$x - $die_x0}] [expr {$x - $die_x0 + $partition_width}]]
  }
  set center [list [lindex [dict get $spans 3] 1] [lindex [dict get $spans 4] 0]]
  set rules [list {^(lclk|lrst_n)$} south $middle]
  for {set port 0} {$port < 8} {incr port} {
    set chains [join [list [expr {4 * $port}] [expr {4 * $port + 1}] [expr {4 * $port + 2}] [expr {4 * $port + 3}]] |]
    lappend rules "^phy${port}_" south [dict get $spans $port]
    lappend rules "^scan_(in|out)\\\[($chains)\\\]\$" north [dict get $spans $port]
  }
  lappend rules {^(fab_|ahb_)} north $center
  lappend rules {^(fclk|frst_n|scan_en)$} north $center
  lappend rules {^scan_(in|out)\[(32|33|34)\]$} north $center
} else {
  puts "FAIL: unknown level $level"
  exit 1
}

# Signal pins against the rules
set matched {}
set supplies {}
dict for {name pin} [dict get $macro pins] {
  set shapes [dict get $pin shapes]
  if {[dict get $pin use] in {POWER GROUND}} {
    dict set supplies $name $pin
    continue
  }
  if {![llength $shapes]} {
    fail "pin $name has no shape"
    continue
  }
  set rule ""
  foreach {pattern side span} $rules {
    if {[regexp $pattern $name]} {
      set rule [list $pattern $side $span]
      break
    }
  }
  if {$rule eq ""} {
    fail "pin $name has no side in the specification"
    continue
  }
  lassign $rule pattern side span
  dict incr matched $pattern
  set edge [edge_of $shapes $width $height]
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  if {$edge ne $side} {
    fail "pin $name is on the [expr {$edge eq "" ? "inside" : "$edge edge"}], not the $side edge"
  } elseif {$x < [lindex $span 0] || $x > [lindex $span 1]} {
    fail "pin $name at x = [format %.3f $x] um is outside [format %.3f [lindex $span 0]] to [format %.3f [lindex $span 1]] um"
  }
  foreach shape $shapes {
    if {[layer_number [lindex $shape 0]] > $signal_metal} {
      fail "pin $name has a shape on [lindex $shape 0], above M$signal_metal"
    }
  }
}
foreach {pattern side span} $rules {
  if {![dict exists $matched $pattern]} {
    fail "no pin matches $pattern"
  }
}

# Supply pins: VDD and VSS on their layer alone
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    fail "no supply pin $name"
    continue
  }
  set pin [dict get $supplies $name]
  if {[dict get $pin use] ne $use} {
    fail "supply pin $name is of use [dict get $pin use], not $use"
  }
  set shapes [dict get $pin shapes]
  if {![llength $shapes]} {
    fail "supply pin $name has no shape"
  }
  set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
  if {$layers ne $supply_layers} {
    fail "supply pin $name is on [join $layers {, }], not on [join $supply_layers {, }]"
  }
  puts "Abstract check: $name has [llength $shapes] shapes on [join $layers {, }]"
}
if {[dict size $supplies] != 2} {
  fail "[dict size $supplies] supply pins ([join [dict keys $supplies] {, }]), not VDD and VSS"
}

# Metal of the level: a partition keeps all of its own at M6 and below
foreach layer [lsort -unique [dict get $macro obstructions]] {
  if {[layer_number $layer] > $top_metal} {
    fail "the abstract blocks $layer, above M$top_metal"
  }
}

if {[llength $failures]} {
  puts "ABSTRACT FAIL: [llength $failures] faults in $lef"
  exit 1
}
puts "Abstract check: every pin of $level on its side, supply pins on [join $supply_layers {, }]"
