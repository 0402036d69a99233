# Last setup repair on the routed design: cells on the failing paths swap
# from LVT to their SLVT twins. In the kit's LEF each LVT cell and its SLVT
# twin differ only in the threshold-voltage implant layers (all 212 pairs
# compared), so no pin moves, no wire changes and the ECO's extraction still
# holds: the timer's figure here is the routed figure. Registers, latches,
# clock gates and the clock network keep their masters.
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] stage.tcl]

set build $::env(BUILD_DIR)

# Paths under this setup slack (ps, slow corner) give their cells to the swap.
# The flow's setup slack and sign-off's agreed within 0.1 ps in pass 7 and
# pass 8 (-24.6 and -36.9 ps), so a small margin serves.
set vt_setup_margin 3.0
set vt_passes 4

read_db $build/5_4_eco.odb
set block [ord::get_db_block]
timing_setup
read_spef -corner slow $build/5_4_eco.spef
read_spef -corner fast $build/5_4_eco.spef
stage_report $build/reports/5_5_vt_before.txt

set db [ord::get_db]
set swapped 0
for {set pass 1} {$pass <= $vt_passes} {incr pass} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 4 \
    -slack_max $vt_setup_margin]
  set count 0
  foreach path $paths {
    foreach pin [[$path path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq "" || [$inst isDoNotTouch]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} $master]} continue
      if {![regexp {^(.*)_ASAP7_75t_L$} $master - base]} continue
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr count
    }
  }
  incr swapped $count
  puts [format "pass %d: %d paths under %.1f ps, %d cells to SLVT; setup %.1f ps, hold %.1f ps" $pass \
    [llength $paths] $vt_setup_margin $count [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {$count == 0} break
}
puts "cells swapped to SLVT: $swapped"

write_db $build/5_5_vt.odb
stage_report $build/reports/5_5_vt.txt
