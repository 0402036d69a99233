# Hand-off SPEF and simulation netlist of the final database
source [file join [file dirname [info script]] platform.tcl]

set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)
read_db $build/6_final.odb

# One set of extraction rules in the kit, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/hjp.spef

# Simulation netlist: physical-only cells left out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/hjp.v

# Headers
proc prepend {file lines} {
  set input [open $file]
  set text [read $input]
  close $input
  set output [open $file w]
  puts $output [join $lines \n]
  puts -nonewline $output $text
  close $output
}
prepend $views/hjp.spef [list \
  "// Parasitics of hjp extracted from $build/6_final.odb by flow/handoff_parasitics.tcl with" \
  "// $platform/rcx_patterns.rules. The kit has this one rules file, so this one SPEF serves every corner."]
prepend $views/hjp.v [list \
  "// Simulation netlist of hjp from $build/6_final.odb, fill, decap and tap cells left out," \
  "// written by flow/handoff_parasitics.tcl"]
