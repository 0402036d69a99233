# ECO on the routed design: electrical, setup and hold repair against extracted
# parasitics at both corners, then only the touched nets routed again. With
# nothing to repair, the routed database passes through unchanged.
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] stage.tcl]

# Hold margin of the ECO in ps: the extracted parasitics are sign-off's own, so
# less margin than at global route
set eco_hold_margin 5

set build $::env(BUILD_DIR)
read_db $build/5_3_route.odb
set block [ord::get_db_block]
repair_cells
timing_setup

# Parasitics of the routed wires. The kit has one set of extraction rules for
# every corner; each corner reads the SPEF by name, since one read bound to no
# corner left the fast corner's hold off in a multi-corner session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_4_eco_before.spef
read_spef -corner slow $build/5_4_eco_before.spef
read_spef -corner fast $build/5_4_eco_before.spef
stage_report $build/reports/5_4_eco_before.txt

# Pins, places and masters of each net's instances, to find the nets that the
# repair touches
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
detailed_placement
check_placement

# Wires of the touched nets go, so that the router lays them again
set after [net_pins]
set touched {}
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend touched $name
}
global_route -end_incremental
global_connect

set handle [open $build/reports/5_4_eco_nets.txt w]
puts $handle "nets touched by the repair: [llength $touched]"
foreach name $touched {
  puts $handle $name
}
close $handle
puts "nets touched by the repair: [llength $touched]"

if {[llength $touched]} {
  detailed_route -output_drc $build/reports/5_4_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
write_db $build/5_4_eco.odb

# Timing of the patched routes
if {[llength $touched]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_4_eco.spef
  read_spef -corner slow $build/5_4_eco.spef
  read_spef -corner fast $build/5_4_eco.spef
}
stage_report $build/reports/5_4_eco.txt
