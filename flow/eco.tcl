# ECO on the routed design: electrical, setup and hold repair against extracted
# parasitics at both corners; eco_route.tcl then routes the repaired placement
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

# Repair, then legalize. Only the resized and new cells move; their
# neighbours may shift a little.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
detailed_placement
check_placement
global_connect

# Every signal wire goes, and eco_route.tcl routes the design again from a
# fresh global route. An incremental reroute of only the touched nets (pass 4)
# ended with 11,812 nets whose guides missed a pin and the router's
# connectivity check failing (DRT checkConnectivity break), so the whole
# design is routed again; the supply nets stay.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "signal wires cleared: $cleared"

estimate_parasitics -placement
stage_report $build/reports/5_4_eco_repair.txt
write_db $build/5_4_eco_placed.odb
