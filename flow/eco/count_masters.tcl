# Instances of each master in a database
#
# ECO_DB names the database and ECO_COUNTS the file that gets one 'master count' a line.

read_db $::env(ECO_DB)

# count every instance by its master
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict incr counts [[$inst getMaster] getName] }

set out [open $::env(ECO_COUNTS) w]
foreach master [lsort [dict keys $counts]] { puts $out "$master [dict get $counts $master]" }
close $out
puts "count: [dict size $counts] masters, [llength [[ord::get_db_block] getInsts]] instances in $::env(ECO_DB); see $::env(ECO_COUNTS)"
