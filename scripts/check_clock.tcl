# Core clock insertion delay and skew at one corner, over every sink of the clk tree
source [file join [file dirname [info script]] .. flow platform.tcl]

set database $::env(CHECK_DB)
set corner $::env(CORNER)
set sdc constraints/hjp_func.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set threads 2
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# Limits of the specification, in ps
set insertion_limit 350.0
set skew_limit 80.0

# Output-pin timing groups in the kit's Liberty
suppress_message STA 1212

# One corner per session: with several corners loaded the timer mixes their latencies
set library_corner [dict get {slow SS fast FF} $corner]
foreach flavour $vt_flavours {
  foreach lib [cell_libs $flavour $library_corner] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
puts "database         $database"
puts "corner           $corner ($library_corner Liberty, macros typical)"

# Routed wires, then global routing guides, then placement
set signals 0
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signals
  if {[$net getWire] ne "NULL"} {
    incr wired
  } elseif {[llength [$net getGuides]]} {
    incr guided
  }
}
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$wired} {
  set spef_dir /tmp
  if {[info exists ::env(SPEF_DIR)]} {
    set spef_dir $::env(SPEF_DIR)
  }
  set spef [file join $spef_dir [file rootname [file tail $database]]_$corner.spef]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  puts "parasitics       extracted from the routing of $wired of $signals nets ($platform/rcx_patterns.rules)"
} elseif {$guided} {
  estimate_parasitics -global_routing
  puts "parasitics       estimated from global routing of $guided of $signals nets"
} else {
  estimate_parasitics -placement
  puts "parasitics       estimated from placement (no routing in the database)"
}
set_propagated_clock [all_clocks]

# Figures are nominal at the corner: the SDC's on-chip variation derates apply
# to path timing, not to the tree's insertion delay
unset_timing_derate
puts "clocks           propagated, derates removed, SDC $sdc"

# Sinks: walk the tree from the port through buffers, inverters and clock gates
proc sink_class {cell} {
  if {$cell in $::macro_masters} {
    return sram
  }
  if {[string match ICG* $cell]} {
    return icg
  }
  if {[regexp {^D[HL]L} $cell]} {
    return latch
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} {
    return flop
  }
  return other
}

set sinks {}
set others {}
set visited {}
set front [list [list [get_nets [[[$block findBTerm clk] getNet] getName]] 0]]
while {[llength $front]} {
  lassign [lindex $front 0] net inversions
  set front [lrange $front 1 end]
  if {[dict exists $visited [get_full_name $net]]} continue
  dict set visited [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [$pin instance]
    set cell [get_property $inst ref_name]
    if {[regexp {^(BUF|HB|INV|CKINV)} $cell kind]} {
      set output [get_pins -of_objects $inst -filter "direction == output"]
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next] && $next ne "NULL"} {
        lappend front [list $next [expr {$inversions + ($kind ne "BUF" && $kind ne "HB")}]]
      }
      continue
    }
    set class [sink_class $cell]
    if {$class eq "other"} {
      lappend others "[get_full_name $pin] ($cell)"
      continue
    }
    lappend sinks [list $pin $class [expr {$inversions % 2}]]
    if {$class eq "icg" && [get_property $pin lib_pin_name] eq "CLK"} {
      set next [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
      if {[llength $next] && $next ne "NULL"} {
        lappend front [list $next $inversions]
      }
    }
  }
}

# Arrival of the port's rising edge at each sink: a rise where the path does
# not invert, a fall where it does
set failures {}
set classes {flop latch icg sram}
set unclocked {}
set rows {}
foreach sink $sinks {
  lassign $sink pin class parity
  set transition [expr {$parity ? "fall" : "rise"}]
  set late [get_property $pin arrival_max_$transition]
  set early [get_property $pin arrival_min_$transition]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend rows [list [get_full_name $pin] $class $early $late]
}

proc summary {label rows} {
  if {![llength $rows]} {
    puts [format "  %-6s %6d" $label 0]
    return
  }
  set first [lindex [lsort -real -index 2 $rows] 0]
  set last [lindex [lsort -real -index 3 $rows] end]
  puts [format "  %-6s %6d  spread %6.1f  earliest %6.1f %-48s latest %6.1f %s" $label [llength $rows] \
    [expr {[lindex $last 3] - [lindex $first 2]}] [lindex $first 2] [lindex $first 0] [lindex $last 3] [lindex $last 0]]
}

puts ""
puts "sinks of clk by class (ps from the clk port):"
foreach class $classes {
  summary $class [lsearch -all -inline -index 1 $rows $class]
}
summary all $rows
puts "  other loads on the tree: [llength $others]"
foreach line [lrange $others 0 9] {
  puts "    $line"
}

if {![llength $rows]} {
  lappend failures "no clocked sink of clk"
} else {
  set first [lindex [lsort -real -index 2 $rows] 0]
  set last [lindex [lsort -real -index 3 $rows] end]
  set insertion [lindex $last 3]
  set skew [expr {$insertion - [lindex $first 2]}]
  puts ""
  puts "latest sinks:"
  foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 4] {
    puts [format "  %6.1f %-5s %s" [lindex $row 3] [lindex $row 1] [lindex $row 0]]
  }
  puts "earliest sinks:"
  foreach row [lrange [lsort -real -index 2 $rows] 0 4] {
    puts [format "  %6.1f %-5s %s" [lindex $row 2] [lindex $row 1] [lindex $row 0]]
  }
  puts ""
  puts [format "insertion        %.1f ps (limit %.0f)" $insertion $insertion_limit]
  puts [format "skew             %.1f ps (limit %.0f)" $skew $skew_limit]
  if {$insertion > $insertion_limit} {
    lappend failures [format "insertion %.1f ps over %.0f at %s" $insertion $insertion_limit [lindex $last 0]]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps over %.0f (%s to %s)" $skew $skew_limit [lindex $first 0] [lindex $last 0]]
  }
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] sinks without a clk arrival, first [lindex $unclocked 0]"
}
set srams [llength [lsearch -all -index 1 $rows sram]]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
if {$srams != $macros} {
  lappend failures "$srams of $macros SRAM clock pins are on the clk tree"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "clock check $corner FAIL"
  exit 1
}
puts "clock check $corner PASS"
