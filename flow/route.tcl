# Detailed route from the global route's guides
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] backend.tcl]

set build $::env(BUILD_DIR)
read_db $build/5_2_grt.odb
read_guides $build/5_2_route.guide
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -output_drc $build/reports/5_3_route_drc.rpt -output_maze $build/logs/5_3_maze.log \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build/reports/5_3_antennas.txt
report_design_area

write_db $build/5_3_route.odb
