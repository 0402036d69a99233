# Self-contained SDC of one mode, as read on the final database
source [file join [file dirname [info script]] views.tcl]

set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set mode $::env(MODE)
read_db $build/6_final.odb
read_spef -corner slow $views/hjp.spef
read_spef -corner fast $views/hjp.spef

# Budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/hjp_$mode.sdc
write_sdc -no_timestamp $views/hjp_$mode.sdc.raw

# Header, then the timer's own constraints
set input [open $views/hjp_$mode.sdc.raw]
set text [read $input]
close $input
set output [open $views/hjp_$mode.sdc w]
puts $output "# Mode $mode of hjp: constraints/hjp_$mode.sdc as read on the final database (both corners, SPEF"
puts $output "# annotated, clocks propagated) and written back by OpenROAD write_sdc, from flow/handoff_sdc.tcl."
puts $output "# Reasons for the exceptions are in constraints/hjp_$mode.sdc and constraints/hjp_common.sdc."
puts -nonewline $output $text
close $output
file delete $views/hjp_$mode.sdc.raw

# Self-contained: no variable, no sourced file
if {[regexp -line {^\s*source\s} $text] || [string first {$} $text] >= 0} {
  puts "ERROR: hjp_$mode.sdc still sources a file or reads a variable"
  exit 1
}
puts "sdc $mode written"
