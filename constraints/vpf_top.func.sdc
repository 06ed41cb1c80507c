# vpf_top functional mode (ps, fF)

# core and APB clocks
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]
# The synchronized resets follow rst_n and presetn in the functional mode.
set_case_analysis 0 [get_ports test_mode]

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

# Limit clock transitions to 10% of the period, the usual bound for a sharp edge:
# 71 ps at 714 ps, a fifth of each 357 ps phase, and inside the tables' lower half.
# 10% of pclk's 10 ns would be 1000 ps, beyond the tables' 320 ps, so pclk takes clk's
# limit: its tree is built from the same buffers, and a slow edge only widens the spread
# of its registers' clock-to-output and hold.
set_max_transition -clock_path 71 [get_clocks {clk pclk}]

# No capacitance limit of the design's own: each cell output's max_capacitance in the
# libraries is the top of its own load table, and the timer already applies it.

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 2 [get_ports {ch_rd_ready* ch_wr_valid* ch_wr_data* ch_wr_ctx* ch_wr_slot* ch_wr_off* ch_wr_parity* ch_wr_crc_err*}]

# port groups
set host_inputs [get_ports {host_wr_valid host_wr_data* host_wr_chan* host_wr_ctx* host_wr_page* host_wr_first host_wr_last host_wr_crc* host_rd_ready}]
set host_outputs [get_ports {host_wr_ready host_rd_valid host_rd_data* host_rd_chan* host_rd_ctx* host_rd_slot* host_rd_off* host_rd_rebuilt}]
set channel_inputs [get_ports {ch_wr_ready* ch_rd_valid* ch_rd_data* ch_rd_ctx* ch_rd_slot* ch_rd_off* ch_rd_open* ch_rd_fwd* ch_rd_acc*}]
set channel_outputs [get_ports {ch_rd_ready* ch_wr_valid* ch_wr_data* ch_wr_ctx* ch_wr_slot* ch_wr_off* ch_wr_parity* ch_wr_crc_err*}]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

# budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# host ports, middle of the west edge
set_input_delay {*}$core_outside -max 357 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 357 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# channel ports, east edge beside each slice
set_input_delay {*}$core_outside -max 286 $channel_inputs
set_input_delay {*}$core_outside -min 0 $channel_inputs
set_output_delay {*}$core_outside -max 286 $channel_outputs
set_output_delay {*}$core_outside -min 0 $channel_outputs

# APB, north edge
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# The scan chains carry no functional data in this mode, where scan_en holds them,
# so their ports are only bounded by one period; the shift mode gives them budgets.
set_max_delay 714 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 714 -ignore_clock_latency -to [get_ports scan_out*]

# The lockup latches, which the scan stitching puts where a chain passes between clk
# and pclk, carry only shift data, which scan_en holds out of this mode. The crossing
# through them is only bounded by one clk period and has no hold check; the shift mode
# times it.
set_max_delay 714 -ignore_clock_latency -through [get_pins scan_lockup_*/Q]
set_false_path -hold -through [get_pins scan_lockup_*/Q]

# The APB request crosses into clk through a two-stage synchronizer in a four-phase
# handshake. It is bounded by one clk period and has no hold check.
set_max_delay 714 -ignore_clock_latency -from [get_clocks pclk] -to [get_pins u_regfile.u_req_sync.stage1*/D]
set_false_path -hold -from [get_clocks pclk] -to [get_pins u_regfile.u_req_sync.stage1*/D]

# The address, data and strobes of a request are held stable from before the request
# rises until its acknowledge has come back, so the register file never samples them
# while they change. They are bounded by one clk period and have no hold check.
set request_words [get_cells {u_apb_bridge.req_addr* u_apb_bridge.req_write* u_apb_bridge.req_wdata* u_apb_bridge.req_strb*}]
set_max_delay 714 -ignore_clock_latency -from $request_words -to [get_clocks clk]
set_false_path -hold -from $request_words -to [get_clocks clk]

# The acknowledge, the interrupt and the core reset cross into pclk through two-stage
# synchronizers. They are bounded by one clk period and have no hold check.
set apb_synchronizers [get_pins {u_apb_bridge.u_ack_sync.stage1*/D u_apb_bridge.u_irq_sync.stage1*/D u_apb_bridge.u_core_rst_sync.stage1*/D}]
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to $apb_synchronizers
set_false_path -hold -from [get_clocks clk] -to $apb_synchronizers

# The read data and error flag are held stable from before the acknowledge rises until
# the request has fallen, so the bridge never samples them while they change. They are
# bounded by one clk period and have no hold check.
set response_words [get_cells {u_regfile.ack_rdata* u_regfile.ack_error*}]
set_max_delay 714 -ignore_clock_latency -from $response_words -to [get_clocks pclk]
set_false_path -hold -from $response_words -to [get_clocks pclk]

# rst_n is asserted asynchronously. It reaches the reset synchronizers of the top and of
# each slice and, through the reset gates, host_wr_ready, host_rd_valid, ch_rd_ready and
# ch_wr_valid, so it is bounded by one clk period instead of a port budget, and has no
# hold check.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Of that period a slice keeps 264 ps from its rst_n pin to its own synchronizer (226 ps
# in its routed layout), so rst_n reaches each slice's pin within 450 ps.
set_max_delay 450 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {g_channel*/rst_n}]

# presetn is asserted asynchronously. It reaches the APB reset synchronizer and, through
# its reset gate, apb_pready, so it is bounded by one pclk period instead of a port
# budget, and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
