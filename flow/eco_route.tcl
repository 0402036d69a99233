# Route of the ECO's repaired placement: global route from scratch, detailed
# route, and the timing of the new routes with extracted parasitics
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] stage.tcl]

set build $::env(BUILD_DIR)
read_db $build/5_4_eco_placed.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_dont_use $dont_use_cells
timing_setup
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/5_4_congestion.rpt -verbose
detailed_route -output_drc $build/reports/5_4_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $build/reports/5_4_antennas.txt
write_db $build/5_4_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_4_eco.spef
read_spef -corner slow $build/5_4_eco.spef
read_spef -corner fast $build/5_4_eco.spef
stage_report $build/reports/5_4_eco.txt
