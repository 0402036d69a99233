# Design settings shared by the stages and the floorplan check

# Outline: the core fixed at RTL freeze (commit 13a03ef), sized then for 54%
# utilization and an aspect of 1.4
set core_size {208.386 149.040}

# Keep-outs: channel in front of every pin window, and the narrowest row beside a macro
set pin_channel 10.0
set macro_spacing 14.0

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Flops left out of scan: the TAP, whose reset is asynchronous, and the first
# stage of each reset synchronizer, which samples a pin
set unscanned_flops {tap.* core_reset.sample_reg register_reset.sample_reg}
