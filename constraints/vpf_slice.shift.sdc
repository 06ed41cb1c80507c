# Slice scan shift mode, in ps and fF

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is on in this mode.
set_case_analysis 1 [get_ports scan_en]
# test_mode holds the synchronized resets inactive during shift.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it takes 10% on its own delays.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Limit data transitions to the cells' characterized range. Every table of the kit's
# standard cells runs from 5 to 320 ps of input transition, as does each library's
# default limit but the SIMPLE libraries' 4000 ps, which lies beyond their own tables;
# above 320 ps the timer would extrapolate delays. The SRAM's tables end at 227 ps, its
# library's default limit, which the timer applies to its outputs only.
set_max_transition 320 [current_design]

# Limit clock transitions to those of the functional mode, 71 ps: 10% of the 10 ns
# shift period would be 1000 ps, beyond the tables' 320 ps, so the period bounds
# nothing here. The tree is the functional one, and the chains' short register-to-register
# paths need its sharp edges for hold.
set_max_transition -clock_path 71 [get_clocks clk]

# No capacitance limit of the design's own: each cell output's max_capacitance in the
# libraries is the top of its own load table, and the timer already applies it.

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# every data port, a quarter of the period outside
set data_inputs [get_ports {hs_wr_valid hs_wr_data* hs_wr_ctx* hs_wr_page* hs_wr_pslot* hs_wr_first hs_wr_last hs_wr_crc* hs_rd_ready cfg_* ch_wr_ready ch_rd_valid ch_rd_data* ch_rd_ctx* ch_rd_slot* ch_rd_off* ch_rd_open ch_rd_fwd ch_rd_acc scan_in*}]
set data_outputs [get_ports {hs_wr_ready hs_rd_valid hs_rd_data* hs_rd_ctx* hs_rd_slot* hs_rd_off* hs_rd_rebuilt sts_* ch_rd_ready ch_wr_valid ch_wr_data* ch_wr_ctx* ch_wr_slot* ch_wr_off* ch_wr_parity ch_wr_crc_err scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2500 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# rst_n is asserted asynchronously and only reaches the reset synchronizer here, since
# test_mode holds the synchronized reset inactive. It is bounded by one period instead
# of a port budget, and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
