# Utilization at each stage of the flow
set build $::env(BUILD_DIR)
set table_file $::env(UTIL_REPORT)
set stages {2_floorplan 2_scan 3_pdn 4_place 4_stitch 5_cts 5_grt 5_route 6_final}
if {[info exists ::env(STAGES)]} {
  set stages $::env(STAGES)
}

# The outline is sized for 54% at the start. The clock tree, hold buffers and
# timing repair may add up to 16 points, which still leaves the cells 57% of
# the space beside the macros.
set final_limit 70.0

# Fill and decap (spacer cells in the kit's LEF) only occupy the space that is left
proc filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

set failures {}
set rows {}
foreach stage $stages {
  set path $build/$stage.odb
  if {![file exists $path]} continue
  set db [odb::dbDatabase_create]
  # A database that failed to read is not destroyed, since that crashes
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    lappend failures "$path cannot be read: $message"
    lappend rows [list $stage unreadable]
    continue
  }
  set block [[$db getChip] getBlock]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![filler $master]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set total [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set free [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  lappend rows [list $stage $cells $cell_area $macro_area $core_area $total $free]
  odb::dbDatabase_destroy $db
}

set lines {}
lappend lines "# standard cells: every instance but macros, fill and decap (taps included)"
lappend lines [format "%-12s %8s %10s %10s %10s %9s %9s" stage cells cell_um2 macro_um2 core_um2 all_pct cell_pct]
foreach row $rows {
  if {[llength $row] == 2} {
    lappend lines [format "%-12s %8s" {*}$row]
  } else {
    lappend lines [format "%-12s %8d %10.1f %10.1f %10.1f %9.2f %9.2f" {*}$row]
  }
}
lappend lines "# all_pct: (cells + macros) / core; cell_pct: cells / (core - macros)"
set handle [open $table_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "table            $table_file"

if {![llength $rows]} {
  lappend failures "no stage database in $build"
} elseif {[llength [lindex $rows end]] > 2} {
  set last [lindex $rows end]
  puts [format "last stage       %s at %.2f %% (bound %.0f %%)" [lindex $last 0] [lindex $last 5] $final_limit]
  if {[lindex $last 5] > $final_limit} {
    lappend failures [format "%s utilization %.2f %% over %.0f %%" [lindex $last 0] [lindex $last 5] $final_limit]
  }
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "utilization check FAIL"
  exit 1
}
puts "utilization check PASS"
