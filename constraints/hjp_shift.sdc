# Scan shift at 100 MHz
set hjp_mode shift

# clk and reg_clk come from one tester source, so they are timed together
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 300 [get_clocks {clk reg_clk}]
set_clock_uncertainty -setup 1200 [get_clocks tck]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift: every scan flop takes its scan input, reset synchronizers are bypassed.
# scan_en is held at the scan flops' SE pins, not at the port, because OpenSTA
# passes no clock edge through a clock gate whose SE is held at 1. The gates'
# SE stays free, so their registers are timed and so is scan_en into the gates.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
if {[llength $scan_flops]} {
  set scan_enables [get_pins -of_objects $scan_flops -filter "name == SE"]
  if {[llength $scan_enables] != [llength $scan_flops]} {
    error "shift: [llength $scan_flops] scan flops but [llength $scan_enables] SE pins"
  }
  # Scan flops select SI
  set_case_analysis 1 $scan_enables
} elseif {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_en] -filter "direction == input"]]} {
  error "shift: scan_en has loads but no cell matches ref_name SDF*"
} else {
  # Before scan insertion scan_en is unread: held at the port
  set_case_analysis 1 [get_ports scan_en]
}

# Reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] hjp_common.sdc]
