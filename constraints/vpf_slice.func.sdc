# Slice functional mode, in ps and fF

# core clock
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]
# The synchronized resets follow rst_n in the functional mode.
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it takes 10% on its own delays.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# port groups
set west_inputs [get_ports {hs_wr_valid hs_wr_data* hs_wr_ctx* hs_wr_page* hs_wr_pslot* hs_wr_first hs_wr_last hs_wr_crc* hs_rd_ready cfg_*}]
set west_outputs [get_ports {hs_wr_ready hs_rd_valid hs_rd_data* hs_rd_ctx* hs_rd_slot* hs_rd_off* hs_rd_rebuilt sts_*}]
set east_inputs [get_ports {ch_wr_ready ch_rd_valid ch_rd_data* ch_rd_ctx* ch_rd_slot* ch_rd_off* ch_rd_open ch_rd_fwd ch_rd_acc}]
set east_outputs [get_ports {ch_rd_ready ch_wr_valid ch_wr_data* ch_wr_ctx* ch_wr_slot* ch_wr_off* ch_wr_parity ch_wr_crc_err}]

# budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west edge: leaves, configuration and status
set_input_delay {*}$outside -max 250 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 250 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# East edge: channel codec through the top's port strip. The codec's hold time is
# zero at the top's pins, but the top's tree brings its own registers up to 30 ps ahead
# of the slice's, so the slice's outputs hold 30 ps longer than the codec needs. Hold at
# the inputs is the top's to mend, where the slice's view gives it.
set_input_delay {*}$outside -max 320 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 320 $east_outputs
set_output_delay {*}$outside -min -30 $east_outputs

# The scan chains carry no functional data in this mode, where scan_en holds them,
# so their ports are only bounded by one period; the shift mode gives them budgets.
set_max_delay 714 -from [get_ports scan_in*]
set_max_delay 714 -to [get_ports scan_out*]

# rst_n is asserted asynchronously. It reaches the reset synchronizer and, through the
# reset gates, hs_wr_ready, ch_rd_ready, hs_rd_valid and ch_wr_valid, so it is bounded
# by one period instead of a port budget, and has no hold check.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
