# Power grid: M1/M2 rails up to M8/M9 straps fed from the bump array
source [file join [file dirname [info script]] platform.tcl]
set_thread_count $::env(THREADS)

set build $::env(BUILD_DIR)
read_db $build/2_scan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid: rails, M5/M6 mesh, sparse M7, and M8/M9 straps under the bumps
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Pass 4's drop map (VSS 3.66%) had two causes. Each bump fed one 1.6 um M9
# strap, which alone spread its current, and under an SRAM the M6 straps ran
# up to 11 um to the nearest M7 strap of their net. So M7 straps come every
# 10.8 um for each net, and M8 and M9 are 1.5 um wide every 5 um, near their
# 2 um width limit with the 1 um spacing that wide straps need. The M9 offset
# puts four straps of each net under every 20 um pad (see the bumps below).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 0.443
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 0.443
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins are M4 stripes: the core's M5 straps cross them
define_pdn_grid -name sram -macro -cells $macro_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Bump array centred on the die: columns 25 um apart alternate VDD and VSS, rows
# are 50 um apart, and a bump counts only if its 20 um pad lies wholly on the die
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set pad 20.0
proc bump_centres {length pitch pad even} {
  set best {}
  foreach phase {0.0 0.5} {
    set centres {}
    set reach [expr {int($length / $pitch) + 1}]
    for {set k -$reach} {$k <= $reach} {incr k} {
      set centre [expr {$length / 2 + ($k + $phase) * $pitch}]
      if {$centre - $pad / 2 >= 0 && $centre + $pad / 2 <= $length} {
        lappend centres $centre
      }
    }
    if {$even && [llength $centres] % 2} continue
    if {[llength $centres] > [llength $best]} {
      set best $centres
    }
  }
  return $best
}
set columns [bump_centres $die_width 25.0 $pad 1]
set rows [bump_centres $die_height 50.0 $pad 0]

# M9 straps by net
set m9 [$tech findLayer M9]
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      dict lappend straps $net_name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}

# Each bump feeds the M9 straps of its net under its pad: these become the
# net's pins and the feed points for the drop analysis
set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
}
set column_index 0
foreach x $columns {
  set net_name [expr {$column_index % 2 ? "VSS" : "VDD"}]
  incr column_index
  set bterm [$block findBTerm $net_name]
  foreach y $rows {
    dict incr bumps $net_name
    set left [expr {$x - $pad / 2}]
    set right [expr {$x + $pad / 2}]
    set bottom [expr {$y - $pad / 2}]
    set top [expr {$y + $pad / 2}]
    foreach strap [dict get $straps $net_name] {
      lassign $strap strap_left strap_bottom strap_right strap_top
      if {$strap_left < $left || $strap_right > $right} continue
      if {$strap_bottom > $bottom || $strap_top < $top} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 [expr {round($strap_left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($strap_right * $dbu)}] [expr {round($top * $dbu)}]
      $pin setPlacementStatus FIRM
      set centre [expr {($strap_left + $strap_right) / 2}]
      foreach offset {-8.0 -4.0 0.0 4.0 8.0} {
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $centre [expr {$y + $offset}]]
      }
    }
  }
}

# Feed points for the sign-off configuration
set handle [open $build/bump_sources.toml w]
puts $handle "\[power\]"
foreach net_name {VDD VSS} {
  puts $handle "sources.$net_name = \[\n  [join [dict get $sources $net_name] ",\n  "]\n\]"
}
close $handle

# Checks and report
set handle [open $build/reports/pdn.txt w]
puts $handle [format "bump columns %s" [join [lmap x $columns {format %.1f $x}] " "]]
puts $handle [format "bump rows    %s" [join [lmap y $rows {format %.1f $y}] " "]]
foreach net_name {VDD VSS} {
  puts $handle [format "%s bumps %d, feed points %d" $net_name [dict get $bumps $net_name] [llength [dict get $sources $net_name]]]
}
close $handle
puts [exec cat $build/reports/pdn.txt]
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

write_db $build/3_pdn.odb
