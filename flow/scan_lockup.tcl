# Lockup latches on chain links between distant branches of the built tree

# A link takes a latch when its hold-check skew at the fast corner, with
# placement parasitics, is over this limit (ps). On pass 5's tree database the
# smallest clock-to-QN plus SI wire less SI hold of any link is 21.2 ps. Less
# the 8 ps hold uncertainty and 6.8 ps, the 99th percentile of the skew's
# change from these estimates to extraction, that leaves 6.4 ps.
set lockup_skew_limit 6.4

# Every scan flop takes the rising edge, so the latch is open while the clock is low
set lockup_master DLLx1_ASAP7_75t_L

# First stages of the synchronizers, which may not feed a lockup latch
set lockup_first_stages {*.meta_reg *.sample_reg}

# Clock path of a net from the clk port: the buffers, inverters and clock
# gates that drive it, nearest the port first
proc lockup_clock_path {net} {
  set start [$net getId]
  if {[info exists ::lockup_path_of($start)]} {
    return $::lockup_path_of($start)
  }
  set path {}
  for {set hops 0} {![llength [$net getBTerms]]} {incr hops} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$hops == 100 || $driver eq ""} {
      error "clock net [$net getName] does not trace back to a clock port"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input A
    } else {
      error "clock net [$net getName] is driven by $master"
    }
    set path [linsert $path 0 $driver]
    set net [[$inst findITerm $input] getNet]
  }
  set ::lockup_path_of($start) $path
  return $path
}

# Early and late arrival (ps) of the rising clock at a pin, fast corner
proc lockup_arrivals {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner edge
      if {$corner eq "fast" && $edge eq "rise"} {
        lappend times [expr {$time * 1e12}]
      }
    }
  }
  if {[llength $times] != 2} {
    error "$pin_name has no single clock arrival at the fast corner"
  }
  return $times
}

proc lockup_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Hold-check skew of a link at the fast corner: the capture clock's late
# arrival over the launch clock's early one, without the part that both share
# up to the last common cell of their paths
proc lockup_skew {launch capture} {
  set launch_path [lockup_clock_path [[$launch findITerm CLK] getNet]]
  set capture_path [lockup_clock_path [[$capture findITerm CLK] getNet]]
  foreach path [list $launch_path $capture_path] {
    set inversions [llength [lsearch -all -regexp [lmap driver $path {[[$driver getInst] getMaster] getName}] {^(INV|CKINV)}]]
    if {$inversions % 2} {
      error "[$launch getName] to [$capture getName]: a clock path is inverted"
    }
  }
  set common ""
  foreach a $launch_path b $capture_path {
    if {$a ne $b} break
    set common $a
  }
  lassign [lockup_arrivals "[$launch getName]/CLK"] launch_early
  lassign [lockup_arrivals "[$capture getName]/CLK"] - capture_late
  set shared 0.0
  if {$common ne ""} {
    lassign [lockup_arrivals [lockup_pin_name $common]] common_early common_late
    set shared [expr {$common_late - $common_early}]
  }
  return [expr {$capture_late - $launch_early - $shared}]
}

proc lockup_distance {from to} {
  set a [$from getBBox]
  set b [$to getBBox]
  set dx [expr {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2}]
  set dy [expr {abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2}]
  return [expr {double($dx + $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc insert_link_lockups {chain_in chain_out} {
  if {[file normalize $chain_in] eq [file normalize $chain_out]} {
    error "the new chain file must not overwrite $chain_in"
  }

  # Chain file: chain position instance domain kind parity
  set chains [dict create]
  set handle [open $chain_in]
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 6} {
      error "$chain_in: unparsed line: $line"
    }
    lassign $line chain position name domain kind parity
    if {$kind ni {flop lockup}} {
      error "$chain_in: unknown kind $kind: $line"
    }
    dict lappend chains $chain [list $name $domain $kind $parity]
  }
  close $handle
  if {![dict size $chains]} {
    error "$chain_in lists no chain"
  }

  set block [ord::get_db_block]
  set db [ord::get_db]
  sta::worst_slack_cmd max

  # Chain files name instances without the escapes of the database.
  # Latch names continue after the highest existing one.
  set instances [dict create]
  set next 0
  foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
    if {[regexp {^scan_lockup_(\d+)$} [$inst getName] - number]} {
      set next [expr {max($next, $number + 1)}]
    }
  }

  # Links to take a latch, all measured before the first latch loads the tree
  set picked [dict create]
  set largest [dict create]
  set skews {}
  dict for {chain elements} $chains {
    dict set largest $chain -1e9
    for {set index 0} {$index + 1 < [llength $elements]} {incr index} {
      lassign [lindex $elements $index] name domain kind
      lassign [lindex $elements $index+1] next_name next_domain next_kind
      if {$kind ne "flop" || $next_kind ne "flop" || $next_domain ne $domain} continue
      foreach element [list $name $next_name] {
        if {![dict exists $instances $element]} {
          error "chain $chain: no instance $element"
        }
      }
      set launch [dict get $instances $name]
      set capture [dict get $instances $next_name]
      if {![string match SDFH* [[$launch getMaster] getName]] || ![string match SDFH* [[$capture getMaster] getName]]} {
        error "chain $chain: $name to $next_name is not a link between rising-edge scan flops"
      }
      set skew [lockup_skew $launch $capture]
      lappend skews $skew
      dict set largest $chain [expr {max([dict get $largest $chain], $skew)}]
      if {$skew > $::lockup_skew_limit} {
        dict set picked $chain $index $skew
      }
    }
  }

  set lines {}
  set summary {}
  set added 0
  foreach chain [lsort -integer [dict keys $chains]] {
    set elements [dict get $chains $chain]
    set position 0
    set chain_added 0
    set chain_lockups 0
    set flops 0
    set longest_link 0.0
    set previous_flop ""
    for {set index 0} {$index < [llength $elements]} {incr index} {
      lassign [lindex $elements $index] name domain kind parity
      if {![dict exists $instances $name]} {
        error "chain $chain: no instance $name"
      }
      set inst [dict get $instances $name]
      lappend lines [list $chain $position $name $domain $kind $parity]
      incr position
      if {$kind eq "lockup"} {
        incr chain_lockups
        continue
      }
      incr flops
      if {$previous_flop ne ""} {
        set longest_link [expr {max($longest_link, [lockup_distance $previous_flop $inst])}]
      }
      set previous_flop $inst
      if {![dict exists $picked $chain $index]} continue
      set skew [dict get $picked $chain $index]
      set next_name [lindex $elements $index+1 0]
      set capture [dict get $instances $next_name]
      set first_stage 0
      foreach pattern $::lockup_first_stages {
        if {[string match $pattern $name]} {
          set first_stage 1
        }
      }
      if {$first_stage} {
        puts [format "chain %d: %s is a synchronizer's first stage, so its link to %s (%.1f ps) is left to hold repair" $chain $name $next_name $skew]
        continue
      }
      set input [$capture findITerm SI]
      set net [$input getNet]
      if {$net eq "NULL" || $net ne [[$inst findITerm QN] getNet]} {
        error "chain $chain: $next_name/SI is not on the QN net of $name"
      }

      # Latch beside the launch flop, on its clock
      set latch_name scan_lockup_$next
      set latch [odb::dbInst_create $block [$db findMaster $::lockup_master] $latch_name]
      [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set output [odb::dbNet_create $block scan_lockup_output_$next]
      [$latch findITerm Q] connect $output
      $input disconnect
      $input connect $output
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      lappend lines [list $chain $position $latch_name $domain lockup $parity]
      incr position
      incr next
      incr added
      incr chain_added
      incr chain_lockups
    }
    lappend summary [list $chain $flops $chain_lockups [lindex $lines end 5] [format %.1f $longest_link]]
    puts [format "chain %2d  flops %4d  links %4d  largest skew %5.1f ps  latches added %3d  lockups %3d" \
      $chain $flops [expr {$flops - 1}] [dict get $largest $chain] $chain_added $chain_lockups]
  }

  # New chain file
  set lengths [lmap row $summary {lindex $row 1}]
  set total [tcl::mathop::+ {*}$lengths]
  set lockups [tcl::mathop::+ {*}[lmap row $summary {lindex $row 2}]]
  set handle [open $chain_out w]
  puts $handle "# Generated by flow/scan_lockup.tcl from [file tail $chain_in]"
  puts $handle "# chain position instance domain kind parity"
  puts $handle "# parity: inversions from scan_in to the element's output, modulo 2"
  foreach line $lines {
    puts $handle [join $line " "]
  }
  puts $handle "# summary: chain flops lockups parity longest_link_um"
  foreach row $summary {
    puts $handle "# chain [join $row { }]"
  }
  puts $handle "# flops $total longest [tcl::mathfunc::max {*}$lengths] shortest [tcl::mathfunc::min {*}$lengths] lockups $lockups"
  close $handle

  set sorted [lsort -real $skews]
  puts [format "links between flops %d, hold-check skew at the fast corner: median %.1f, largest %.1f ps, limit %.1f ps" \
    [llength $sorted] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end] $::lockup_skew_limit]
  puts "lockup latches added $added"
  puts "lockup latches $lockups"
  return $added
}
