# ECO on the routed design: electrical, setup and hold repair against the
# extracted parasitics at both corners, with the clock networks held, then a
# route of the repaired design on the earlier guides. At most two rounds.
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] stage.tcl]

set build $::env(BUILD_DIR)
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build/5_3_route.odb"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build/5_4_eco"}]
set guides [expr {[info exists ::env(ECO_GUIDES)] ? $::env(ECO_GUIDES) : "$build/5_2_route.guide"}]
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]

# Repair margins in ps against the extracted parasitics, for the new and
# rerouted nets that the repair could only estimate
set eco_setup_margin 5
set eco_hold_margin 5

# Nets of each clock's network, from its port through buffers, inverters and
# clock gates to the sinks' clock pins
proc clock_network_nets {ports} {
  set queue {}
  foreach port $ports {
    lappend queue [[$::block findBTerm $port] getNet]
  }
  set nets {}
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Master and place of every instance, by name
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $places
}

# Pins of every signal net with their cells' masters and places
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc touched_nets {before after} {
  set nets {}
  dict for {name terms} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    lappend nets [$::block findNet $name]
  }
  return $nets
}

# Guides of every net: the touched and new nets' from the incremental global
# route, every other net's from the guides that its last detailed route
# followed
proc read_block {file} {
  set handle [open $file]
  set blocks {}
  set name ""
  set body {}
  while {[gets $handle line] >= 0} {
    switch -- $line {
      "(" {
        set body {}
      }
      ")" {
        dict set blocks $name [join $body \n]
      }
      default {
        if {[llength $line] == 1} {
          set name $line
        } else {
          lappend body $line
        }
      }
    }
  }
  close $handle
  return $blocks
}

proc merge_guides {reference fresh touched out} {
  set old [read_block $reference]
  set new [read_block $fresh]
  set keep {}
  foreach net $touched {
    dict set keep [$net getName] 1
  }
  set handle [open $out w]
  set kept 0
  set nets 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set name [$net getName]
    if {![dict exists $keep $name] && [dict exists $old $name]} {
      set body [dict get $old $name]
      incr kept
    } elseif {[dict exists $new $name]} {
      set body [dict get $new $name]
    } else {
      puts "warning: net $name has no guide"
      continue
    }
    puts $handle "$name\n(\n$body\n)"
    incr nets
  }
  close $handle
  puts "guides: $nets nets, $kept of them on their earlier guides"
}

# Every signal wire goes and the router lays the design again on the merged
# guides, so that each untouched net follows the guides of its first route.
# An incremental detailed route of only the touched nets, tried on pass 5's
# routed database, marked over a million violations on untouched nets within
# the first half of its first iteration (runs/closure.rst).
proc reroute_design {reference round} {
  global build
  set fresh $build/5_4_eco_fresh_$round.guide
  write_guides $fresh
  merge_guides $reference $fresh $::touched $build/5_4_eco_$round.guide
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    $net clearGuides
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  read_guides $build/5_4_eco_$round.guide
  detailed_route -output_drc $build/reports/5_4_eco_drc_$round.rpt -droute_end_iter $::route_iterations -verbose 1
  return $build/5_4_eco_$round.guide
}

read_db $eco_input
set block [ord::get_db_block]
set_dont_use $dont_use_cells
timing_setup
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

# The kit has one set of extraction rules for every corner; each corner reads
# the SPEF by name, since one read bound to no corner left the fast corner's
# hold off in a multi-corner session.
define_process_corner -ext_model_index 0 X
proc extract_both {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
# Extraction reorders the wires and drops the router's patch shapes (pass 6:
# 122,005 RECT patches in the routed DEF, none in the ECO's database written
# after it, and 17,786 V1 enclosure markers in the deck), so a database is
# written only before extraction
extract_both ${eco_output}_before.spef
set last_spef ${eco_output}_before.spef
set last_db $eco_input
stage_report $build/reports/5_4_eco_before.txt

# The clock networks stay as routed: their nets and tree cells are held, and
# no register or clock gate may change its master, since a new master moves
# its clock pin under the routed wire
set clock_nets [clock_network_nets {clk reg_clk tck}]
set tree_cells 0
foreach net $clock_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr tree_cells
    }
  }
}
set_dont_use {*/DFF* */SDF* */DLL* */DHL* */ICG* */ASYNC*}
puts "clock network: [llength $clock_nets] nets and $tree_cells tree cells held"

for {set round 1} {$round <= $eco_rounds} {incr round} {
  set before_cells [cell_places]
  set before_nets [net_pins]
  global_route -start_incremental

  # Repair, the routed nets' parasitics as extracted; new nets are estimated
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
  hold_repair $eco_hold_margin

  # Only new and resized cells move in legalization: every other cell is
  # locked, so that no routed pin shifts under its wire
  set unchanged {}
  dict for {name place} [cell_places] {
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $place} {
      set inst [$block findInst $name]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
      }
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect

  # Nets whose pins changed take new guides
  set touched [touched_nets $before_nets [net_pins]]
  foreach net $touched {
    if {[$net getSigType] eq "CLOCK" || $net in $clock_nets} {
      error "the repair touched clock net [$net getName]"
    }
  }
  set handle [open $build/reports/5_4_eco_nets_$round.txt w]
  puts $handle "round $round: nets touched by the repair: [llength $touched]"
  foreach net $touched {
    puts $handle [$net getName]
  }
  close $handle
  puts "round $round: nets touched by the repair: [llength $touched]"
  global_route -end_incremental
  if {![llength $touched]} break

  set guides [reroute_design $guides $round]
  write_db ${eco_output}_$round.odb
  set last_db ${eco_output}_$round.odb
  extract_both ${eco_output}_$round.spef
  set last_spef ${eco_output}_$round.spef
  stage_report $build/reports/5_4_eco_$round.txt

  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} break
}

check_antennas -report_file $build/reports/5_4_antennas.txt
file copy -force $last_spef $eco_output.spef
file copy -force $last_db $eco_output.odb
stage_report $build/reports/5_4_eco.txt
