# Settings of the clock tree, repair and routing stages

# Clock tree: SLVT buffers, and clock gates at the leaves with at most this many
# sinks within this span (um)
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set gate_fanout 8
set gate_span 20.0
set gate_master ICGx3_ASAP7_75t_SL

# Delay cells for hold repair. The platform's *xp* rule bars them with the
# weak cells; freed here, a chain of BUFx2 at an input becomes one or two of
# these (pass 3 put 550 hold buffers in one 20 um tile at the response inputs).
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# The platform's rule, then the delay cells freed
proc repair_cells {} {
  set_dont_use $::dont_use_cells
  foreach pattern $::hold_delay_cells {
    unset_dont_use [get_lib_cells */$pattern]
  }
}

# Repair margins in ps: hold beyond the SDC's 8 ps uncertainty, for the gap
# between estimated and extracted parasitics
set setup_margin 5
set hold_margin 10

# Slew and capacitance margins of repair_design in percent. Pass 4's extracted
# wires left 264 pins over the 320 ps slew limit at the slow corner, the worst
# at twice the limit, on nets that the estimates had passed.
set slew_margin 20
set cap_margin 10

# Global-route capacity left for detailed routing's spacing and vias
set routing_adjustment 0.25

# Detailed-route iterations at most: markers left after them stay in the report
set route_iterations 20
