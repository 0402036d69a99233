# Scan shift at 100 MHz
set hjp_mode shift

# clk and reg_clk come from one tester source, so they are timed together
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 300 [get_clocks {clk reg_clk}]
set_clock_uncertainty -setup 1200 [get_clocks tck]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift: scan_en is high and every scan flop takes its scan input. scan_en is
# left free, not held by case analysis, so its paths into the scan flops' and
# clock gates' SE pins are timed against the shift clock with the port's budget,
# and the gates pass the clock. The scan flops' D inputs are timed as well,
# which only adds paths that capture times at its shorter period.

# Reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] hjp_common.sdc]
