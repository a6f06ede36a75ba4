# Times in ps, loads in fF. SIGNOFF_MODE selects func (default) or shift.

if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# clk
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs take 10% each way.
set memories [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# scan enable
if {$mode eq "shift"} {
  # Shift mode holds scan_en high, so only the chains are timed, at 100 MHz.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional mode holds scan_en low, so the scan flops' SI arcs and the clock gates' test pins stay quiet.
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads, a lane pin beside a register of the top
# The lane's timing views leave the driver out, because the top times its own drivers into them.
if {![info exists ::env(LANE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# interfaces
set reset [get_ports rst_n]
set ingest [get_ports {ing_valid ing_data[*] ing_first ing_chan[*] ing_frame_end}]
set read_requests [get_ports {dma_req_valid dma_req_tile dma_req_chan[*] dma_req_bin[*] dma_req_last}]
set read_request_ready [get_ports dma_req_ready]
set read_responses [get_ports {dma_rsp_valid dma_rsp_data[*] dma_rsp_last dma_rsp_error}]
set read_response_ready [get_ports dma_rsp_ready]
set configuration_in [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set configuration_out [get_ports {cfg_done cfg_rdata[*]}]
set sequencer [get_ports {seq_tile_done seq_error}]
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

# boundary budgets
source /opt/signoff/sdc.tcl
set at_registers [at_mean_arrival clk]

# The lane keeps 350 ps of each boundary path and the top takes 650 ps, both counted from the register clock.
# In shift mode the top's wires and the tester take 2 ns of the 10 ns cycle.
# The scan ports carry data only in shift mode but keep a budget in both, so that every port is constrained.
if {$mode eq "shift"} {
  set outside 2000
} else {
  set outside 650
}
foreach inputs [list $reset $ingest $read_requests $read_response_ready $configuration_in $scan_in] {
  set_input_delay {*}$at_registers -max $outside $inputs
  set_input_delay {*}$at_registers -min 0 $inputs
}
foreach outputs [list $read_request_ready $read_responses $configuration_out $sequencer $scan_out] {
  set_output_delay {*}$at_registers -max $outside $outputs
  set_output_delay {*}$at_registers -min 0 $outputs
}
