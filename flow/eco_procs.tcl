# Procedures of an ECO on the routed design, for the stages after the ECO rounds
# (flow/hold_fix.tcl). flow/eco.tcl holds the same procedures; it is to source
# this file once its stage is run again.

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
      error "net $name has no guide"
    }
    puts $handle "$name\n(\n$body\n)"
    incr nets
  }
  close $handle
  puts "guides: $nets nets, $kept of them on their earlier guides"
}

