# The scan input of one flop in the middle of a chain loses its net.
read_db $::env(CHECK_SOURCE_ODB)
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL"} { lappend flops $inst }
}
set victim [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] [expr {[llength $flops] / 2}]]
[$victim findITerm SI] disconnect
puts "scan input of [$victim getName] disconnected"
write_db $::env(CHECK_FAULT_ODB)
