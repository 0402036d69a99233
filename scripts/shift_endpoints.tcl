# Prints how many registers get a setup and a hold check under one SDC, and the worst slack of each, at one corner
#   VIEWS_DIR=build/hjp/views SDC=build/hjp/views/hjp_shift.sdc CORNER=FF sta -no_init -exit scripts/shift_endpoints.tcl
source [file join [file dirname [info script]] .. flow platform.tcl]

set views $::env(VIEWS_DIR)
set sdc $::env(SDC)
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

# One corner
read_corner_netlist $corner $views/hjp.v
read_spef $views/hjp.spef

# Budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc

# Asynchronous pins and inferred clock gates are checked too
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Registers by kind
set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set latches [all_registers -level_sensitive]
set flops [llength [all_registers -edge_triggered]]
set total [llength [all_registers]]
set macro_count [llength $macros]
puts "sdc              $sdc"
puts "corner           $corner"
puts "registers        $total ([expr {$flops - $macro_count}] flops, [llength $latches] latches, $macro_count macros)"

# A register is timed when one of its data pins has a finite slack
foreach side {max min} {
  set timed($side) {}
}
foreach pin [all_registers -data_pins] {
  set register [get_full_name [get_cells -of_objects $pin]]
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      dict set timed($side) $register 1
    }
  }
}
puts "setup timed      [dict size $timed(max)] of $total"
puts "hold timed       [dict size $timed(min)] of $total"
foreach register [dict keys $timed(max)] {
  if {![dict exists $timed(min) $register]} {
    puts "  setup only     $register"
  }
}

# The timer's own count, as the hand-off check reads it
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $report - unconstrained
puts "unconstrained    $unconstrained endpoints"

# Worst path of each kind, in ps
foreach {side name} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts "worst $name     no path"
    continue
  }
  set end [lindex $ends 0]
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  puts [format "worst %-10s %.1f ps, %s to %s" $name [get_property $end slack] $from $to]
}
