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

# Limit data transitions to the cells' characterized range. Every table of the kit's
# standard cells runs from 5 to 320 ps of input transition, as does each library's
# default limit but the SIMPLE libraries' 4000 ps, which lies beyond their own tables;
# above 320 ps the timer would extrapolate delays. The SRAM's tables end at 227 ps, its
# library's default limit, which the timer applies to its outputs only.
set_max_transition 320 [current_design]

# Limit clock transitions to 10% of the period, the usual bound for a sharp edge:
# 71 ps at 714 ps, a fifth of each 357 ps phase, and inside the tables' lower half.
set_max_transition -clock_path 71 [get_clocks clk]

# No capacitance limit of the design's own: each cell output's max_capacitance in the
# libraries is the top of its own load table, and the timer already applies it.

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# port groups
set west_inputs [get_ports {hs_wr_data* hs_wr_ctx* hs_wr_page* hs_wr_pslot* hs_wr_first hs_wr_last hs_wr_crc*}]
set west_outputs [get_ports {hs_rd_data* hs_rd_ctx* hs_rd_slot* hs_rd_off* hs_rd_rebuilt}]
set east_inputs [get_ports {ch_rd_data* ch_rd_ctx* ch_rd_slot* ch_rd_off* ch_rd_open ch_rd_fwd ch_rd_acc}]
set east_outputs [get_ports {ch_wr_data* ch_wr_ctx* ch_wr_slot* ch_wr_off* ch_wr_parity ch_wr_crc_err}]
set control_inputs [get_ports {hs_wr_valid hs_rd_ready ch_wr_ready ch_rd_valid cfg_*}]
set control_outputs [get_ports {hs_wr_ready hs_rd_valid sts_*}]
set east_control_outputs [get_ports {ch_rd_ready ch_wr_valid}]

# budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Data ports have their registers beside the pins. The slice keeps 234 ps of each
# cycle for an input: its buffer, a short wire, a skid buffer's mux, the hold buffers
# that a minimum delay of 0 needs at FF and the register's setup. An output keeps
# 274 ps: the clock to output, the buffer, and on the east edge the hold buffers that
# its 30 ps of extra hold needs. Either allows the port registers' clock to lie up to
# 30 ps from the mean. The rest of the cycle is the top's.
set_input_delay {*}$outside -max 480 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 440 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs
set_input_delay {*}$outside -max 480 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 440 $east_outputs

# Handshakes, configuration and status keep 314 ps. A ready enables every register of
# its port (about 80), a valid or ready output passes the reset gate from the one
# reset synchronizer, and configuration and status reach the context table.
set_input_delay {*}$outside -max 400 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 400 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
set_output_delay {*}$outside -max 400 $east_control_outputs

# The codec's hold time is zero at the top's pins, but the top's tree brings its own
# registers up to 30 ps ahead of the slice's, so the slice's channel outputs hold 30 ps
# longer than the codec needs. Hold at the inputs is the top's to mend, where the
# slice's view gives it.
set_output_delay {*}$outside -min -30 $east_outputs
set_output_delay {*}$outside -min -30 $east_control_outputs

# The scan chains carry no functional data in this mode, where scan_en holds them,
# so their ports are only bounded by one period; the shift mode gives them budgets.
set_max_delay 714 -from [get_ports scan_in*]
set_max_delay 714 -to [get_ports scan_out*]

# rst_n is asserted asynchronously. It reaches the reset synchronizer and, through the
# reset gates, hs_wr_ready, ch_rd_ready, hs_rd_valid and ch_wr_valid, so it is bounded
# by one period instead of a port budget, and has no hold check.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The lockup latches between leaves of the tree carry only shift data, which scan_en
# holds out of this mode: each drives only scan inputs, and the layout's netlist is
# proved equal to the RTL with scan_en at 0. The path through them is bounded by one
# period and has no hold check; the shift mode times it. They exist from the clock
# tree on.
if { [llength [get_pins -quiet scan_lockup_leaf_*/Q]] } {
  set_max_delay 714 -ignore_clock_latency -through [get_pins scan_lockup_leaf_*/Q]
  set_false_path -hold -through [get_pins scan_lockup_leaf_*/Q]
}
