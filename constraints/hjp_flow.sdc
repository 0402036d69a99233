# Flow constraints for timing repair: functional clocks and budgets with
# scan_en and test_mode free
set ::hjp_test_free 1
source [file join [file dirname [info script]] hjp_func.sdc]

# The test inputs switch only in shift, whose 10 ns period the shift mode's
# constraints time at sign-off; setup here would pair clk with reg_clk at no
# common period. Their hold is kept, so that repair closes shift hold.
set_false_path -setup -from [get_ports {scan_en test_mode}]
# Scan inputs: the same, for the chains' crossings between clk and reg_clk
set_false_path -setup -to [get_pins */SI]
