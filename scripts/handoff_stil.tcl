#!/usr/bin/env tclsh
# Scan chains of the chain file as STIL (IEEE 1450) and as a DEF SCANCHAINS section
# Usage: handoff_stil.tcl CHAIN_FILE STIL_FILE DEF_FILE
lassign $argv chain_file stil_file def_file

set scan_enable scan_en
set test_mode test_mode

# Chain file: chain position instance domain kind parity
set elements [dict create]
set handle [open $chain_file]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 6} {
    puts stderr "ERROR: unparsed line in $chain_file: $line"
    exit 1
  }
  lassign $line chain position name domain kind parity
  if {$kind ni {flop lockup}} {
    puts stderr "ERROR: unknown kind $kind in $chain_file: $line"
    exit 1
  }
  dict set elements $chain $position [list $name $domain $kind $parity]
}
close $handle
set chains [lsort -integer [dict keys $elements]]
if {![llength $chains]} {
  puts stderr "ERROR: no chain in $chain_file"
  exit 1
}

# Elements of a chain in order, with no gap in the positions
proc ordered {chain} {
  set positions [lsort -integer [dict keys [dict get $::elements $chain]]]
  if {[lindex $positions end] != [llength $positions] - 1} {
    puts stderr "ERROR: chain $chain has positions missing"
    exit 1
  }
  return [lmap position $positions {dict get $::elements $chain $position}]
}

proc quoted {name} {
  return "\"$name\""
}

set scan_ins [lmap chain $chains {quoted "scan_in\[$chain\]"}]
set scan_outs [lmap chain $chains {quoted "scan_out\[$chain\]"}]
set clocks {}
foreach chain $chains {
  foreach element [ordered $chain] {
    if {[lindex $element 1] ni $clocks} {
      lappend clocks [lindex $element 1]
    }
  }
}

set out [open $stil_file w]
puts $out "STIL 1.0;"
puts $out ""
puts $out "Header {"
puts $out "  Title \"hjp scan chains\";"
puts $out "  Source \"$chain_file\";"
puts $out "  Ann {* Written by scripts/handoff_stil.tcl from the chain file of the scan stitching step. *}"
puts $out "  Ann {* Shift: $scan_enable = 1 and $test_mode = 1. Lockup latches are listed in Ann statements after *}"
puts $out "  Ann {* the cell that clocks them; they hold data for half a cycle and add no scan cell. *}"
puts $out "}"
puts $out ""
puts $out "Signals {"
foreach clock $clocks {
  puts $out "  [quoted $clock] In;"
}
puts $out "  [quoted $scan_enable] In;"
puts $out "  [quoted $test_mode] In;"
foreach chain $chains {
  puts $out "  [quoted scan_in\[$chain\]] In { ScanIn; }"
}
foreach chain $chains {
  puts $out "  [quoted scan_out\[$chain\]] Out { ScanOut; }"
}
puts $out "}"
puts $out ""
puts $out "SignalGroups {"
puts $out "  \"scan_clocks\" = '[join [lmap clock $clocks {quoted $clock}] { + }]';"
puts $out "  \"scan_inputs\" = '[join $scan_ins { + }]';"
puts $out "  \"scan_outputs\" = '[join $scan_outs { + }]';"
puts $out "}"
puts $out ""

# Inversion between cells: each flop's stored value against the scan input is
# the parity at its output, less the inversion of its QN output. A lockup
# latch passes its input through.
puts $out "ScanStructures {"
set lockup_total 0
foreach chain $chains {
  set cells {}
  set lockups {}
  set chain_clocks {}
  set previous_state 0
  set last_cell ""
  set end_parity 0
  foreach element [ordered $chain] {
    lassign $element name domain kind parity
    if {$domain ni $chain_clocks} {
      lappend chain_clocks $domain
    }
    set end_parity $parity
    if {$kind eq "lockup"} {
      lappend lockups "    Ann {* lockup [quoted $name] clock [quoted $domain] after [quoted $last_cell] *}"
      continue
    }
    set state [expr {$parity ^ 1}]
    set mark [expr {$state != $previous_state ? "! " : ""}]
    lappend cells "$mark[quoted $name]"
    set previous_state $state
    set last_cell $name
  }
  incr lockup_total [llength $lockups]
  puts $out "  ScanChain \"chain$chain\" {"
  puts $out "    ScanLength [llength $cells];"
  puts $out "    ScanIn [quoted scan_in\[$chain\]];"
  puts $out "    ScanOut [quoted scan_out\[$chain\]];"
  puts $out "    ScanInversion $end_parity;"
  puts $out "    ScanEnable [quoted $scan_enable];"
  puts $out "    ScanMasterClock [join [lmap clock $chain_clocks {quoted $clock}] { }];"
  foreach line $lockups {
    puts $out $line
  }
  puts $out "    ScanCells"
  foreach cell $cells {
    puts $out "      $cell"
  }
  puts $out "    ;"
  puts $out "  }"
}
puts $out "}"
close $out

# DEF: the stitcher links QN to SI, and a lockup latch from D to Q
proc def_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}
set out [open $def_file w]
puts $out "# Scan chains of hjp as stitched, written by scripts/handoff_stil.tcl from $chain_file"
puts $out "VERSION 5.8 ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DESIGN hjp ;"
puts $out "SCANCHAINS [llength $chains] ;"
foreach chain $chains {
  puts $out "  - chain$chain"
  puts $out "    + START PIN scan_in\[$chain\]"
  puts $out "    + ORDERED"
  foreach element [ordered $chain] {
    lassign $element name domain kind
    set pins [expr {$kind eq "lockup" ? "( IN D ) ( OUT Q )" : "( IN SI ) ( OUT QN )"}]
    puts $out "      [def_name $name] $pins"
  }
  puts $out "    + STOP PIN scan_out\[$chain\] ;"
}
puts $out "END SCANCHAINS"
puts $out "END DESIGN"
close $out
puts "scan description: [llength $chains] chains, $lockup_total lockup latches"
