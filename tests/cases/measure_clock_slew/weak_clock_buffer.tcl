# Clock tree with one leaf buffer weakened

# read the layout
read_db $::env(CASE_INPUT)
set db [ord::get_db]

# find the clock net with the most loads
set busiest ""
set most 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" } continue
  set loads [expr { [llength [$net getITerms]] - 1 }]
  if { $loads > $most } {
    set busiest $net
    set most $loads
  }
}
if { $busiest eq "" } { error "no clock net in $::env(CASE_INPUT)" }

# Give its driver the smallest buffer of the same threshold voltage; the wires stay as
# they are, so the extracted load is the same.
foreach iterm [$busiest getITerms] {
  if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
}
set master [[$driver getMaster] getName]
set weak [regsub {^BUFx[0-9]+f?_} $master BUFx2_]
if { $weak eq $master || [$db findMaster $weak] eq "NULL" } { error "no weaker buffer than $master" }
$driver swapMaster [$db findMaster $weak]
puts "case: [$driver getName] on [$busiest getName] ($most loads) from $master to $weak"

write_db $::env(CASE_OUTPUT)
