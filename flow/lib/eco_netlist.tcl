# FUNCTIONAL ECO NETLIST
# The fan-in cones of the registers whose next state changes are copied from
# the revision's synthesized netlist into the routed database, and the gates
# left dead are removed. New cells are placed at the centre of their
# connections, unlegalized and unrouted. SIU_ECO_START is the routed
# database, SIU_ECO_BASE_NETLIST the netlist synthesized for it,
# SIU_ECO_NETLIST a synthesis of the revision, SIU_ECO_MATCH further options
# of the matcher and SIU_ECO_OUT the database to write. The nets whose pins
# changed go to a .nets file beside it.
read_db $::env(SIU_ECO_START)
set block [ord::get_db_block]
set out $::env(SIU_ECO_OUT)
set stem [file rootname $out]

# DATABASE DUMP
# One line per instance, pin, port and master pin, for the matcher.
set dump [open $stem.layout w]
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $dump [join [list I [$inst getName] [$master getName] [$box xMin] [$box yMin] \
    [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]] \t]
  dict set masters [$master getName] $master
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    puts $dump [join [list P [$inst getName] [[$iterm getMTerm] getName] [$net getName]] \t]
  }
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    puts $dump [join [list M $name [$mterm getName] [$mterm getIoType]] \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} { continue }
  puts $dump [join [list B [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}] [$bterm getIoType]] \t]
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { puts $dump "C\t[$net getName]" }
}
set core [$block getCoreArea]
puts $dump "U\t[$block getDbUnitsPerMicron]"
puts $dump [join [list A [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \t]
close $dump

# MATCH
# The kit's standard cell views give the cell functions. Macros and blocks
# are left out, since their pins come from the database.
set liberty {}
foreach lib [expr {[info exists ::env(SIU_ECO_LIBERTY)] ? $::env(SIU_ECO_LIBERTY) : $::env(LIB_FILES)}] {
  if {[string match *asap7sc7p5t* [file tail $lib]]} { lappend liberty $lib }
}

# Pairs that simulation finds equal are proved by Yosys in the miter folder.
set matcher [file join $::env(SIU_ROOT) scripts eco_cones.py]
set jobs [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 3}]
file mkdir $stem.miters
set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}]
if {[catch {exec python3 $matcher --base $::env(SIU_ECO_BASE_NETLIST) --revised $::env(SIU_ECO_NETLIST) \
    --layout $stem.layout --liberty {*}$liberty --edits $stem.edits.tcl --work $stem.miters --jobs $jobs \
    --dont-use {*}$dont_use {*}[expr {[info exists ::env(SIU_ECO_MATCH)] ? $::env(SIU_ECO_MATCH) : {}}] 2>@1} report]} {
  utl::error FLW 980 "Netlist match failed: $report"
}
puts $report

# EDITS
source $::env(SIU_FLOW)/lib/eco.tcl

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

source $stem.edits.tcl

set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}

# Nets left with no pin go with the cells that held them.
set nets {}
foreach name [lsort [dict keys $::eco::changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  lappend nets $name
}

# RESULTS
set stream [open $stem.nets w]
puts $stream [join $nets \n]
close $stream
write_db $out
utl::info FLW 982 "ECO netlist: $::eco::added cells added, $::eco::removed removed, $resized resized, [llength $nets] nets changed."
