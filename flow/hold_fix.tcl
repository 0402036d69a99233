# Hold repair on the routed design with the fast corner alone, repair session
# (flow/hold_fix.sh runs the stage). Input ports are timed against the mean
# clock arrival at the registers (constraints/hjp_common.sdc), and with both
# corners loaded the flow's sessions took that mean at another register than
# sign-off, which loads one corner a session: in pass 8 the flow read the
# response input rsp_data[365] at +6.1 ps of hold and sign-off at -1.7 ps;
# with the fast corner alone this session reads -7.6 ps (runs/closure.rst).
# Writes the repaired database with the touched nets' wires removed and the
# guides for the route (flow/eco_route.sh).
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set build $::env(BUILD_DIR)
set out $::env(ECO_OUT)
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message STA 1140

# Hold margin in ps beyond the SDC's uncertainty. 5 ps: the tool notes of
# the sign-off command ('signoff help closing', asap7) found hold inside a
# block 4 to 6 ps worse in flat timing at the top than in the block alone.
# At 2 ps (pass 8's repair session) this session added 34 buffers; at 5 ps, 44.
set fix_hold_margin 5

foreach flavour $vt_flavours {
  foreach lib [cell_libs $flavour FF] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $build/5_5_vt.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
timing_setup
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

# The swap stage changed no wire, so the ECO's extraction holds; new and
# changed nets are estimated (flow/eco.tcl)
estimate_parasitics -placement
read_spef $build/5_4_eco.spef
puts [format "before: hold %.1f ps at FF" [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $build/reports/5_6_hold_before.txt

# The clock networks stay as the ECO held them (their nets and tree cells are
# don't-touch in the database); no register, latch or clock gate changes
set_dont_use {*/DFF* */SDF* */DLL* */DHL* */ICG* */ASYNC*}
set before_cells [cell_places]
set before_nets [net_pins]
global_route -start_incremental
hold_repair $fix_hold_margin
puts [format "after repair: hold %.1f ps at FF" [expr {[sta::worst_slack_cmd min] * 1e12}]]

legalize_changed $before_cells

set touched [repaired_nets $before_nets $build/reports/5_6_hold_nets.txt "nets touched by the hold repair"]
global_route -end_incremental
puts [format "after legalization: hold %.1f ps at FF" [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $build/reports/5_6_hold_repaired.txt

write_route_input $build/5_4_eco.guide $touched $out
