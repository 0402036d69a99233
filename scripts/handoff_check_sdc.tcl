# Consumer check of a mode's hand-off SDC: read alone by OpenSTA on the
# hand-off netlist, with no warning, no unconstrained endpoint, no clock gate
# held open and no variable or sourced file
source [file join [file dirname [info script]] .. flow platform.tcl]

set views $::env(VIEWS_DIR)
set mode $::env(MODE)
set sdc $views/hjp_$mode.sdc
set failures 0
proc result {ok message} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] sdc $::mode: $message"
  if {!$ok} {
    incr ::failures
  }
}

# Netlist
read_slow_netlist $views/hjp.v

# Text: numbers only, nothing sourced
set handle [open $sdc]
set text [read $handle]
close $handle
set sourced [regexp -all -line {^\s*source\s} $text]
set variables [expr {[regexp -all {\$} $text] + [regexp -all -line {^\s*set\s} $text]}]
result [expr {$sourced == 0}] "$sourced source commands"
result [expr {$variables == 0}] "$variables variable references or assignments"

# Read with the timer's messages caught
set messages [sta::redirect_string_begin]
set status [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$status} {
  append messages "\nError: $error"
}
set warnings [regexp -all -line {^(Warning|Error)} $messages]
foreach line [split $messages \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    puts "  $line"
  }
}
result [expr {$status == 0 && $warnings == 0}] "read_sdc gives $warnings warnings or errors"

# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1, so
# such a case value leaves the gate's registers untimed
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set held 0
foreach pin [get_pins -quiet -of_objects $gates -filter "name == ENA || name == SE"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    incr held
  }
}
result [expr {$held == 0}] "$held clock gate enables held at 1 on [llength $gates] gates"

# Clocks propagated; every endpoint constrained, no loop, no clock conflict
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
set lines [expr {$report eq "" ? 0 : [llength [split $report \n]]}]
foreach line [lrange [split $report \n] 0 19] {
  puts "  $line"
}
result [expr {$lines == 0}] "check_setup reports $lines lines"

set clocks [llength [all_clocks]]
result [expr {$clocks > 0}] "$clocks clocks defined"

if {$failures} {
  puts "FAIL sdc $mode: $failures checks failed"
  exit 1
}
puts "PASS sdc $mode"
