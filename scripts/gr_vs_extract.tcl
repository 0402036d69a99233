# Global-route estimate against extraction on the same routes. Each session
# lists the slack of the 3,000 worst setup and hold endpoints of each path
# group and the wire capacitance of every 25th signal net: CAL_SOURCE=extract
# reads the routed database with its SPEF, CAL_SOURCE=groute routes the
# global-route database again with the flow's settings.
source [file join [file dirname [info script]] .. flow views.tcl]
source [file join [file dirname [info script]] .. flow design.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]
source [file join [file dirname [info script]] .. flow stage.tcl]

read_db $::env(CAL_DB)
set block [ord::get_db_block]
timing_setup

if {$::env(CAL_SOURCE) eq "groute"} {
  set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
  pin_access
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
} else {
  read_spef -corner slow $::env(CAL_SPEF)
  read_spef -corner fast $::env(CAL_SPEF)
}

proc wire_cap {net_name} {
  set file $::env(CAL_OUT).net
  report_net -digits 4 $net_name > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {Wire capacitance: ([0-9.e]+)} $text - cap]} {
    error "no wire capacitance for $net_name"
  }
  return $cap
}

# The worst endpoints of each kind, by name, and every 25th signal net. Both
# sessions list their own endpoints, so no name has to be looked up again.
proc end_rows {kind scene args} {
  set file $::env(CAL_OUT).report
  report_checks -path_delay $kind -format end -scenes $scene -digits 2 {*}$args > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $line - pin slack]} {
      lappend rows $pin $slack
    }
  }
  return $rows
}

set out [open $::env(CAL_OUT).partial w]
foreach {kind scene} {max slow min fast} {
  foreach {pin slack} [end_rows $kind $scene -group_path_count 3000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $out [list $kind $pin $slack]
  }
}
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
  # Bracketed names are patterns to the timer, so they are left out
  if {[string first "\[" [$net getName]] >= 0} continue
  if {[incr count] % 25 == 0} {
    set name [$net getName]
    if {[catch {wire_cap $name} cap]} {
      set cap none
    }
    puts $out [list net $name $cap]
  }
}
close $out
file rename -force $::env(CAL_OUT).partial $::env(CAL_OUT)
puts "written $::env(CAL_OUT)"
