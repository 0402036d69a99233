# Consumer check of the scan description: each chain traced in the hand-off
# netlist from its scan_in port to its scan_out port, against the STIL file
# and the DEF SCANCHAINS section
source [file join [file dirname [info script]] .. flow platform.tcl]

set views $::env(VIEWS_DIR)
set stil $views/hjp.stil
set def $views/hjp_scan.def

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL scan: $message"
}

# STIL: chain -> length, scan in, scan out, inversion, cells {name inverted}, lockups {name after}
set described [dict create]
if {![file exists $stil]} {
  puts "FAIL scan: no STIL file $stil"
  exit 1
}
set handle [open $stil]
set text [read $handle]
close $handle
if {![string match "STIL 1.0;*" $text]} {
  fail "$stil does not open with STIL 1.0"
}
# One block per chain, cut at its ScanChain line
set blocks [dict create]
set chain ""
foreach line [split $text \n] {
  if {[regexp {^\s*ScanChain "chain(\d+)"} $line - chain]} {
    dict set blocks $chain ""
  } elseif {$chain ne ""} {
    dict append blocks $chain "$line\n"
  }
}
dict for {chain body} $blocks {
  foreach key {ScanLength ScanIn ScanOut ScanInversion ScanEnable} {
    if {![regexp "\\m$key \"?(\[^\";\]*)\"?;" $body - value]} {
      fail "chain $chain has no $key in the STIL file"
      set value ""
    }
    dict set described $chain $key $value
  }
  set lockups {}
  foreach {- name after} [regexp -all -inline {Ann \{\* lockup "([^"]+)" clock "[^"]+" after "([^"]*)" \*\}} $body] {
    lappend lockups [list $name $after]
  }
  dict set described $chain lockups $lockups
  set cells {}
  if {![regexp {ScanCells([^;]*);} $body - list]} {
    fail "chain $chain has no ScanCells in the STIL file"
    set list ""
  }
  foreach {- mark name} [regexp -all -inline {(!?)\s*"([^"]+)"} $list] {
    lappend cells [list $name [expr {$mark eq "!"}]]
  }
  dict set described $chain cells $cells
}
puts "stil             $stil: [dict size $described] chains"

# DEF: chain -> {name in_pin out_pin} in order, start and stop pins
set ordered [dict create]
if {![file exists $def]} {
  fail "no DEF scan chain file $def"
} else {
  set handle [open $def]
  set text [read $handle]
  close $handle
  set bodies [dict create]
  set chain ""
  foreach line [split $text \n] {
    if {[regexp {^\s*- chain(\d+)$} $line - chain]} {
      dict set bodies $chain ""
    } elseif {$chain ne ""} {
      dict append bodies $chain "$line\n"
    }
  }
  dict for {chain body} $bodies {
    regexp {\+ START PIN (\S+)} $body - start
    regexp {\+ STOP PIN (\S+)} $body - stop
    set elements {}
    foreach {- name in out} [regexp -all -line -inline {^\s+(\S+) \( IN (\S+) \) \( OUT (\S+) \)$} $body] {
      lappend elements [list [string map {\\ {}} $name] $in $out]
    }
    dict set ordered $chain [list $start $stop $elements]
  }
}

# Netlist
read_slow_netlist $views/hjp.v

proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc master {cell} {
  return [get_property $cell ref_name]
}

# Loads of a net that continue a chain: scan inputs of scan flops, data inputs
# of latches, or the scan_out port; through buffers and inverters
proc next_elements {net parity out_port} {
  set found {}
  set front [list [list $net $parity]]
  set seen {}
  while {[llength $front]} {
    lassign [lindex $front 0] net parity
    set front [lrange $front 1 end]
    set key [get_full_name $net]
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_name $port] eq $out_port} {
        lappend found [list port $port $parity ""]
      }
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      set lib_pin [get_property $pin lib_pin_name]
      set cell_master [master $cell]
      if {[string match SDF* $cell_master] && $lib_pin eq "SI"} {
        lappend found [list flop $cell $parity $lib_pin]
      } elseif {[regexp {^D[HL]L} $cell_master] && $lib_pin eq "D"} {
        lappend found [list lockup $cell $parity $lib_pin]
      } elseif {[regexp {^(BUF|HB|INV)} $cell_master kind]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend front [list [get_nets -of_objects $output] [expr {$parity ^ ($kind eq "INV")}]]
        }
      }
    }
  }
  return $found
}

set traced_total 0
set on_chain [dict create]
foreach chain [lsort -integer [dict keys $described]] {
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set port [get_ports -quiet $in_port]
  if {$port eq ""} {
    fail "chain $chain: no port $in_port in the netlist"
    continue
  }
  set net [get_nets -quiet $in_port]
  set parity 0
  set elements {}
  set end_parity -1
  while 1 {
    set found [next_elements $net $parity $out_port]
    if {[llength $found] != 1} {
      fail "chain $chain forks or breaks after [llength $elements] elements: [llength $found] next elements"
      break
    }
    lassign [lindex $found 0] kind object parity in_pin
    if {$kind eq "port"} {
      set end_parity $parity
      break
    }
    set name [plain $object]
    if {[dict exists $on_chain $name]} {
      fail "chain $chain meets $name again"
      break
    }
    dict set on_chain $name $chain
    set outputs [get_pins -of_objects $object -filter "direction == output"]
    if {[llength $outputs] != 1} {
      fail "chain $chain: $name has [llength $outputs] outputs"
      break
    }
    set out_pin [get_property $outputs lib_pin_name]
    lappend elements [list $name $kind $parity $in_pin $out_pin]
    if {$out_pin eq "QN"} {
      set parity [expr {$parity ^ 1}]
    }
    set net [get_nets -of_objects $outputs]
  }
  incr traced_total [llength $elements]

  # Netlist cells, inversions and lockups in the STIL form
  set cells {}
  set lockups {}
  set previous_state 0
  set last ""
  foreach element $elements {
    lassign $element name kind state
    if {$kind eq "lockup"} {
      lappend lockups [list $name $last]
      continue
    }
    lappend cells [list $name [expr {$state != $previous_state}]]
    set previous_state $state
    set last $name
  }

  set entry [dict get $described $chain]
  set problems {}
  if {[dict get $entry ScanIn] ne $in_port || [dict get $entry ScanOut] ne $out_port} {
    lappend problems "ports [dict get $entry ScanIn] [dict get $entry ScanOut]"
  }
  if {[dict get $entry ScanLength] != [llength $cells] || [llength [dict get $entry cells]] != [llength $cells]} {
    lappend problems "length: netlist [llength $cells], ScanLength [dict get $entry ScanLength], ScanCells [llength [dict get $entry cells]]"
  }
  set position 0
  foreach traced $cells listed [dict get $entry cells] {
    if {$traced ne $listed} {
      lappend problems "cell $position: netlist {$traced}, STIL {$listed}"
      break
    }
    incr position
  }
  if {$lockups ne [dict get $entry lockups]} {
    lappend problems "lockups: netlist {$lockups}, STIL {[dict get $entry lockups]}"
  }
  if {[dict get $entry ScanInversion] ne $end_parity} {
    lappend problems "inversion: netlist $end_parity, STIL [dict get $entry ScanInversion]"
  }
  if {[dict exists $ordered $chain]} {
    lassign [dict get $ordered $chain] start stop listed
    set netlist_def [lmap element $elements {list [lindex $element 0] [lindex $element 3] [lindex $element 4]}]
    if {$start ne $in_port || $stop ne $out_port || $listed ne $netlist_def} {
      lappend problems "DEF SCANCHAINS chain$chain differs from the netlist"
    }
  } else {
    lappend problems "no chain$chain in the DEF SCANCHAINS section"
  }
  if {[llength $problems]} {
    fail "chain $chain: [join $problems {; }]"
  } else {
    puts [format "PASS scan: chain %2d  %d cells, %d lockup latches, %s to %s" $chain [llength $cells] [llength $lockups] $in_port $out_port]
  }
}
if {[dict size $described] != 16} {
  fail "the STIL file describes [dict size $described] chains, the design has 16"
}
if {[dict size $ordered] != [dict size $described]} {
  fail "the DEF section has [dict size $ordered] chains, the STIL file [dict size $described]"
}
puts "traced           $traced_total elements"
if {$failures} {
  puts "FAIL scan: $failures problems"
  exit 1
}
puts "PASS scan"
