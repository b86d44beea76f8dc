# Deliberate test fault: 2,500 unconnected buffers are added to a copy of the
# partition, which puts it 6.8% above its planned 36,300 cells as placed. The
# targets check must report the partition's cells.
read_db $::env(FAULT_SOURCE_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 2500} {incr index} {
  odb::dbInst_create $block $master fault_extra_$index
}
write_db $::env(FAULT_ODB)
