# Top clock tree

source flow/vpf_top/setup.tcl

# The tree is built for skew alone (-no_timing), with no skew on purpose (-max_skew 0),
# and timing repair keeps it. Built to spend skew on the data paths within 25 ps, and
# repair left free to change it, the top's registers spread over 75 ps at SS before
# routing and up to 72 ps across its slices' pins; built this way, over 39 ps.
set flow(clock_skew) 0

flow_load_modes groute

# The platform prices clock wires at 51 ohm/um; the trunk runs on M5 and up, with 19 or less.
set_wire_rc -clock -layer M5

# One tree from clk down the spine to the slices' clk pins and the top's registers.
# The tree builder counts each slice's insertion delay from its view, which is not the
# arrival at the slice's registers that talk across its pins: each slice is delayed
# below by the arrival measured in the slice.
clock_tree_synthesis -root_buf $flow(clock_buffer) -buf_list $flow(clock_buffer) -max_skew $flow(clock_skew) -no_timing

flow_scan_order_by_leaf
detailed_placement
estimate_parasitics -placement
flow_read_modes_again

# Each slice's registers across its pins should see the clock midway between the
# earliest and the latest of the top's registers across them: the pin's arrival plus
# the slice's own insertion to them.
source flow/vpf_top/clock_balance.tcl
flow_balance_block_clocks [flow_block_offsets] {} clock_blocks_balance.rpt
detailed_placement
estimate_parasitics -placement
flow_read_modes_again

# latency at each slice's clk pin, with the slice's insertion delay beyond it
proc flow_report_block_clocks { stage } {
  global flow
  set out [open [flow_report_file ${stage}_blocks.rpt] w]
  foreach block $flow(blocks) {
    foreach inst [flow_insts_of $block] {
      set pin [get_pins [$inst getName]/clk]
      foreach scene { ss ff } {
        with_output_to_variable text { report_arrival -scene $scene -digits 1 $pin }
        puts $out "[$inst getName] $scene"
        puts $out $text
      }
    }
  }
  close $out
}
flow_report_block_clocks clock_tree
flow_report_corners clock_tree

flow_repair_clocked clock
