# Consumer check of a corner's Liberty timing model: every port arc against
# flat OpenSTA timing of the routed netlist with the hand-off SPEF
source [file join [file dirname [info script]] .. flow platform.tcl]

set views $::env(VIEWS_DIR)
set work $::env(WORK_DIR)
set corner $::env(CORNER)
set model $views/hjp_$corner.lib

# Pass within 5 ps or 2% of the flat value, at 10 fF on every output
set tolerance_ps 5.0
set tolerance_pct 2.0
set output_load 10.0

set failures 0
proc fail {message} {
  incr ::failures
  if {$::failures <= 20} {
    puts "FAIL liberty $::corner: $message"
  }
}

# Model arcs: port|clock|edge|kind -> value, the later of rise and fall
if {![file exists $model]} {
  puts "FAIL liberty $corner: no model $model"
  exit 1
}
set handle [open $model]
set pin ""
set related ""
set type ""
set group ""
set index {}
set model_arcs [dict create]
set model_inputs {}
set model_outputs {}
set model_clocks {}
proc note_arc {key value} {
  if {![dict exists $::model_arcs $key] || [dict get $::model_arcs $key] < $value} {
    dict set ::model_arcs $key $value
  }
}
proc interpolate {index values load} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
  set x0 [lindex $index $i-1]
  set x1 [lindex $index $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {[regexp {^pin\("(.*)"\)} $line - pin]} {
    continue
  } elseif {[regexp {^bus\(} $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^direction : (\w+);} $line - direction]} {
    lappend model_[expr {$direction eq "input" ? "inputs" : "outputs"}] $pin
  } elseif {$line eq "clock : true;"} {
    lappend model_clocks $pin
  } elseif {$line eq "timing() \{"} {
    set related ""
    set type ""
  } elseif {[regexp {^related_pin : "(.*)";} $line - related]} {
  } elseif {[regexp {^timing_type : (\w+);} $line - type]} {
  } elseif {[regexp {^(\w+)\((\w+)\) \{} $line - group]} {
    set index {}
  } elseif {[regexp {^index_1\("(.*)"\);} $line - numbers]} {
    set index [split [string map {" " ""} $numbers] ,]
  } elseif {[regexp {^values\("(.*)"\);} $line - numbers]} {
    set values [split [string map {" " ""} $numbers] ,]
    set kind ""
    if {[regexp {^(setup|hold)_(rising|falling)$} $type - check edge] && $group in {rise_constraint fall_constraint}} {
      set kind $check
    } elseif {[regexp {^(rising|falling)_edge$} $type - edge] && $group in {cell_rise cell_fall}} {
      set kind output
    }
    if {$kind ne ""} {
      set edge [expr {$edge eq "rising" ? "rise" : "fall"}]
      note_arc "$pin|$related|$edge|$kind" [interpolate $index $values $output_load]
    }
  }
}
close $handle
puts "model            $model: [llength $model_inputs] inputs, [llength $model_outputs] outputs, clocks $model_clocks, [dict size $model_arcs] arcs"

# Flat design at this corner
read_corner_netlist $corner $views/hjp.v
read_spef $views/hjp.spef

# The model's constraints less port delays, loads and derates, as write_timing_model sets them aside
set input [open $work/hjp_func_model_$corner.sdc]
set output [open $work/hjp_func_flat_$corner.sdc w]
while {[gets $input line] >= 0} {
  if {[regexp {^(set_input_delay|set_output_delay|set_load|set_timing_derate)\s} $line]} continue
  puts $output $line
}
close $input
close $output
read_sdc $work/hjp_func_flat_$corner.sdc
set_load $output_load [all_outputs]

# The value of a path end as the model counts it: setup is data arrival less
# capture clock latency plus the check, hold the reverse
proc end_value {end} {
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  set latency [expr {[$end target_clk_delay] * 1e12}]
  set margin [expr {[$end margin] * 1e12}]
  if {[$end min_max] eq "max"} {
    return [expr {$arrival - $latency + $margin}]
  }
  return [expr {$latency - $arrival + $margin}]
}

# Inputs launched at time 0 by every clock. The model's arcs are within one
# clock, so paths between clocks are left out.
set flat_arcs [dict create]
proc note_flat {key value} {
  if {![dict exists $::flat_arcs $key] || [dict get $::flat_arcs $key] < $value} {
    dict set ::flat_arcs $key $value
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $model_clocks} {
    lappend data_inputs $port
  }
}
set groups {}
foreach clock $model_clocks {
  set_input_delay 0 -clock [get_clocks $clock] -add_delay $data_inputs
  lappend groups -group [get_clocks $clock]
}
set_clock_groups -asynchronous {*}$groups
foreach port $data_inputs {
  set name [get_name $port]
  set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set edge [$end target_clk_edge]
    if {$edge eq "NULL"} continue
    set clock [get_name [$edge clock]]
    if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [[$end path] tag] - launch] || $launch ne $clock} continue
    set kind [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
    set transition [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
    note_flat "$name|$clock|$transition|$kind" [end_value $end]
  }
}

# Outputs: latest arrival from each launching clock edge
foreach port [all_outputs] {
  set name [get_name $port]
  foreach end [find_timing_paths -to $port -unconstrained -path_delay max -group_path_count 10 -endpoint_path_count 10] {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] - clock mark]} continue
    if {$clock ni $model_clocks} continue
    set transition [expr {$mark eq "^" ? "rise" : "fall"}]
    lassign [[sta::find_clock $clock] waveform] rise fall
    set edge_time [expr {$transition eq "rise" ? $rise : $fall}]
    note_flat "$name|$clock|$transition|output" [expr {[$end data_arrival_time] * 1e12 - $edge_time * 1e12}]
  }
}
puts "flat             [dict size $flat_arcs] arcs from [llength $data_inputs] inputs and [llength [all_outputs]] outputs"

# Compare
set worst 0.0
set worst_key ""
set compared 0
dict for {key value} $model_arcs {
  if {![dict exists $flat_arcs $key]} {
    fail "model arc $key ([format %.2f $value] ps) has no flat path"
    continue
  }
  set flat [dict get $flat_arcs $key]
  set difference [expr {abs($value - $flat)}]
  incr compared
  if {$difference > $worst} {
    set worst $difference
    set worst_key "$key model [format %.2f $value] flat [format %.2f $flat]"
  }
  if {$difference > max($tolerance_ps, abs($flat) * $tolerance_pct / 100.0)} {
    fail "arc $key model [format %.2f $value] ps, flat [format %.2f $flat] ps"
  }
}
dict for {key value} $flat_arcs {
  if {![dict exists $model_arcs $key]} {
    fail "flat arc $key ([format %.2f $value] ps) is not in the model"
  }
}
puts [format "compared         %d arcs, worst difference %.2f ps (%s)" $compared $worst $worst_key]
puts "tolerance        $tolerance_ps ps or $tolerance_pct % of the flat value, outputs at $output_load fF"
if {$failures} {
  puts "FAIL liberty $corner: $failures arcs differ or are missing"
  exit 1
}
puts "PASS liberty $corner"
