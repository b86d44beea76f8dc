source $::env(BLOCK_FLOW)/setup.tcl

# SCAN FLOP SWAP
# Every plain flop becomes the kit's scan flop of the same drive and Vt. The
# scan data input stays open until stitching after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match ICG* $name]} { continue }
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    if {[$master isSequential]} { lappend left "[$inst getName] ($name)" }
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan flop for $name."
  }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $left]} {
  utl::error FLW 902 "Sequential cells without a scan twin: [join $left {, }]"
}
utl::info FLW 903 "Swapped $swapped flops to scan flops."
