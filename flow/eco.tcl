# ECO round on the routed design, repair session (flow/eco.sh runs the round):
# electrical, setup and hold repair against the extracted parasitics at both
# corners, with the clock networks held. Writes the repaired database with the
# wires of every net that the repair touched removed, and the guides that the
# router follows: each touched net's from the incremental global route, every
# other net's from its last detailed route.
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] eco_slacks.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set build $::env(BUILD_DIR)
set round $::env(ECO_ROUND)
set eco_input $::env(ECO_INPUT)
set eco_spef $::env(ECO_SPEF)
set guides $::env(ECO_GUIDES)
set out $::env(ECO_OUT)

# Repair margins in ps. Untouched nets keep their routes and their extracted
# parasitics; only the nets that the repair makes or changes are estimated.
set eco_setup_margin 10
set eco_hold_margin 5

# A buffer that splits a net over the slew limit
set split_buffer BUFx4f_ASAP7_75t_L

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

# Pins over their slew limit at either corner, as the timer reports them
proc slew_violators {file} {
  set pins {}
  foreach scene {slow fast} {
    report_check_types -max_slew -violators -scenes $scene -digits 1 > $file
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line - pin]} {
        if {$pin ni $pins} {
          lappend pins $pin
        }
      }
    }
    close $handle
  }
  return $pins
}

proc macro_boxes {} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The first macro that the straight line from a to b crosses, or ""
proc crossed_macro {boxes ax ay bx by} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set step 1} {$step < 64} {incr step} {
      set x [expr {$ax + ($bx - $ax) * $step / 64.0}]
      set y [expr {$ay + ($by - $ay) * $step / 64.0}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        return $box
      }
    }
  }
  return ""
}

# Whether an axis-parallel segment passes through a box's interior
proc segment_in_box {box x y nx ny} {
  lassign $box x0 y0 x1 y1
  return [expr {max($x, $nx) > $x0 && min($x, $nx) < $x1 && max($y, $ny) > $y0 && min($y, $ny) < $y1}]
}

# Middle of the shortest Manhattan path from a to b that stays out of a
# macro's box and in the core, as {x y} in database units: either L-shaped
# path, or round one of the box's four sides 2 um clear of it
proc detour_middle {box core ax ay bx by} {
  lassign $box x0 y0 x1 y1
  lassign $core c0 d0 c1 d1
  set gap [expr {2 * $::dbu}]
  set paths [list [list $ax $ay $ax $by $bx $by] [list $ax $ay $bx $ay $bx $by]]
  if {$y0 - $gap > $d0} {
    lappend paths [list $ax $ay $ax [expr {$y0 - $gap}] $bx [expr {$y0 - $gap}] $bx $by]
  }
  if {$y1 + $gap < $d1} {
    lappend paths [list $ax $ay $ax [expr {$y1 + $gap}] $bx [expr {$y1 + $gap}] $bx $by]
  }
  if {$x0 - $gap > $c0} {
    lappend paths [list $ax $ay [expr {$x0 - $gap}] $ay [expr {$x0 - $gap}] $by $bx $by]
  }
  if {$x1 + $gap < $c1} {
    lappend paths [list $ax $ay [expr {$x1 + $gap}] $ay [expr {$x1 + $gap}] $by $bx $by]
  }
  set best ""
  foreach corners $paths {
    set length 0
    set clear 1
    foreach {x y} [lrange $corners 0 end-2] {nx ny} [lrange $corners 2 end] {
      set length [expr {$length + abs($nx - $x) + abs($ny - $y)}]
      if {[segment_in_box $box $x $y $nx $ny]} {
        set clear 0
      }
    }
    if {$clear && ($best eq "" || $length < [lindex $best 0])} {
      set best [list $length $corners]
    }
  }
  if {$best eq ""} {
    return [list [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]]
  }
  lassign $best length corners
  set remaining [expr {$length / 2.0}]
  foreach {x y} [lrange $corners 0 end-2] {nx ny} [lrange $corners 2 end] {
    set piece [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$piece >= $remaining} {
      set fraction [expr {$piece > 0 ? $remaining / $piece : 0}]
      return [list [expr {round($x + ($nx - $x) * $fraction)}] [expr {round($y + ($ny - $y) * $fraction)}]]
    }
    set remaining [expr {$remaining - $piece}]
  }
  return [lrange $corners end-1 end]
}

# Each net still over the slew limit once repair_design has run gets a buffer
# on the way to its far loads. Repair sees these nets' routed wires through
# the extracted parasitics, but rebuffers them on a Steiner estimate that goes
# straight across the macro between driver and loads, where the router went
# round the macro's end: in pass 7 the driver of _36236_ and its loads stood
# 35 um apart on either side of a context-store bank, and the route was 6.0
# kohm and 39 fF (runs/closure.rst). The loads beyond a macro take a buffer at
# the middle of the shortest path round its end; a net that crosses no macro
# takes one midway to its loads.
proc split_slew_nets {report} {
  set boxes [macro_boxes]
  set core_box [$::block getCoreArea]
  set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
  set nets [dict create]
  foreach name [slew_violators $report] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no pin $name in the design"
    }
    set net [sta::sta_to_db_net [$pin net]]
    if {[$net isDoNotTouch]} {
      puts "slew split: [$net getName] is held, left"
      continue
    }
    if {![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] [$pin net]
    }
  }
  set count 0
  dict for {name sta_net} $nets {
    set net [$::block findNet $name]
    set sta_pins {}
    foreach pin [get_pins -of_objects $sta_net] {
      dict set sta_pins [sta::sta_to_db_pin $pin] $pin
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      puts "slew split: $name has no cell driver or no load, left"
      continue
    }
    lassign [$driver getAvgXY] - ax ay
    set far {}
    set macro ""
    foreach load $loads {
      lassign [$load getAvgXY] - bx by
      set box [crossed_macro $boxes $ax $ay $bx $by]
      if {$box ne ""} {
        lappend far $load
        if {$macro eq ""} {
          set macro $box
        }
      }
    }
    if {![llength $far]} {
      set far $loads
    }
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach load $far {
      lassign [$load getAvgXY] - bx by
      set sum_x [expr {$sum_x + $bx}]
      set sum_y [expr {$sum_y + $by}]
      lappend pins [dict get $sta_pins $load]
    }
    set bx [expr {round($sum_x / [llength $far])}]
    set by [expr {round($sum_y / [llength $far])}]
    if {$macro ne ""} {
      lassign [detour_middle $macro $core $ax $ay $bx $by] x y
    } else {
      set x [expr {($ax + $bx) / 2}]
      set y [expr {($ay + $by) / 2}]
    }
    set buffer_name "eco_split_$::round\_$count"
    insert_buffer -buffer_cell $::split_buffer -load_pins $pins \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
      -buffer_name $buffer_name -net_name "${buffer_name}_net"
    puts [format "slew split: %s, %d of %d loads %s, buffer at (%.1f, %.1f)" $name [llength $far] [llength $loads] \
      [expr {$macro ne "" ? "beyond a macro" : "midway"}] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    incr count
  }
  return $count
}

# Each input port, clocks aside, whose net reaches a cell other than a buffer
# takes a buffer beside its pin. The scan inputs are unread in the RTL, so the
# placement stage's port buffering passes them by, and the stitcher then joins
# each to its chain's first flop: in pass 7, 12 of the 16 got a hold buffer
# and the other 4 met their flops' scan input with nothing between (sign-off's
# port_buffers item). Returns the number of buffers inserted.
proc buffer_bare_inputs {master clocks} {
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clocks} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    insert_buffer -buffer_cell $master -net [sta::find_net [$net getName]] \
      -location [list $x $y] -buffer_name "eco_port_$count" -net_name "eco_port_${count}_net"
    puts "port buffer: [$bterm getName] at ([format %.1f $x], [format %.1f $y])"
    incr count
  }
  return $count
}


read_db $eco_input
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_dont_use $dont_use_cells
timing_setup
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

# Parasitics: placement estimates for every net, then the extraction over them.
# The routed nets time on their extracted parasitics, and the resizer
# estimates each net that it makes or changes. With extraction alone the
# resizer had no estimate for a changed net (EST-0027, wire load models) and
# timed it with no wire: pass 7's round repaired to +5.3 ps and extracted at
# -24.6 ps.
estimate_parasitics -placement
read_spef -corner slow $eco_spef
read_spef -corner fast $eco_spef
stage_report $build/reports/5_4_eco_${round}_before.txt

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

set before_cells [cell_places]
set before_nets [net_pins]
global_route -start_incremental

puts "round $round: input ports buffered: [buffer_bare_inputs $split_buffer {clk reg_clk tck}]"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set splits [split_slew_nets $build/reports/5_4_eco_${round}_slew.txt]
puts "round $round: nets split for slew: $splits"
# The split buffers stay through timing repair, which would take them out on
# its own estimate
set split_buffers {}
foreach inst [$block getInsts] {
  if {[string match "eco_split_${round}_*" [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend split_buffers $inst
  }
}
# No buffer removal: removing a buffer merges the global routes of its two
# nets at its pins, and a route loaded from the routed database's guides need
# not end there. The release 1.1 build stopped so (GRT-0703) in round 1, on a
# layout whose global route stage had moved clock sinks behind buffers.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
hold_repair $eco_hold_margin
foreach inst $split_buffers {
  $inst setDoNotTouch 0
}

legalize_changed $before_cells

set touched [repaired_nets $before_nets $build/reports/5_4_eco_nets_$round.txt \
  "round $round: nets touched by the repair"]
global_route -end_incremental
stage_report $build/reports/5_4_eco_${round}_repaired.txt
write_endpoint_slacks $build/reports/5_4_eco_${round}_estimate.txt

write_route_input $guides $touched $out
set handle [open ${out}_touched.txt w]
puts $handle [llength $touched]
close $handle
