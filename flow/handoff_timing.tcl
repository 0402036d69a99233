# Liberty timing model of the final database at one corner, functional mode
source [file join [file dirname [info script]] platform.tcl]

set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set work $::env(WORK_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# Output-pin timing groups in the kit's Liberty
suppress_message STA 1212

# This corner's libraries only: with several corners loaded the model takes
# the slow corner's clock-to-output at every corner
foreach flavour $vt_flavours {
  foreach lib [cell_libs $flavour $corner] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $build/6_final.odb
read_spef $views/hjp.spef

# Functional constraints less port drivers and clock uncertainty. The model
# maker keeps a driving cell, so the clock port's would be counted into every
# arc; uncertainty is the integrator's. Port delays, loads and derates are set
# aside by write_timing_model itself.
set input [open $views/hjp_func.sdc]
set model_sdc $work/hjp_func_model_$corner.sdc
set output [open $model_sdc w]
puts $output "# Functional constraints for the timing model, from $views/hjp_func.sdc by flow/handoff_timing.tcl"
while {[gets $input line] >= 0} {
  if {[regexp {^(set_driving_cell|set_clock_uncertainty)\s} $line]} continue
  puts $output $line
}
close $input
close $output
read_sdc $model_sdc

write_timing_model -library_name hjp_$corner -cell_name hjp $work/hjp_$corner.lib

set input [open $work/hjp_$corner.lib]
set text [read $input]
close $input

# The supplies come out as signal inputs: made supply pins instead
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text - voltage]} {
  puts "ERROR: no nominal voltage in the timing model"
  exit 1
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pattern [string map [list NET $net] {pin\("NET"\) \{[^\}]*\}}]
  set supply "pg_pin(\"$net\") \{\n      voltage_name : \"$net\";\n      pg_type : $type;\n    \}"
  if {![regsub $pattern $text $supply text]} {
    puts "ERROR: no $net pin in the timing model"
    exit 1
  }
}

# Header
set output [open $views/hjp_$corner.lib w]
puts $output "/* Timing model of hjp at the $corner corner, functional mode, written by flow/handoff_timing.tcl"
puts $output "   (OpenROAD write_timing_model) from $build/6_final.odb with the parasitics of $views/hjp.spef."
puts $output "   Standard cells: the kit's $corner Liberty. The SRAM macros have a typical view only, so every arc"
puts $output "   that passes through an SRAM is an estimate at this corner."
puts $output "   The arcs carry no on-chip variation derate, no clock uncertainty and no port driver or load."
puts $output "   Clock-to-output arcs are the latest arrival only. */"
puts -nonewline $output $text
close $output
puts "timing model $corner written"
