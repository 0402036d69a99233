# Fill, supplies and the hand-off files of the routed design
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] backend.tcl]

set build $::env(BUILD_DIR)
read_db $build/5_6_hold.odb
set block [ord::get_db_block]

# Every row filled: decaps where they fit, plain fill elsewhere. Each flavour's
# fill, since the placer fills beside a cell with its own implant.
set fill_masters {}
foreach flavour $vt_flavours {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fill_masters FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_masters
check_placement
global_connect

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# HB delay cells by the role that their name gives (hold, wire, load_slew and
# so on); only hold repair may use them
set roles {}
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} continue
  if {![regexp {^([a-z_]+?)_?[0-9]*$} [$inst getName] - role]} {
    set role other
  }
  dict incr roles $role
}
set handle [open $build/reports/hb_cells.txt w]
puts $handle "HB delay cells by role in the final database"
dict for {role count} $roles {
  puts $handle [format "%-12s %6d" $role $count]
}
close $handle
puts [exec cat $build/reports/hb_cells.txt]

set fill 0
foreach inst [$block getInsts] {
  if {[string match {DECAP*} [[$inst getMaster] getName]] || [string match {FILLER*} [[$inst getMaster] getName]]} {
    incr fill
  }
}
puts "fill cells $fill"
