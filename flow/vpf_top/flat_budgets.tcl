# Input budgets as flat timing reads them

# Flat timing counts an input's budget from the register nearest the mean clock arrival
# over every flip-flop, the slices' included, where the top's constraints count from the
# top's own flip-flops. On the layout of commit 1e54ece, extracted by sign-off, the mean
# at SS lay 7.4 ps later flat (609.3 ps, the slices' 56,448 flip-flops at 611.5 ps)
# than at the top (601.9 ps), and host inputs that met the top's budget by 2.0 ps missed
# flat timing by 6.2 ps. The ECO stages time clk's inputs this much later, so that
# their repair meets both readings. The flow's own extraction cannot give the figure:
# it puts the top's mean at 586.3 ps, and the slices' views put their insertion at
# 242.0 ps, where flat timing reads 248 to 250 ps.
set flow(flat_input_shift) 8

# The functional mode's maximum input delays of clk set again, flow(flat_input_shift)
# later, with the ports and budgets of the constraints' own lines
proc flow_flat_input_budgets {} {
  global flow
  set in [open $flow(sdc)]
  set lines [split [read $in] \n]
  close $in
  set_mode func
  set count 0
  foreach line $lines {
    if { [regexp {^\s*(source |set core_outside |set \w+_inputs )} $line] } {
      uplevel #0 $line
    } elseif { [regexp {^\s*set_input_delay \{\*\}\$core_outside -max ([0-9.]+) \$(\w+)\s*$} $line -> budget ports] } {
      set_input_delay {*}$::core_outside -max [expr { $budget + $flow(flat_input_shift) }] [set ::$ports]
      incr count
    }
  }
  if { !$count } { error "budgets: no maximum input delay of clk in $flow(sdc)" }
  set_scene ss
  puts "budgets: $count groups of clk's inputs timed $flow(flat_input_shift) ps later, as flat timing counts them"
}

# every later reading of the constraints in the session does the same
set flow(after_constraints) flow_flat_input_budgets
