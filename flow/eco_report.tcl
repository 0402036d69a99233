# ECO round, report session (flow/eco.sh runs the round): timing of the routed
# round on its extraction, and the endpoint slacks that the repair's estimate
# is compared with
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] stage.tcl]

set build $::env(BUILD_DIR)
set out $::env(ECO_OUT)
set round $::env(ECO_ROUND)
read_db ${out}.odb
set block [ord::get_db_block]
timing_setup
read_spef -corner slow ${out}.spef
read_spef -corner fast ${out}.spef
stage_report $build/reports/5_4_eco_$round.txt
foreach scene {slow fast} {
  report_check_types -max_slew -max_capacitance -violators -scenes $scene -digits 1 \
    > $build/reports/5_4_eco_${round}_electrical_$scene.txt
}

# The extracted slack of each endpoint, as flow/eco.tcl writes the estimate
source [file join [file dirname [info script]] eco_slacks.tcl]
write_endpoint_slacks $build/reports/5_4_eco_${round}_extracted.txt

# Pins over a slew or capacitance limit at either corner
set electrical 0
foreach scene {slow fast} {
  set report [open $build/reports/5_4_eco_${round}_electrical_$scene.txt]
  foreach line [split [read $report] \n] {
    if {[string match "*(VIOLATED)*" $line]} {
      incr electrical
    }
  }
  close $report
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set met [expr {$setup >= 0 && $hold >= 0 && $electrical == 0}]
set handle [open ${out}_met.txt w]
puts $handle $met
close $handle
puts [format "round %d: setup %.1f ps, hold %.1f ps, pins over a slew or capacitance limit %d" \
  $round [expr {$setup * 1e12}] [expr {$hold * 1e12}] $electrical]
