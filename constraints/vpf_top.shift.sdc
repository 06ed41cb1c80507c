# vpf_top scan shift mode (ps, fF)

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Scan shift is on in this mode.
set_case_analysis 1 [get_ports scan_en]
# test_mode holds the synchronized resets inactive during shift.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Limit data transitions to the cells' characterized range. Every table of the kit's
# standard cells runs from 5 to 320 ps of input transition, as does each library's
# default limit but the SIMPLE libraries' 4000 ps, which lies beyond their own tables;
# above 320 ps the timer would extrapolate delays.
set_max_transition 320 [current_design]

# Limit clock transitions to those of the functional mode, 71 ps: 10% of the 10 ns
# shift period would be 1000 ps, beyond the tables' 320 ps, so the period bounds
# nothing here. The trees are the functional ones, and the chains' short
# register-to-register paths need their sharp edges for hold.
set_max_transition -clock_path 71 [get_clocks {clk pclk}]

# No capacitance limit of the design's own: each cell output's max_capacitance in the
# libraries is the top of its own load table, and the timer already applies it.

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# every data port, a quarter of the period outside, on the clock of its registers
set core_inputs [get_ports {host_wr_valid host_wr_data* host_wr_chan* host_wr_ctx* host_wr_page* host_wr_first host_wr_last host_wr_crc* host_rd_ready ch_wr_ready* ch_rd_valid* ch_rd_data* ch_rd_ctx* ch_rd_slot* ch_rd_off* ch_rd_open* ch_rd_fwd* ch_rd_acc* scan_in*}]
set core_outputs [get_ports {host_wr_ready host_rd_valid host_rd_data* host_rd_chan* host_rd_ctx* host_rd_slot* host_rd_off* host_rd_rebuilt ch_rd_ready* ch_wr_valid* ch_wr_data* ch_wr_ctx* ch_wr_slot* ch_wr_off* ch_wr_parity* ch_wr_crc_err* scan_out*}]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$core_outside -max 2500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# rst_n and presetn are asserted asynchronously and only reach the reset synchronizers
# here, since test_mode holds the synchronized resets inactive. They are bounded by one
# period instead of a port budget, and have no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The crossings between clk and pclk are those of the functional mode: the APB request
# into its two-stage synchronizer, the held request words, the acknowledge, interrupt
# and core reset into theirs, and the held response words. Each is bounded by one shift
# period and has no hold check. The chains' own crossings, through the lockup latches
# into SI, keep theirs.
# APB request into its synchronizer
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_pins u_regfile.u_req_sync.stage1*/D]
set_false_path -hold -from [get_clocks pclk] -to [get_pins u_regfile.u_req_sync.stage1*/D]

# held request words, taken behind the synchronized request
set request_words [get_cells {u_apb_bridge.req_addr* u_apb_bridge.req_write* u_apb_bridge.req_wdata* u_apb_bridge.req_strb*}]
set_max_delay 10000 -ignore_clock_latency -from $request_words -to [get_clocks clk]
set_false_path -hold -from $request_words -to [get_clocks clk]

# acknowledge, interrupt and core reset into their synchronizers
set apb_synchronizers [get_pins {u_apb_bridge.u_ack_sync.stage1*/D u_apb_bridge.u_irq_sync.stage1*/D u_apb_bridge.u_core_rst_sync.stage1*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $apb_synchronizers
set_false_path -hold -from [get_clocks clk] -to $apb_synchronizers

# held response words, taken behind the synchronized acknowledge
set response_words [get_cells {u_regfile.ack_rdata* u_regfile.ack_error*}]
set_max_delay 10000 -ignore_clock_latency -from $response_words -to [get_clocks pclk]
set_false_path -hold -from $response_words -to [get_clocks pclk]
