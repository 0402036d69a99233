# Scan chains in the database against the chain file and the scan targets
source [file join [file dirname [info script]] .. flow design.tcl]

set database $::env(CHECK_DB)
set chain_file $::env(SCAN_CHAINS)
set chains 16
set imbalance_limit 2.0

# Chain ends may not be the first stage of a synchronizer
set first_stages {*.meta_reg *.sample_reg}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# Chain file: chain position instance domain kind parity
set listed [dict create]
set handle [open $chain_file]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line chain position name domain kind parity
  dict set listed $chain $position [list $name $domain $kind $parity]
}
close $handle

read_db $database
set block [ord::get_db_block]
puts "database         $database"
puts "chain file       $chain_file"

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc lockup_master {master} {
  return [regexp {^D[HL]L} $master]
}

proc scan_master {master} {
  return [string match SDF* $master]
}

# Clock port behind buffers, inverters and clock gates
proc clock_port {net} {
  for {set hops 0} {$hops < 100 && $net ne "NULL"} {incr hops} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return none
}

# Next chain element from a net: through buffers and inverters to one scan
# input, lockup latch input or the chain's scan_out port. Functional loads of
# a flop output are passed over.
proc next_element {net parity out_port} {
  set found {}
  set front [list [list $net $parity]]
  set seen {}
  while {[llength $front]} {
    lassign [lindex $front 0] net parity
    set front [lrange $front 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_port} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[scan_master $master] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[lockup_master $master] && $pin eq "D"} {
        lappend found [list lockup $inst $parity]
      } elseif {[regexp {^(BUF|HB|INV)} $master kind]} {
        set output [$inst findITerm Y]
        lappend front [list [$output getNet] [expr {$parity ^ ($kind eq "INV")}]]
      }
    }
  }
  return $found
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trace each chain from its scan_in port
set lengths {}
set on_chain [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set out_port "scan_out\[$chain\]"
  if {$in_bterm eq "NULL" || [$block findBTerm $out_port] eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$in_bterm getNet]
  set parity 0
  set traced {}
  while 1 {
    set found [next_element $net $parity $out_port]
    if {[llength $found] != 1} {
      set names [lmap item $found {expr {[lindex $item 0] eq "port" ? $out_port : [plain [[lindex $item 1] getName]]}}]
      fail "chain $chain forks or breaks after [llength $traced] elements: [llength $found] next elements ($names)"
      break
    }
    lassign [lindex $found 0] kind object parity
    if {$kind eq "port"} break
    set name [plain [$object getName]]
    if {[dict exists $on_chain $name]} {
      fail "chain $chain meets $name again, which is on chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $chain
    set output [output_of $object]
    if {[[$output getMTerm] getName] eq "QN"} {
      set parity [expr {$parity ^ 1}]
    }
    set domain [clock_port [[$object findITerm CLK] getNet]]
    lappend traced [list $name $domain $kind $parity]
    set net [$output getNet]
  }

  # Against the chain file
  set expected {}
  if {[dict exists $listed $chain]} {
    set positions [lsort -integer [dict keys [dict get $listed $chain]]]
    if {[lindex $positions end] != [llength $positions] - 1} {
      fail "chain $chain has positions missing from the chain file"
    }
    foreach position $positions {
      lappend expected [dict get $listed $chain $position]
    }
  } else {
    fail "chain $chain is not in the chain file"
  }
  if {[llength $traced] != [llength $expected]} {
    fail "chain $chain traces [llength $traced] elements, the file lists [llength $expected]"
  }
  set position 0
  foreach element $traced entry $expected {
    if {$element ne $entry} {
      fail "chain $chain differs from the file at position $position: traced {$element}, listed {$entry}"
      break
    }
    incr position
  }

  # Synchronizer first stages and lockup latches
  set flops 0
  set lockups 0
  set previous ""
  set between 0
  foreach element $traced {
    lassign $element name domain kind
    if {$kind eq "lockup"} {
      incr lockups
      if {$previous ne "" && $domain ne [lindex $previous 1]} {
        fail "chain $chain lockup $name is on $domain, its launching flop [lindex $previous 0] on [lindex $previous 1]"
      }
      incr between
      continue
    }
    incr flops
    foreach pattern $unscanned_flops {
      if {[string match $pattern $name]} {
        fail "chain $chain holds $name, which must stay out of scan"
      }
    }
    if {$previous ne "" && [lindex $previous 1] ne $domain && !$between} {
      fail "chain $chain crosses from [lindex $previous 1] to $domain without a lockup latch ([lindex $previous 0] to $name)"
    }
    set previous $element
    set between 0
  }
  if {$previous ne ""} {
    foreach pattern $first_stages {
      if {[string match $pattern [lindex $previous 0]]} {
        fail "chain $chain ends on synchronizer first stage [lindex $previous 0]"
      }
    }
  }
  lappend lengths $flops
  puts [format "chain %2d  flops %5d  lockups %2d  elements %5d  first %s  last %s" $chain $flops $lockups \
    [llength $traced] [lindex $traced 0 0] [lindex $traced end 0]]
}

# Extra chains in the file
foreach chain [dict keys $listed] {
  if {$chain < 0 || $chain >= $chains} {
    fail "the chain file lists chain $chain"
  }
}

# Full scan: every scan flop sits on a chain
set off_chain {}
foreach inst [$block getInsts] {
  if {[scan_master [[$inst getMaster] getName]] && ![dict exists $on_chain [plain [$inst getName]]]} {
    lappend off_chain [plain [$inst getName]]
  }
}
puts "scan flops off every chain: [llength $off_chain]"
if {[llength $off_chain]} {
  fail "[llength $off_chain] scan flops are on no chain, first [lindex $off_chain 0]"
}

if {[llength $lengths] == $chains && [tcl::mathfunc::min {*}$lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set imbalance [expr {100.0 * ($longest - $shortest) / $shortest}]
  puts [format "longest %d, shortest %d flops: %.2f %% over (limit %.0f %%)" $longest $shortest $imbalance $imbalance_limit]
  if {$imbalance > $imbalance_limit} {
    fail [format "longest chain %.2f %% over the shortest" $imbalance]
  }
} else {
  fail "fewer than $chains chains traced, or an empty chain"
}

if {[llength $failures]} {
  puts "scan chain check FAIL"
  exit 1
}
puts "scan chain check PASS"
