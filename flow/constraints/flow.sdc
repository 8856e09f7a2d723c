# Implementation constraints

# This file stands alone because the flow copies it into its results folder before reading it.

# Core and APB clocks
set clk_period 7.142
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Keep pclk on the APB registers and the reset synchronisers in use.
# scan_en stays free, so that the shift paths between scan flops get hold repair.
set_case_analysis 0 [get_ports scan_mode]

# Clock drivers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]

# Encoder stream drivers and loads
set encoder_inputs [get_ports {enc_tdata* enc_tuser* enc_tvalid enc_tlast}]
set encoder_outputs [get_ports enc_tready]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $encoder_inputs
set_load 0.010 $encoder_outputs

# Frame builder drivers and loads
set frame_inputs [get_ports fb_req]
set frame_outputs [get_ports {fb_avail fb_valid* fb_i* fb_q* fb_sob fb_eob fb_channel*}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $frame_inputs
set_load 0.010 $frame_outputs

# APB drivers and loads
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $apb_inputs
set_load 0.010 $apb_outputs

# Test and reset drivers and loads
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set reset_inputs [get_ports {rst_n presetn}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_in* scan_en scan_mode}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $reset_inputs
set_load 0.010 $scan_outputs

# Measure the port reference once drivers, loads and case analysis are set
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival pclk]

# Encoder stream budget
set_input_delay {*}$core_arrival -max 3.6 $encoder_inputs
set_input_delay {*}$core_arrival -min 0.0 $encoder_inputs
set_output_delay {*}$core_arrival -max 3.6 $encoder_outputs
set_output_delay {*}$core_arrival -min 0.0 $encoder_outputs

# Frame builder budget
set_input_delay {*}$core_arrival -max 2.9 $frame_inputs
set_input_delay {*}$core_arrival -min 0.0 $frame_inputs
set_output_delay {*}$core_arrival -max 2.9 $frame_outputs
set_output_delay {*}$core_arrival -min 0.0 $frame_outputs

# APB budget
set_input_delay {*}$apb_arrival -max 9.0 $apb_inputs
set_input_delay {*}$apb_arrival -min 0.0 $apb_inputs
set_output_delay {*}$apb_arrival -max 9.0 $apb_outputs
set_output_delay {*}$apb_arrival -min 0.0 $apb_outputs

# The tester times scan data from the clk pin, so the flow repairs the chain ends against the pin.
# A zero budget at 7.142 ns is stricter than the 8 ns budget at the 20 ns shift clock.
set_input_delay -clock clk -max 0.0 $scan_inputs
set_input_delay -clock clk -min 0.0 $scan_inputs
set_output_delay -clock clk -max 0.0 $scan_outputs
set_output_delay -clock clk -min 0.0 $scan_outputs

# scan_en only changes between shift and capture, with idle tester cycles around it
set_input_delay {*}$core_arrival -max 0.0 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_en]

# scan_en is low in function, and in scan mode the APB registers and their clock gates take
# the test clock from clk through the clock mux. Its paths to pclk endpoints therefore exist
# only in scan mode, where the shift and capture constraints time them on clk.
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]

# Chains of shift group 3 link APB and core registers through their scan data pins. Such a
# link carries data only in shift, where both ends take clk, so it is cut between the clocks.
# The scan flops replace the plain ones at the floorplan, so synthesis finds no such pins.
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data_pins] > 0} {
  set_false_path -from [get_clocks pclk] -through $scan_data_pins -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -through $scan_data_pins -to [get_clocks pclk]
}

# Find the handshake synchronisers and the held transfer registers
set core_sync_inputs [get_pins -hierarchical {*request_sync*first_stage*/D *apb_reset_sync*first_stage*/D}]
set apb_sync_inputs [get_pins -hierarchical {*ack_sync*first_stage*/D *core_reset_sync*first_stage*/D}]
set request_registers [get_cells -hierarchical {*request_addr* *request_write* *request_data*}]
set response_registers [get_cells -hierarchical *response_data*]

# Bound the toggles and reset flags into the synchronisers' first stages to one core period
set_max_delay 7.0 -ignore_clock_latency -to $core_sync_inputs
set_max_delay 7.0 -ignore_clock_latency -to $apb_sync_inputs
# A synchroniser input changes at any time, so it has no hold requirement
set_false_path -hold -to $core_sync_inputs
set_false_path -hold -to $apb_sync_inputs

# Bound the held request and response words, which stay still while the other side reads them
# The core reads the request word at the third core edge after the toggle's first stage, so
# its bound is two core periods less margin (crossings.tcl gives the derivation).
set_max_delay 14.0 -ignore_clock_latency -from $request_registers -to [get_clocks clk]
set_max_delay 7.0 -ignore_clock_latency -from $response_registers -to [get_clocks pclk]
# Held words cannot change while sampled, so they need no hold check
set_false_path -hold -from $request_registers -to [get_clocks clk]
set_false_path -hold -from $response_registers -to [get_clocks pclk]

# Bound the raw reset pins, which only reach the reset synchronisers' first stages
set_max_delay 7.0 -ignore_clock_latency -from $reset_inputs
# A reset synchroniser takes the raw release at any time
set_false_path -hold -from $reset_inputs
