# Top clock trunk and local trees

source flow/vpf_top/setup.tcl
source flow/vpf_top/clock_balance.tcl

flow_load_modes groute

# Clock wires are estimated on the layers that they route on. The trunk and the upper
# levels of the local trees route on M6 and M7 (flow(clock_layers)), which the
# estimate takes for them; the nets at the registers route on the signal layers,
# mostly M3 and M4 (about half their length in the release 1.0 layout, a quarter
# above them), which the estimate takes for every other clock net.
set_wire_rc -clock -layers $flow(clock_estimate_layers)

# The trunk runs in the spine's east part, west of the leaves' fences, on M6 and M7
# under a rule of twice their width and spacing. Its buffers are BUFx24 at most 120 um
# apart: BUFx12 every 85 um put the taps 323 to 351 ps after clk at SS, and every
# register of the top comes a slice's insertion delay after its tap, so the variation
# that port paths and crossing paths lose grows with the trunk's delay. At most 125 um
# apart, six buffers to a tap against nine, the branch point drove four runs of 120 um
# and its loads' clock slew reached 100.6 ps at SS, over the 71 ps limit; the host and
# APB runs now start at buffers of their own.
set block [ord::get_db_block]
set slice_west [tcl::mathfunc::min {*}[lmap inst [flow_insts_of $flow(slice)] { um [[$inst getBBox] xMin] }]]
set flow(trunk_x) [expr { $slice_west - 35.0 }]
set flow(trunk_step) 120.0
set flow(trunk_buffer) BUFx24_ASAP7_75t_L
set flow(trunk_rule) clock_trunk
set flow(trunk_layers) M6:M7
set flow(detour_step) 80.0
create_ndr -name $flow(trunk_rule) -width [list M1:M5 *1 $flow(trunk_layers) *2 M8:Pad *1] \
  -spacing [list M1:M5 *1 $flow(trunk_layers) *2 M8:Pad *1]

# find the clock's sinks
set port [$block findBTerm clk]
set clock [$port getNet]
set sinks [lmap iterm [$clock getITerms] { if { [$iterm isInputSignal] } { set iterm } else continue }]
puts "clock: [llength $sinks] pins on clk"

# place a tap level with each slice
set taps {}
foreach inst [flow_insts_of $flow(slice)] {
  set box [$inst getBBox]
  set name [flow_tap_name $inst]
  set tap_y [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2.0 }]
  set tap_of([$inst getName]) $name
  set place($name) [list $flow(trunk_x) $tap_y]
  lappend taps [list $name $tap_y]
}
set taps [lsort -real -index 1 $taps]

# The host tap stands among the clock's registers west of the trunk within the host
# ports' span of the clock port's height; the APB tap among the pclk registers of the
# APB bridge, whose clk registers are around them.
set port_box [$port getBBox]
set port_y [expr { ([um [$port_box yMin]] + [um [$port_box yMax]]) / 2.0 }]
set port_x [expr { ([um [$port_box xMin]] + [um [$port_box xMax]]) / 2.0 + $flow(halo) }]
set host_places {}
foreach sink $sinks {
  lassign [$sink getAvgXY] - x y
  set y_off [expr { [um $y] - $port_y }]
  if { [um $x] < $flow(trunk_x) && $y_off >= [lindex $flow(host_fence_span) 0] && $y_off <= [lindex $flow(host_fence_span) 1] } {
    lappend host_places [list [um $x] [um $y]]
  }
}
set apb_places {}
foreach iterm [[[$block findBTerm pclk] getNet] getITerms] {
  if { ![$iterm isInputSignal] } continue
  lassign [$iterm getAvgXY] - x y
  lappend apb_places [list [um $x] [um $y]]
}
foreach { name places } [list clock_tap_host $host_places clock_tap_apb $apb_places] {
  if { ![llength $places] } { error "clock: no register for $name" }
  set sum_x 0.0
  set sum_y 0.0
  foreach xy $places {
    set sum_x [expr { $sum_x + [lindex $xy 0] }]
    set sum_y [expr { $sum_y + [lindex $xy 1] }]
  }
  set place($name) [list [expr { $sum_x / [llength $places] }] [expr { $sum_y / [llength $places] }]]
  puts [format "clock: %s at %.1f %.1f um among %d registers" $name {*}$place($name) [llength $places]]
}

# Each slice's clk pin, the top's registers across its pins and the clock gates above
# them hang on its tap; registers that talk with several slices and all others on
# the nearest tap.
set tap_of_sink [dict create]
set partner_taps [dict create]
foreach inst [flow_insts_of $flow(slice)] {
  set tap $tap_of([$inst getName])
  dict set tap_of_sink [$inst findITerm clk] $tap
  set flow(partners,[$inst getName]) [flow_block_partners $inst]
  foreach clocks [dict values $flow(partners,[$inst getName])] {
    foreach pin $clocks {
      set register [$block findInst [regsub {/CLK$} $pin {}]]
      set sink [flow_clock_sink_on [$register findITerm CLK] $clock]
      if { $sink ne "" } { dict set partner_taps $sink $tap 1 }
    }
  }
}
dict for {sink found} $partner_taps {
  if { [dict size $found] == 1 } { dict set tap_of_sink $sink [lindex [dict keys $found] 0] }
}
set partners [dict size $tap_of_sink]
foreach sink $sinks {
  if { [dict exists $tap_of_sink $sink] } continue
  lassign [$sink getAvgXY] - x y
  set best ""
  foreach name [array names place] {
    lassign $place($name) tap_x tap_y
    set distance [expr { hypot([um $x] - $tap_x, [um $y] - $tap_y) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
      dict set tap_of_sink $sink $name
    }
  }
}
puts "clock: [expr { $partners - [llength $taps] }] sinks across the slices' pins on their slices' taps, [expr { [dict size $tap_of_sink] - $partners }] on the nearest tap"

# Build the trunk: a root buffer beside the port, and from it three buffers in the
# trunk's column level with the port. Two of them start the branches north and south to
# the slices' taps. The third drives two more, from which runs of the branches' length
# go to the host and APB taps. One buffer at the branch point driving both 80 um
# branch runs and the host's and APB's buffers gave the first southern trunk buffer
# 69.8 ps of clock slew at SS on sign-off's extraction, against the 71 ps limit; runs
# with buffers 100 to 118 um apart read up to 67 ps, so the host's and APB's runs have
# theirs at most flow(detour_step) apart. Hung from the root, these two took chains
# of delay buffers for the trunk's length, whose delay falls at FF far more than the
# trunk's wires do: at FF their registers came 100 ps before the slices' taps'. Hung
# from the nearest slice tap, the host's registers came 46 ps after the slices' at SS,
# and every other tree was delayed to them.
set root [flow_clock_buffer_at clock_root $port_x $port_y $clock $flow(trunk_buffer)]
set spine [flow_trunk_run clock_trunk $root $port_x $port_y $flow(trunk_x) $port_y]
set tap_nets [flow_trunk_branch clock_trunk_ $root $flow(trunk_x) $port_y $taps 1]
set branch_length [tcl::mathfunc::max {*}[lmap tap $taps { expr { abs([lindex $tap 1] - $port_y) } }]]
foreach name { clock_tap_host clock_tap_apb } {
  dict set tap_nets $name [flow_trunk_detour $name $spine $flow(trunk_x) $port_y {*}$place($name) $branch_length]
}
dict for {name net} $tap_nets { puts "clock: $name on [$net getName]" }

# Hang the sinks on their taps. A slice's clk pin stays on its tap's net, and the top's
# sinks go below a buffer of their own, the root of their local tree, so that they
# can be delayed apart from the slice: the slice's registers come its insertion
# delay (about 230 ps at SS) after its pin.
set local_roots [dict create]
dict for {name net} $tap_nets {
  lassign $place($name) x y
  dict set local_roots $name [flow_clock_buffer_at ${name}_local [expr { $x + $flow(halo) }] $y $net]
}
dict for {sink name} $tap_of_sink {
  if { [[$sink getInst] getMaster] eq [[ord::get_db] findMaster $flow(slice)] } {
    flow_move_pins [list $sink] [dict get $tap_nets $name]
  } else {
    flow_move_pins [list $sink] [dict get $local_roots $name]
  }
}

# One local tree below each clock gate first, and pclk's tree, then one below each
# root, built for skew alone with no skew on purpose, so that timing repair keeps
# them. The builder leaves the nets behind clock gates alone unless they are named,
# and balances a gate against the rest of its tree only by the tree found behind it.
set gated_nets [list [[[$block findBTerm pclk] getNet] getName]]
set root_nets {}
foreach net [dict values $local_roots] {
  lappend root_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } { lappend gated_nets [[[$inst findITerm GCLK] getNet] getName] }
  }
}
# The builder aims at the SDC's clock limit only at the registers, and the buffers above
# the rotation table's clock gates saw 76 ps at SS against 71. Its limit on the whole
# tree leaves 16 ps of that for the kit update's added capacitance. That limit did not
# hold on the long wires of the gated trees, whose registers spread along the spine:
# one buffer's 100 um run to a leaf buffer read 75.5 ps at SS, so their buffers stand at
# most flow(gated_tree_step) apart. The same holds for the trees below the roots: the
# first buffer of slice 0's tree drove 203 um of wire to buffers 110 um away, which
# read 72.3 ps at SS on sign-off's extraction.
configure_cts_characterization -max_slew 55
clock_tree_synthesis -clk_nets $gated_nets -root_buf $flow(clock_buffer) -buf_list $flow(clock_buffer) -max_skew 0 -no_timing \
  -distance_between_buffers $flow(gated_tree_step)
clock_tree_synthesis -clk_nets $root_nets -root_buf $flow(clock_buffer) -buf_list $flow(clock_buffer) -max_skew 0 -no_timing \
  -distance_between_buffers $flow(gated_tree_step)

flow_scan_order_by_leaf
detailed_placement
estimate_parasitics -placement
flow_read_modes_again

# Every local tree is delayed at its root until its flip-flops come with the latest
# slice's registers, its clk pin's arrival plus the slice's mean insertion. Below a
# slice's tap the mean is taken over the top's registers across its pins, against
# which the slice is balanced next.
set insertion [flow_block_insertion $flow(views) $flow(slice)]
set target 0.0
foreach inst [flow_insts_of $flow(slice)] {
  set target [expr { max($target, [flow_clock_arrival [$inst getName]/clk ss] + [lindex [dict get $insertion *] 0]) }]
}
puts [format "clock: the latest slice's registers at %.1f ps at SS" $target]
flow_balance_taps [flow_tap_roots] $target [flow_tap_members]
detailed_placement
estimate_parasitics -placement
flow_read_modes_again

# Each slice's registers across its pins should see the clock midway between the
# earliest and the latest of the top's registers across them: the pin's arrival plus
# the slice's own insertion to them.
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
