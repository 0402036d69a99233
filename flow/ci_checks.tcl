# CI checks on the placed database: constraints in one mode, then macros and supplies
source [file join [file dirname [info script]] views.tcl]

set build $::env(BUILD_DIR)
set mode $::env(MODE)
read_db $build/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# A pattern in the SDC that matches nothing is an error, not a warning. A
# lookup with -quiet asks whether an object exists yet (the scan lockup latch
# before stitching), so it passes through. A lookup by -of_objects has no
# pattern and must find something.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    if {"-quiet" in $args} {
      return [ci_COMMAND {*}$args]
    }
    if {"-of_objects" in $args} {
      set found [ci_COMMAND {*}$args]
      if {![llength $found]} {
        set at [lsearch -exact $args -of_objects]
        error "COMMAND -of_objects [lreplace $args $at $at+1] matches nothing"
      }
      return $found
    }
    set options [lrange $args 0 end-1]
    foreach pattern [lindex $args end] {
      if {![llength [ci_COMMAND {*}$options $pattern]]} {
        error "COMMAND $pattern matches nothing"
      }
    }
    return [ci_COMMAND {*}$args]
  }]
}
if {[catch {read_sdc constraints/hjp_$mode.sdc} message]} {
  lappend failures "$mode: $message"
}

# Every endpoint constrained, every clock defined, no loops
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks -no_input_delay -no_output_delay]} {
  lappend failures "$mode: check_setup reports unconstrained or unclocked logic"
}

if {$mode eq "func"} {
  # Macros: placed and fixed, inside the core, on the manufacturing grid, apart
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend failures "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] != 20} {
    lappend failures "[expr {[llength $boxes] / 2}] macros, 10 expected"
  }

  # Legal placement
  if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
  }

  # Supplies: every supply pin on its net, and each net's grid connected
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
      }
    }
  }
  if {$open} {
    lappend failures "$open supply pins are not on a supply net"
  }
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
      lappend failures "check_power_grid $net_name: $message"
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "ci checks ($mode): pass"
