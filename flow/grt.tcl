# Global route, then repair against its parasitics at both corners
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] stage.tcl]

set build $::env(BUILD_DIR)
read_db $build/5_1_cts.odb
set block [ord::get_db_block]
repair_cells
timing_setup
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/5_2_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_arrivals $build/reports/5_2_grt_tree_before.txt

# Repair against the global route's parasitics, then legalize. The nets are
# routed again from scratch in a session of its own (grt_route.tcl): pass 3's
# incremental reroute after this repair had not ended after 30 minutes, and
# pass 2's left the clock's arrivals spread by 325 ps.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 20
detailed_placement
check_placement
global_connect

estimate_parasitics -global_routing
stage_report $build/reports/5_2_repair.txt
write_db $build/5_2_repair.odb
