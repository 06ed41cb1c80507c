# Bad copies of a routed slice for the port net check

# PIN_NETS_CHANGE names the change, made to a copy of PIN_NETS_BASE written as
# PIN_NETS_COPY:
#   move         the instance PIN_NETS_INSTANCE 30 um further into the die
#   extra_gate   a new BUFx2 beside PIN_NETS_INSTANCE, its input on the net of PIN_NETS_PORT
#   weak_driver  the instance PIN_NETS_INSTANCE swapped to HB1xp67 (x0.67 drive)
#   unrouted     the wire of the net of PIN_NETS_PORT removed
#   no_wires     every wire removed

proc stop { text } {
  puts "bad_copy: ERROR $text"
  exit 1
}

set change $::env(PIN_NETS_CHANGE)
set base $::env(PIN_NETS_BASE)
set copy $::env(PIN_NETS_COPY)
if { ![file readable $base] } { stop "cannot read $base" }
read_db $base
set db [ord::get_db]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# the instance and the port that the change names
set inst NULL
if { [info exists ::env(PIN_NETS_INSTANCE)] } {
  set inst [$block findInst $::env(PIN_NETS_INSTANCE)]
  if { $inst eq "NULL" } { stop "no instance $::env(PIN_NETS_INSTANCE)" }
}
set port_net NULL
if { [info exists ::env(PIN_NETS_PORT)] } {
  set bterm [$block findBTerm $::env(PIN_NETS_PORT)]
  if { $bterm eq "NULL" } { stop "no port $::env(PIN_NETS_PORT)" }
  set port_net [$bterm getNet]
}

# the flow keeps repairs off the port cells and their nets; the bad copies may change them
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach cell [$block getInsts] { $cell setDoNotTouch 0 }

switch $change {
  move {
    # 30 um towards the middle of the die, across the edge of the port's pin
    set die [$block getDieArea]
    lassign [$inst getLocation] x y
    set step [expr { 30 * $units }]
    set pin_box [[$block findBTerm $::env(PIN_NETS_PORT)] getBBox]
    if { [$pin_box xMin] <= [$die xMin] || [$pin_box xMax] >= [$die xMax] } {
      set x [expr { $x < ([$die xMin] + [$die xMax]) / 2 ? $x + $step : $x - $step }]
    } else {
      set y [expr { $y < ([$die yMin] + [$die yMax]) / 2 ? $y + $step : $y - $step }]
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    puts "bad_copy: moved [$inst getName] to ([expr { double($x) / $units }], [expr { double($y) / $units }]) um"
  }
  extra_gate {
    set master [$db findMaster BUFx2_ASAP7_75t_R]
    if { $master eq "NULL" } { stop "no master BUFx2_ASAP7_75t_R" }
    set extra [odb::dbInst_create $block $master pin_nets_extra_gate]
    lassign [$inst getLocation] x y
    $extra setLocation $x $y
    $extra setPlacementStatus PLACED
    [$extra findITerm A] connect $port_net
    puts "bad_copy: pin_nets_extra_gate/A joins net [$port_net getName] of port $::env(PIN_NETS_PORT)"
  }
  weak_driver {
    set master [$db findMaster HB1xp67_ASAP7_75t_R]
    if { $master eq "NULL" } { stop "no master HB1xp67_ASAP7_75t_R" }
    set old [[$inst getMaster] getName]
    if { ![$inst swapMaster $master] } { stop "cannot swap [$inst getName] from $old" }
    puts "bad_copy: [$inst getName] swapped from $old to HB1xp67_ASAP7_75t_R"
  }
  unrouted {
    set wire [$port_net getWire]
    if { $wire eq "NULL" } { stop "net [$port_net getName] has no wire" }
    odb::dbWire_destroy $wire
    puts "bad_copy: removed the wire of net [$port_net getName]"
  }
  no_wires {
    set removed 0
    foreach net [$block getNets] {
      set wire [$net getWire]
      if { $wire eq "NULL" } continue
      odb::dbWire_destroy $wire
      incr removed
    }
    puts "bad_copy: removed the wires of $removed nets"
  }
  default {
    stop "unknown change $change"
  }
}

write_db $copy
puts "bad_copy: wrote $copy"
