# Floorplan: outline from the synthesized area, macros, pins, keep-outs and taps
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] design.tcl]

set build $::env(BUILD_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $::env(TOP)
restrict_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Cell and macro area from the views
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core fixed at RTL freeze (design.tcl); it was sized for the planned
# utilization and aspect, long edges north and south. The height is a multiple
# of 2.16 um, where rows (0.27) and M4 tracks (0.048) meet, so that macros
# flush with the top edge have their pins on tracks.
lassign $core_size core_width core_height
set site_width 0.054
set row_height 0.27
set track_pitch 0.048

# No core ring: the margin keeps the edge rows clear of the pins and the core
# on the same 2.16 um grid
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macros by master, in name order within each master
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
lassign [macros_of fakeram7_128x64] queue0 queue1
lassign [macros_of fakeram_256x128] context0 context1
lassign [macros_of fakeram7_64x256] park0 park1
lassign [macros_of fakeram_256x64] stage0 stage1 stage2 stage3

# Arrangement, scaled from the plan's 200 x 143 um core: channel widths are kept
# and channel centres scale with the core width
set scale [expr {$core_width / 200.0}]
set top $core_height
set band_bottom [expr {$top - 84.0}]
set response_centre [expr {100.36 * $scale}]
set response_channel 27.28
set parking_centre [expr {100.125 * $scale}]
set parking_channel 33.75
set packer_channel 21.56
set context_width 16.72
set staging_width 16.72
set park_width 33.25
set park_height 46.8
if {$band_bottom - $park_height < 9.0} {
  error [format "a %.2f um core leaves %.2f um between the parking macros and the north band, 9 um needed" \
    $core_height [expr {$band_bottom - $park_height}]]
}

# Each column's two staging macros stand 2.16 um apart. Abutted, the wire to
# the lower macro's top pin touched the upper macro's obstruction on M4.
set staging_gap 2.16

set arrangement [list \
  $queue0   0.0                                                    [expr {$top - 21.6}]       MY \
  $queue1   0.0                                                    [expr {$band_bottom + 38.0}] MY \
  $context0 [expr {$response_centre - $response_channel / 2 - $context_width}] $band_bottom MY \
  $context1 [expr {$response_centre + $response_channel / 2}]     $band_bottom             R0 \
  $stage0   [expr {$core_width - 2 * $staging_width - $packer_channel}] [expr {$top - 42.0}] MY \
  $stage1   [expr {$core_width - 2 * $staging_width - $packer_channel}] [expr {$band_bottom - $staging_gap}] MY \
  $stage2   [expr {$core_width - $staging_width}]                  [expr {$top - 42.0}]     R0 \
  $stage3   [expr {$core_width - $staging_width}]                  [expr {$band_bottom - $staging_gap}] R0 \
  $park0    [expr {$parking_centre - $parking_channel / 2 - $park_width}] 0.0          MY \
  $park1    [expr {$parking_centre + $parking_channel / 2}]       0.0                      R0]

# Corners snap down to sites in x and to M4 tracks in y; a macro flush with the
# east edge keeps its exact place there
set core_right [expr {$margin + $core_width}]
foreach {name x y orientation} $arrangement {
  set width [um [[[$block findInst $name] getMaster] getWidth]]
  if {$x + $width >= $core_width - 1e-6} {
    set x [expr {$core_right - $width}]
  } else {
    set x [expr {$margin + floor(($x + 1e-6) / $site_width) * $site_width}]
  }
  set y [expr {floor(($margin + $y + 1e-6) / $track_pitch) * $track_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Macro boxes in um
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# Rows narrower than 14 um beside a macro lose their taps: block them, between
# macros and between a macro and the core edge
set core_left $margin
foreach box $macro_boxes {
  lassign $box left bottom right top_edge
  set nearest_left $core_left
  set nearest_right $core_right
  foreach other $macro_boxes {
    lassign $other other_left other_bottom other_right other_top
    if {$other eq $box || $other_top <= $bottom || $other_bottom >= $top_edge} continue
    if {$other_right <= $left && $other_right > $nearest_left} {
      set nearest_left $other_right
    }
    if {$other_left >= $right && $other_left < $nearest_right} {
      set nearest_right $other_left
    }
  }
  foreach {from to} [list $nearest_left $left $right $nearest_right] {
    if {$to - $from > 1e-3 && $to - $from < $macro_spacing} {
      create_blockage -region [list $from $bottom $to $top_edge]
    }
  }
}

# The same below a macro that stands over another one
foreach box $macro_boxes {
  lassign $box left bottom right top_edge
  foreach other $macro_boxes {
    lassign $other other_left other_bottom other_right other_top
    if {$other_right <= $left || $other_left >= $right} continue
    set gap [expr {$bottom - $other_top}]
    if {$gap > 1e-3 && $gap < $macro_spacing} {
      create_blockage -region [list [expr {max($left, $other_left)}] $other_top [expr {min($right, $other_right)}] $bottom]
    }
  }
}

# Pin windows from the macro places, in die coordinates
proc macro_box {name} {
  set box [[$::block findInst $name] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [macro_box $queue1] - queue_bottom queue_right -
lassign [macro_box $context0] context0_left - - -
lassign [macro_box $context1] - - context1_right -
lassign [macro_box $stage1] - staging_bottom - -
lassign [macro_box $park0] park0_left - - -
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

proc ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# Each window gets a soft blockage 10 um deep in front of it: global placement
# leaves the channel free for pin escape, and the legalizer can still put port
# buffers and hold buffers there
proc pin_window {edge low high pins} {
  set_io_pin_constraint -region $edge:$low-$high -pin_names $pins
  set depth $::pin_channel
  set low [expr {$low - 2}]
  set high [expr {$high + 2}]
  switch $edge {
    top {set region [list $low [expr {$::core_top - $depth}] $high $::core_top]}
    bottom {set region [list $low $::core_bottom $high [expr {$::core_bottom + $depth}]]}
    left {set region [list $::core_left $low [expr {$::core_left + $depth}] $high]}
    right {set region [list [expr {$::core_right - $depth}] $low $::core_right $high]}
  }
  lassign $region left bottom right top
  set region [list [expr {max($left, $::core_left)}] [expr {max($bottom, $::core_bottom)}] \
    [expr {min($right, $::core_right)}] [expr {min($top, $::core_top)}]]
  create_blockage -soft -region $region
}

# North: responses over the context banks and their channel, requests over the arbiter
pin_window top $context0_left $context1_right \
  [concat [ports rsp_valid] [ports rsp_tag*] [ports rsp_data*]]
pin_window top [expr {$queue_right + 2}] [expr {$context0_left - 2}] \
  [concat [ports req_valid] [ports req_ready] [ports req_data*]]

# West: key ingest below the request queues
pin_window left 5 [expr {$queue_bottom - 10}] \
  [concat [ports s_axis_tvalid] [ports s_axis_tready] [ports s_axis_tlast] [ports s_axis_tkeep*] [ports s_axis_tdata*]]

# East: matches below the staging columns
pin_window right 5 [expr {$staging_bottom - 5}] \
  [concat [ports m_axis_tvalid] [ports m_axis_tready] [ports m_axis_tlast] [ports m_axis_tkeep*] [ports m_axis_tdata*]]

# South: clock and reset at the corner where the clock spine drops, then the
# register port, the TAP and scan, all west of the parking macros
set south_end [expr {$park0_left - 4}]
set south_step [expr {($south_end - 6.0) / 3}]
set register_end [expr {6.0 + 2 * $south_step}]
set tap_end [expr {$register_end + $south_step / 4}]
pin_window bottom 1 3 {clk rst_n}
pin_window bottom 6 $register_end \
  [concat reg_clk reg_rst_n reg_req reg_we reg_ack [ports reg_addr*] [ports reg_wdata*] [ports reg_rdata*]]
pin_window bottom $register_end $tap_end {tck trst_n tms tdi tdo}
pin_window bottom $tap_end $south_end \
  [concat scan_en test_mode [ports scan_in*] [ports scan_out*]]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks

# Taps; rows end 2 um short of macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Rows under a hard blockage hold no cells, so they need no taps either
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] < 100} continue
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Report
set core_box [$block getCoreArea]
set core_um2 [expr {[um [$core_box dx]] * [um [$core_box dy]]}]
set handle [open $build/reports/floorplan.txt w]
puts $handle [format "cell area      %10.1f um2" $cell_area]
puts $handle [format "macro area     %10.1f um2" $macro_area]
puts $handle [format "core           %10.3f x %.3f um (%.1f um2)" [um [$core_box dx]] [um [$core_box dy]] $core_um2]
puts $handle [format "die            %10.3f x %.3f um" $die_width $die_height]
puts $handle [format "utilization    %10.2f %%" [expr {100 * ($cell_area + $macro_area) / $core_um2}]]
foreach {name x y orientation} $arrangement {
  set inst [$block findInst $name]
  lassign [macro_box $name] left bottom right top_edge
  puts $handle [format "%-40s %-16s %8.3f %8.3f %s" $name [[$inst getMaster] getName] $left $bottom [$inst getOrient]]
}
close $handle
puts [exec cat $build/reports/floorplan.txt]

write_db $build/2_floorplan.odb
