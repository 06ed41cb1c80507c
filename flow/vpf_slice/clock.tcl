# Slice clock tree

source flow/vpf_slice/setup.tcl

# Registers on port paths must stay within 30 ps of the mean arrival.
set flow(clock_buffer) BUFx12_ASAP7_75t_L
set flow(clock_skew) 25

flow_load_modes groute

# The platform prices clock wires at 51 ohm/um; the tree runs on M4 and M5, which have 20.
set_wire_rc -clock -layer M5

# The SRAMs would get a macro tree of their own, clocked apart from the registers that
# feed and read them. Their clock pins leave the net while the tree is built.
set block [ord::get_db_block]
set rams [flow_insts_of $flow(ram)]
foreach inst $rams { [$inst findITerm clk] disconnect }
puts "clock: [llength $rams] SRAM clock pins taken off the net"

# a tree of BUFx12 within the skew bound
clock_tree_synthesis -root_buf $flow(clock_buffer) -buf_list $flow(clock_buffer) -max_skew $flow(clock_skew)

# whether a net comes from a clock port through buffers alone, clock gates barred
proc flow_reaches_clock_port { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return [llength [get_clocks -quiet [[lindex [$net getBTerms] 0] getName]]]
}

# buffers of the tree that clock registers, outside the clock gates
proc flow_leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } continue
    set net [[$inst findITerm Y] getNet]
    if { $net eq "NULL" } continue
    set registers 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
        incr registers
      }
    }
    if { $registers && [flow_reaches_clock_port [[$inst findITerm A] getNet]] } { lappend leaves $inst }
  }
  return $leaves
}

# Hang each SRAM on the register tree: a copy of the nearest leaf buffer outside the
# clock gates, beside the SRAM's clock pin and driven from that leaf's input, so that
# the SRAM is clocked with the registers that feed and read it.
set leaves [flow_leaf_buffers]
foreach inst $rams {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set nearest_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance < $nearest_distance } {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set name clock_ram_[$inst getId]
  set copy [odb::dbInst_create $block [$nearest getMaster] $name]
  [$copy findITerm A] connect [[$nearest findITerm A] getNet]
  # the net needs a name of its own: netlists keep cells and nets in one name space
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  $pin connect $net
  $copy setLocation [expr { round($x) }] [expr { round($y) }]
  $copy setPlacementStatus PLACED
  puts [format "clock: %s beside leaf %s, %.1f um from the pin" [$inst getName] [$nearest getName] [um $nearest_distance]]
}

# each chain ordered by leaf, with lockups between leaves
flow_scan_order_by_leaf $flow(lockup)
detailed_placement
estimate_parasitics -placement
flow_read_modes_again
flow_report_corners clock_tree

flow_repair_clocked clock
