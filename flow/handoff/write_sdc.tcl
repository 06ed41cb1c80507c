# Hand-off constraints of one mode and corner
#
# Runs in openroad from the repository's root with these variables:
#   FLOW_DIR         the level's build folder
#   HANDOFF_BLOCK    vpf_slice or vpf_top
#   HANDOFF_DEF      the level's final DEF
#   HANDOFF_VIEWS    the slice's views folder of the same state (top only)
#   HANDOFF_LIBS     the hand-off's libraries of the corner, the slice's view too for the top
#   HANDOFF_SPEF     the hand-off's parasitics
#   HANDOFF_SDC      the committed constraints of the mode
#   HANDOFF_STATE    pre_eco or post_eco
#   HANDOFF_MODE     func or shift
#   HANDOFF_CORNER   SS, TT or FF
#   HANDOFF_OUT      the SDC to write
# The committed SDC counts each port budget from the clock pin of a reference register,
# which the sign-off installation's helper picks on the built tree at the corner of the
# session, as in sign-off's timing, one session a corner. This session reads it so and
# writes what the timer holds, with each such budget as a plain figure.

source flow/$::env(HANDOFF_BLOCK)/setup.tcl
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set def $::env(HANDOFF_DEF)
set out_file $::env(HANDOFF_OUT)

# read libraries, layout and parasitics
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
foreach lef [flow_platform_lefs] { read_lef $lef }
foreach block [flow_blocks] { read_lef $::env(HANDOFF_VIEWS)/$block.lef }
read_def $def
read_spef $::env(HANDOFF_SPEF)

# read constraints on the built tree
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] { set_propagated_clock $clock }

# write what the timer holds
set raw $out_file.raw
write_sdc -no_timestamp -digits 6 $raw
set in [open $raw]
set lines [split [string trimright [read $in] \n] \n]
close $in
file delete $raw

# The clock's arrival at a reference pin, early or late, from its ideal rising edge, in
# the units of the written file. The timer reads a reference pin's arrival on the side
# of the delay: late for -max, early for -min, at inputs and outputs alike.
proc handoff_arrival { clock pin side } {
  sta::redirect_string_begin
  report_arrival -digits 6 [get_pins $pin]
  set text [sta::redirect_string_end]
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    error "handoff: no rising arrival of $clock at $pin: $text"
  }
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  return [expr { ($side eq "early" ? $early : $late) - $edge }]
}

# resolve reference pins into figures
set resolved 0
set written {}
foreach line $lines {
  if { [regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $line \
          -> direction value before pin after] } {
    if { ![regexp { -(min|max)( |$)} " $before$after" -> bound] } {
      error "handoff: a port delay without -min or -max: $line"
    }
    if { ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $before -> clock] } {
      error "handoff: a port delay without its clock: $line"
    }
    set side [expr { $bound eq "max" ? "late" : "early" }]
    set arrival [handoff_arrival $clock $pin $side]
    set figure [expr { $direction eq "input" ? $value + $arrival : $value - $arrival }]
    lappend written [format "set_%s_delay %.3f %s%s" $direction $figure $before $after]
    incr resolved
  } elseif { [regexp {^# (generated-by|libraries):} $line] } {
    # the writer's own notes name the session's tool and corner files
    continue
  } else {
    lappend written $line
  }
}
if { !$resolved } { error "handoff: no port delay with a reference pin in $sdc" }

# refuse anything that needs the sign-off installation
foreach line $written {
  if { [regexp {reference_pin|/opt/|^\s*(source|proc|namespace|package)\s} $line] } {
    error "handoff: the written constraints still hold: $line"
  }
}

# write with a header naming the source
set out [open $out_file w]
puts $out "# Hand-off constraints of $flow(block), $::env(HANDOFF_STATE), mode $::env(HANDOFF_MODE), corner $corner"
puts $out "#"
puts $out "# Written from $sdc"
puts $out "# on $def"
puts $out "# by flow/handoff/write_sdc.tcl (make handoff); do not edit: the committed constraints"
puts $out "# are the source. Each port delay is a figure from the clock's ideal edge: the committed"
puts $out "# budget plus (inputs) or minus (outputs) the clock's arrival at its reference register"
puts $out "# at this corner, late for -max and early for -min. Units: ps and fF. Clocks propagate."
puts $out "set_operating_conditions -analysis_type on_chip_variation"
puts $out [join $written \n]
close $out
puts "handoff: wrote $out_file, $resolved port delays resolved"
