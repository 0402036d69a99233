# Session set-up and report shared by the stages after the clock tree

# Propagated clocks, the flow's constraints, and the layer values for parasitics
proc timing_setup {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FLOW)
  source $::platform/setRC.tcl

  # The platform gives M8 and M9 no resistance; these are the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# Instances, area, slack at both corners and the worst paths, to a file and the log
proc stage_report {file} {
  set handle [open $file w]
  puts $handle "instances       [llength [$::block getInsts]]"
  close $handle
  report_design_area >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 >> $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 >> $file
  report_checks -path_delay max -scenes slow -digits 1 >> $file
  puts [exec cat $file]
}
