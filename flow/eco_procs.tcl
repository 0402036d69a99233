# Repair steps on the routed design shared by the ECO (flow/eco.tcl) and hold
# (flow/hold_fix.tcl) stages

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

# Only new and resized cells move in legalization: every other cell is
# locked, so that no routed pin shifts under its wire
proc legalize_changed {before_cells} {
  set unchanged {}
  dict for {name place} [cell_places] {
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $place} {
      set inst [$::block findInst $name]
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
}

# Nets whose pins changed since before_nets, listed in a report under its
# title line; they are routed again. The clock networks are don't-touch, so
# a clock or don't-touch net among them stops the session.
proc repaired_nets {before_nets report title} {
  set touched {}
  dict for {name terms} [net_pins] {
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq $terms} continue
    set net [$::block findNet $name]
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
      error "the repair touched clock net $name"
    }
    lappend touched $net
  }
  set handle [open $report w]
  puts $handle "$title: [llength $touched]"
  foreach net $touched {
    puts $handle [$net getName]
  }
  close $handle
  puts "$title: [llength $touched]"
  return $touched
}

# Blocks of a guide file, by net name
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

# Input of the route session (flow/eco_route.sh), out_repaired.odb and
# out.guide: the touched nets lose their wires and take their guides from the
# incremental global route; every other net keeps its wires and the guides
# that its last detailed route followed (reference)
proc write_route_input {reference touched out} {
  write_guides ${out}_fresh.guide
  set old [read_block $reference]
  set new [read_block ${out}_fresh.guide]
  set keep {}
  foreach net $touched {
    dict set keep [$net getName] 1
  }
  set handle [open $out.guide w]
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
      error "net $name has no guide"
    }
    puts $handle "$name\n(\n$body\n)"
    incr nets
  }
  close $handle
  puts "guides: $nets nets, $kept of them on their earlier guides"

  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  write_db ${out}_repaired.odb
}
