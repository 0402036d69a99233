# SLVT share of the standard cells
set database $::env(CHECK_DB)
set limit 25.0

read_db $database
set block [ord::get_db_block]
puts "database         $database"

# Counted: every standard cell with a signal pin. Macros and physical-only
# cells (taps, fill, decap), which have supply pins alone, are left out.
proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

set flavours {}
set excluded {}
set macros 0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[physical_only $master]} {
    dict incr excluded $name
    continue
  }
  incr counted
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name - flavour]} {
    set flavour other
  }
  dict incr flavours $flavour
}

puts "counted          $counted standard cells with a signal pin"
foreach flavour [lsort [dict keys $flavours]] {
  set count [dict get $flavours $flavour]
  puts [format "  %-6s %8d  %5.1f %%" $flavour $count [expr {$counted ? 100.0 * $count / $counted : 0}]]
}
puts "left out         $macros macros"
dict for {name count} $excluded {
  puts [format "  %-28s %6d  physical only" $name $count]
}

set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
if {!$counted} {
  puts "FAIL no standard cells in $database"
  puts "SLVT check FAIL"
  exit 1
}
set share [expr {100.0 * $slvt / $counted}]
puts [format "SLVT share       %.2f %% (%d of %d, limit %.0f %%)" $share $slvt $counted $limit]
if {$share > $limit} {
  puts [format "FAIL SLVT share %.2f %% over %.0f %%" $share $limit]
  puts "SLVT check FAIL"
  exit 1
}
puts "SLVT check PASS"
