# Route session of the ECO and hold stages (flow/eco_route.sh): detailed route
# of the held database, whose touched nets have no wires, on the merged guides.
# The router keeps every other net's wires and never moves the clock nets,
# which are special nets here.
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] backend.tcl]

set build $::env(BUILD_DIR)
set out $::env(ECO_OUT)
read_db ${out}_held.odb
set block [ord::get_db_block]

# Nets with a pin that the router found no access to in an earlier attempt
# (DRT-1231) are routed again as well
set extra 0
if {[file exists ${out}_no_access.txt]} {
  set handle [open ${out}_no_access.txt]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no pin $name in the design"
    }
    set net [sta::sta_to_db_net [$pin net]]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr extra
    }
  }
  close $handle
}
puts "nets routed again for pins without access: $extra"

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    $net clearGuides
  }
}
read_guides $out.guide
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $build/reports/[file tail $out]_drc.rpt -droute_end_iter $route_iterations -verbose 1
write_db ${out}_routed.odb
