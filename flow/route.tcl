# Detailed route from the global route's guides
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] backend.tcl]

set build $::env(BUILD_DIR)
read_db $build/5_2_grt.odb
read_guides $build/5_2_route.guide
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The trunk rule keeps its triple width on M6 and M7 only. Wider wires on M5 and
# below make non-rectangular shapes at their vias, which ASAP7's Rect Only rule
# forbids, and the router could not clear them (30 markers on the trunk).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule ne "NULL"} {
  foreach layer_name {M1 M2 M3 M4 M5} {
    set layer [$tech findLayer $layer_name]
    [$trunk_rule getLayerRule $layer] setWidth [$layer getWidth]
  }
}

detailed_route -output_drc $build/reports/5_3_route_drc.rpt -output_maze $build/logs/5_3_maze.log \
  -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $build/reports/5_3_antennas.txt
report_design_area

write_db $build/5_3_route.odb
