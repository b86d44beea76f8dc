set limit 0.25

# SLVT_LIMIT can only lower the limit. The fault run of make targets sets it
# under every level's share to see the check fail.
if {[info exists ::env(SLVT_LIMIT)]} {
  if {![string is double -strict $::env(SLVT_LIMIT)] || $::env(SLVT_LIMIT) >= $limit} {
    utl::error FLW 941 "SLVT_LIMIT $::env(SLVT_LIMIT) is not below the specification's 25%."
  }
  set limit $::env(SLVT_LIMIT)
}

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $database

# CELLS BY THRESHOLD VOLTAGE
# Taps, fillers and decaps are physical only and are left out of the count.
set counts {L 0 R 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { continue }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    utl::error FLW 940 "Cell $name has no threshold voltage suffix."
  }
  dict incr counts $vt
  incr total
}

puts "Cells by threshold voltage in $database"
foreach {vt label} {L LVT R RVT SL SLVT} {
  puts [format "  %-5s %7d  %5.1f%%" $label [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "SLVT share %.1f%% of %d cells, limit %.0f%%" [expr {100 * $share}] $total [expr {100 * $limit}]]
if {$share > $limit} {
  puts "SLVT SHARE FAILED"
  exit 1
}
