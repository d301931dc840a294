# Deliberate bad input for scripts/check_spares.tcl: a copy of a database
# with spares in use (TXE_SPARES_USED) in which input A of the first such
# NOR2 goes back to its group's tie net (openroad; TXE_ODB names the
# database, TXE_FAULT_ODB the copy to write).
# Expected: in use but still on the tie net
read_db $::env(TXE_ODB)
set block [ord::get_db_block]

if {![info exists ::env(TXE_SPARES_USED)]} {
  puts "spare_used_tied: TXE_SPARES_USED names no spare in use"
  exit 1
}
set names [lsort -dictionary [lsearch -all -inline $::env(TXE_SPARES_USED) "spare_*_nor2_*"]]
if {[llength $names] == 0} {
  puts "spare_used_tied: no NOR2 spare in use"
  exit 1
}
set spare [$block findInst [lindex $names 0]]
regexp {^spare_([a-z]+[0-9]+)_} [$spare getName] -> group
set tie [$block findNet spare_${group}_tielo]
set input [$spare findITerm A]
puts "spare_used_tied: [$spare getName]/A moved from [[$input getNet] getName] to [$tie getName]"
$spare setDoNotTouch 0
$tie setDoNotTouch 0
$input disconnect
$input connect $tie
$spare setDoNotTouch 1
$tie setDoNotTouch 1
write_db $::env(TXE_FAULT_ODB)
