# Hold buffers of the top by class

# Counts the HB cells of a final database (HOLD_DB) by the first other cell or port that
# their chain reaches: a scan input, a register's D pin, logic, an output port (or the
# buffer beside it) or a slice pin.
read_db $::env(HOLD_DB)
set counts [dict create scan 0 data 0 logic 0 port 0 slice 0]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match HB* [[$inst getMaster] getName]] } continue
  set net [[$inst findITerm Y] getNet]
  set class logic

  # follow the chain to its end
  while { 1 } {
    set next ""
    if { [llength [$net getBTerms]] } {
      set class port
      break
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } { set next $iterm }
    }
    if { $next eq "" } break
    set master [[$next getInst] getMaster]
    if { [string match HB* [$master getName]] } {
      set net [[[$next getInst] findITerm Y] getNet]
      continue
    }
    set pin [[$next getMTerm] getName]
    set below [$next getInst]
    if { [string match BUF* [$master getName]] && [llength [[[$below findITerm Y] getNet] getBTerms]] } {
      set class port
    } elseif { [$master isBlock] } {
      set class slice
    } elseif { [string match SDFH* [$master getName]] && $pin eq "SI" } {
      set class scan
    } elseif { [regexp {^(SDFH|DFF)} [$master getName]] && $pin eq "D" } {
      set class data
    }
    break
  }
  dict incr counts $class
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "hold buffers: $total HB cells; [join [lmap {class count} $counts { format {%s %d} $class $count }] {, }]"
