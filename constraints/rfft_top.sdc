# Times in ps, loads in fF. SIGNOFF_MODE selects func (default) or shift.

if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# clk, the core
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# hclk, the AHB-Lite fabric
if {$mode eq "shift"} {
  create_clock -name hclk -period 10000 [get_ports hclk]
} else {
  create_clock -name hclk -period 2500 [get_ports hclk]
}
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 75 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
if {$mode eq "shift"} {
  # Shift mode holds scan_en high, so only the chains are timed, at 100 MHz on both clocks.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional mode holds scan_en low, so the scan flops' SI arcs and the clock gates' test pins stay quiet.
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads at the die edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# interfaces
set ingest [get_ports {ing_valid[*] ing_data[*] ing_first[*] ing_chan[*] ing_frame_end[*]}]
set noc_inputs [get_ports {noc_req_valid noc_req_lane[*] noc_req_tile noc_req_chan[*] noc_req_bin[*] noc_req_last noc_req_tag[*] noc_rsp_ready}]
set noc_outputs [get_ports {noc_req_ready noc_rsp_valid noc_rsp_data[*] noc_rsp_lane[*] noc_rsp_tag[*] noc_rsp_error}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set interrupts [get_ports {irq_tile irq_error}]
# chains 0 to 33 shift on clk and chain 34 on hclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set fabric_scan_in [get_ports {scan_in[34]}]
set fabric_scan_out [get_ports {scan_out[34]}]

source /opt/signoff/sdc.tcl
set at_core [at_mean_arrival clk]
set at_fabric [at_mean_arrival hclk]

# front-end receiver, west edge
set_input_delay {*}$at_core -max 400 $ingest
set_input_delay {*}$at_core -min 0 $ingest

# network-on-chip requests and stream, east edge
set_input_delay {*}$at_core -max 450 $noc_inputs
set_input_delay {*}$at_core -min 0 $noc_inputs
set_output_delay {*}$at_core -max 450 $noc_outputs
set_output_delay {*}$at_core -min 0 $noc_outputs

# AHB-Lite and interrupts, south edge
set_input_delay {*}$at_fabric -max 1250 $ahb_inputs
set_input_delay {*}$at_fabric -min 0 $ahb_inputs
set_output_delay {*}$at_fabric -max 1250 [concat $ahb_outputs $interrupts]
set_output_delay {*}$at_fabric -min 0 [concat $ahb_outputs $interrupts]

# scan chains, south edge
# The tester takes 4 ns of each 10 ns shift cycle outside the die. In functional mode the chains carry no data,
# so their ports keep only a nominal 100 ps outside, to stay constrained without crossing the die in one cycle.
if {$mode eq "shift"} {
  set scan_outside 4000
} else {
  set scan_outside 100
}
set_input_delay {*}$at_core -max $scan_outside $core_scan_in
set_input_delay {*}$at_core -min 0 $core_scan_in
set_output_delay {*}$at_core -max $scan_outside $core_scan_out
set_output_delay {*}$at_core -min 0 $core_scan_out
set_input_delay {*}$at_fabric -max $scan_outside $fabric_scan_in
set_input_delay {*}$at_fabric -min 0 $fabric_scan_in
set_output_delay {*}$at_fabric -max $scan_outside $fabric_scan_out
set_output_delay {*}$at_fabric -min 0 $fabric_scan_out

# resets
# rst_n and hresetn are asynchronous to both clocks and enter only reset synchronizers, whose second stage settles them.
# Their paths keep a bound of one core period, taken from the pin alone, and no hold check.
set_input_delay {*}$at_core 0 [get_ports rst_n]
set_input_delay {*}$at_fabric 0 [get_ports hresetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# clock crossings
# Requests, acknowledges and reset copies between clk and hclk pass only through two-stage synchronizers. Each
# crossing is bounded to one core period from the launching register, so a level is stable at the far side well
# within the synchronizer's first cycle, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
