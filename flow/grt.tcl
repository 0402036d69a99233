# Global route, then repair against the routed parasitics at both corners
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] stage.tcl]

set build $::env(BUILD_DIR)
read_db $build/5_1_cts.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
timing_setup
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/5_2_congestion.rpt -verbose

# Repair, rerouting only what the repair touched
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 20
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_2_congestion_repair.rpt
check_placement
global_connect

# ASAP7's technology LEF has no antenna rules, so this finds nothing; it runs
# so that a later kit or LEF with rules is not passed unchecked
check_antennas -report_file $build/reports/5_2_antennas.txt

write_guides $build/5_2_route.guide
write_db $build/5_2_grt.odb

estimate_parasitics -global_routing
report_clock_arrivals $build/reports/5_2_grt_tree.txt
stage_report $build/reports/5_2_grt.txt

