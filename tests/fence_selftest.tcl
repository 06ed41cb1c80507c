# Fence pattern selftest

source flow/lib/top.tcl
read_db $::env(FENCE_DB)

# a list whose every pattern matches
set found [flow_insts_named { u_regfile.* u_rot_table.* }]
puts "fence selftest: u_regfile.* and u_rot_table.* match [llength $found] instances outside a fence"
if { ![llength $found] } { error "fence selftest: the live patterns matched nothing" }

# one dead pattern among live ones must fail, and be named
set dead {u_regfile.no_such_register*}
if { ![catch { flow_insts_named [list u_regfile.* $dead] } message] } {
  error "fence selftest: a list with the dead pattern $dead passed"
}
if { [string first $dead $message] < 0 } { error "fence selftest: the error does not name $dead: $message" }
puts "fence selftest: the dead pattern failed as it must ($message)"
puts "1 passed, 0 failed"
