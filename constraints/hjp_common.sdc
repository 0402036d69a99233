# Derates, port budgets and crossings, shared by the mode files

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10%, on their setup too
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Drivers and loads, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets in ps, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
set test [at_mean_arrival tck]
if {$hjp_mode eq "shift"} {
  set response 4000
  set request 4000
  set ingest 4000
  set match 4000
  set register_port 4000
  set tap 4000
  set scan 4000
} else {
  set response 470
  set request 515
  set ingest 380
  set match 425
  set register_port 1600
  set tap 10000
  set scan 377
}

# North: NIC response
set response_inputs [get_ports {rsp_valid rsp_tag[*] rsp_data[*]}]
set_input_delay {*}$core -max $response $response_inputs
set_input_delay {*}$core -min 0 $response_inputs

# North: read request
set_input_delay {*}$core -max $request [get_ports req_ready]
set_input_delay {*}$core -min 0 [get_ports req_ready]
set request_outputs [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core -max $request $request_outputs
set_output_delay {*}$core -min 0 $request_outputs

# West: key ingest
set ingest_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast}]
set_input_delay {*}$core -max $ingest $ingest_inputs
set_input_delay {*}$core -min 0 $ingest_inputs
set_output_delay {*}$core -max $ingest [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# East: match output
set match_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast}]
set_output_delay {*}$core -max $match $match_outputs
set_output_delay {*}$core -min 0 $match_outputs
set_input_delay {*}$core -max $match [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# South: register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -max $register_port $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -max $register_port $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# South: TAP
set_input_delay {*}$test -max $tap [get_ports {tms tdi}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test -max $tap [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]

# South: scan
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max $scan $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Reset pins have no budget: a zero delay on their own clock only starts the
# paths that the bounds below cover
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_input_delay 0 -clock tck [get_ports trst_n]

# Core and register resets are sampled by two-stage synchronizers, or reach the
# logic straight from the pin in test_mode: bounded to one core period
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Asynchronous pins have no hold requirement
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# trst_n resets the TAP asynchronously: its recovery is bounded to one core period
set_max_delay 943 -ignore_clock_latency -from [get_ports trst_n]
# Asynchronous pin, no removal requirement
set_false_path -hold -from [get_ports trst_n]

# Register bridge, reg_clk to clk: the request level enters a two-stage synchronizer
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_pins bridge.request_sync.meta_reg/D]
# Synchronizer input, no hold requirement
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins bridge.request_sync.meta_reg/D]

# Access word (write flag, address, data), held from the request until the answer returns. The core
# copies it only after the synchronized request, so only its copy registers are timed against clk
set_max_delay 943 -ignore_clock_latency -from [get_cells {bridge.held_we_reg bridge.held_addr*_reg bridge.held_wdata*_reg}] -to [get_clocks clk]
# Held word, no hold requirement
set_false_path -hold -from [get_cells {bridge.held_we_reg bridge.held_addr*_reg bridge.held_wdata*_reg}] -to [get_clocks clk]

# Register bridge, clk to reg_clk: the answer level enters a two-stage synchronizer
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_pins bridge.answer_sync.meta_reg/D]
# Synchronizer input, no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_pins bridge.answer_sync.meta_reg/D]

# Read data, held while the answer level is up, so reg_rdata takes it only after the synchronized answer
set_max_delay 943 -ignore_clock_latency -from [get_cells {bridge.answer_data*_reg}] -to [get_clocks reg_clk]
# Held word, no hold requirement
set_false_path -hold -from [get_cells {bridge.answer_data*_reg}] -to [get_clocks reg_clk]

# MBIST, tck to clk: the start bit enters a two-stage synchronizer in the sequencer
set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to [get_pins sequencer.start_sync.meta_reg/D]
# Synchronizer input, no hold requirement
set_false_path -hold -from [get_clocks tck] -to [get_pins sequencer.start_sync.meta_reg/D]

# MBIST, clk to tck: busy, done and refused enter two-stage synchronizers in the TAP
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {tap.busy_sync.meta_reg/D tap.done_sync.meta_reg/D tap.refused_sync.meta_reg/D}]
# Synchronizer inputs, no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_pins {tap.busy_sync.meta_reg/D tap.done_sync.meta_reg/D tap.refused_sync.meta_reg/D}]

# Fail vector, stable while done is set and taken by the TAP only on the synchronized rise of done
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {tap.result_fail*_reg/D}]
# Held word, no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_pins {tap.result_fail*_reg/D}]

# Scan chain 0 starts in the reg_clk domain at scan_in[0] and leaves it through
# scan_lockup_0 (the stitcher puts the smallest domain first). Outside shift,
# scan_en holds every SI pin unselected, so these two crossings carry no data
# and get the crossings' bound rather than the two clocks' closest edges.
# Shift times them at one period, with hold.
if {$hjp_mode ne "shift" && [llength [get_cells -quiet scan_lockup_0]]} {
  # Chain 0's entry into reg_clk, unselected outside shift
  set_max_delay 943 -ignore_clock_latency -from [get_ports {scan_in[0]}] -to [get_clocks reg_clk]
  # Unselected scan input, no hold requirement outside shift
  set_false_path -hold -from [get_ports {scan_in[0]}] -to [get_clocks reg_clk]
  # Chain 0's exit from reg_clk through its lockup latch, unselected outside shift
  set_max_delay 943 -ignore_clock_latency -from [get_cells scan_lockup_0] -to [get_clocks clk]
  # Unselected scan input, no hold requirement outside shift
  set_false_path -hold -from [get_cells scan_lockup_0] -to [get_clocks clk]
}
