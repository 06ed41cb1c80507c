# Netlist of a stage for the equivalence check

# EQUIV_DB: the stage's database; EQUIV_NETLIST: the netlist as laid out;
# EQUIV_CHECKED: the copy that is checked, without the ports of EQUIV_REMOVE_PORTS
foreach name { EQUIV_DB EQUIV_NETLIST EQUIV_CHECKED EQUIV_REMOVE_PORTS } {
  if { ![info exists ::env($name)] } { error "equiv_netlist.tcl needs $name" }
}
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# leave out the cells without a signal pin: taps, fill and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni { POWER GROUND } } { incr signals }
    }
    if { !$signals } { lappend physical [$master getName] }
  }
}
set left_out 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $physical } { incr left_out }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
puts "equiv: wrote $::env(EQUIV_NETLIST) without $left_out physical cells"

# The scan outputs are left out of the check: the chains are stitched in the layout
# alone. The database is not saved, so the ports go from this session only, and the
# port nets' dont_touch, which would refuse that, is lifted here too.
foreach net [$block getNets] { $net setDoNotTouch 0 }
set removed 0
foreach port $::env(EQUIV_REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if { ![string match $port [$bterm getName]] && ![string match "$port\\\[*\\\]" [$bterm getName]] } continue
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if { [llength $::env(EQUIV_REMOVE_PORTS)] && !$removed } {
  error "equiv: no port of $::env(EQUIV_REMOVE_PORTS)"
}
write_verilog -remove_cells $physical $::env(EQUIV_CHECKED)
puts "equiv: wrote $::env(EQUIV_CHECKED) without $removed port bits of $::env(EQUIV_REMOVE_PORTS)"
