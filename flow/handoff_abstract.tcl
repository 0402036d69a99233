# LEF abstract of the final database: OpenROAD's abstract with the supply pins
# replaced by the M8 and M9 straps and whole-die obstructions on M1 to M7
set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

write_abstract_lef -bloat_occupied_layers $views/hjp.lef.raw
set input [open $views/hjp.lef.raw]
set text [read $input]
close $input
file delete $views/hjp.lef.raw

# The abstract's supply pins are the bump landings only, and its obstructions
# cover M8 and M9 as well, which would keep the chip's grid off the straps
foreach net {VDD VSS} {
  if {![regsub "\n  PIN $net\n.*?\n  END $net\n" $text "\n" text]} {
    puts "ERROR: no $net pin in the abstract"
    exit 1
  }
}
if {![regsub "\n  OBS\n.*?\n  END\n" $text "\n" text]} {
  puts "ERROR: no obstructions in the abstract"
  exit 1
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Straps as supply pins, one port each
set pins ""
foreach {net use} {VDD POWER VSS GROUND} {
  append pins "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n"
  set straps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      append pins "    PORT\n      LAYER $layer ;\n        RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;\n    END\n"
      incr straps
    }
  }
  append pins "  END $net\n"
  puts "$net straps $straps"
  if {$straps == 0} {
    puts "ERROR: no M8 or M9 strap on $net"
    exit 1
  }
}

# Signal layers obstructed over the whole die
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  append obstructions "    LAYER $layer ;\n     RECT 0 0 [microns [$die xMax]] [microns [$die yMax]] ;\n"
}
append obstructions "  END\n"

set end [string first "END hjp\n" $text]
if {$end < 0} {
  puts "ERROR: no end of macro hjp in the abstract"
  exit 1
}
set text "[string range $text 0 $end-1]$pins$obstructions[string range $text $end end]"

set output [open $views/hjp.lef w]
puts $output "# Abstract of hjp written by flow/handoff_abstract.tcl from $build/6_final.odb"
puts -nonewline $output $text
close $output
