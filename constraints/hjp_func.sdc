# Functional mode
set hjp_mode func

# Clocks, asynchronous to each other
create_clock -name clk -period 943 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 28.3 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -setup 1200 [get_clocks tck]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow's constraints leave the test inputs free, so that repair also sees
# the scan paths and shift hold
if {![info exists ::hjp_test_free]} {
  # Test inputs are held low in functional use
  set_case_analysis 0 [get_ports scan_en]
  # Held low with scan_en
  set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] hjp_common.sdc]
