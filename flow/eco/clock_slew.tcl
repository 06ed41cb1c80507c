# ECO clock-path slew on the kit's wires
#
# The raised capacitance can take a clock buffer's input over the constraints' clock-path
# limit where the tree's wire to it is long: on the top's layout of the kit update the
# first southern trunk buffer, 80 um from the branch point on a route that jogs between
# the spine's via stacks, read 73.4 ps against 71 ps. Each such buffer moves a quarter of
# the way toward its driver, which shortens the wire that ends at it and lengthens the
# one that it drives. The moves go to ECO_DIR/clock_moves.txt, one "name x y" a line in
# um, and the route stage makes them before it routes the buffers' nets again.

source flow/eco/common.tcl
eco_load_modes legal
eco_threads
eco_extract
set block [ord::get_db_block]

# pins over their slew limit, as the timer's own check reports them
redirect_string_begin
report_check_types -max_slew -violators
set text [redirect_string_end]

set moves {}
foreach line [split $text \n] {
  if { ![regexp {^\s*(\S+)/(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> inst_name pin_name limit slew slack] } continue
  set inst [$block findInst [string map { \\ {} } $inst_name]]
  if { $inst eq "NULL" } continue
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "CLOCK" } continue
  if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
    puts "eco: clock pin $inst_name/$pin_name at $slew ps over $limit ps is not a buffer's; it stays"
    continue
  }
  set driver [flow_driver_of $net]
  if { $driver eq "" } continue

  # a quarter of the way from the buffer toward its driver
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  set new_x [expr { [um $x] + 0.25 * ([um $driver_x] - [um $x]) }]
  set new_y [expr { [um $y] + 0.25 * ([um $driver_y] - [um $y]) }]
  puts [format "eco: clock buffer %s input slew %.1f ps, limit %.1f ps: moves from (%.2f, %.2f) to (%.2f, %.2f) toward %s" \
    [$inst getName] $slew $limit [um $x] [um $y] $new_x $new_y [$driver getName]]
  lappend moves [list [$inst getName] $new_x $new_y]
}

set out [open $eco(dir)/clock_moves.txt w]
foreach move $moves { puts $out [join $move " "] }
close $out
puts "eco: [llength $moves] clock buffers move for their input slew; see $eco(dir)/clock_moves.txt"
