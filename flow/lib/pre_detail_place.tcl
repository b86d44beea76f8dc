# HOLD BUFFER ROOM
# Partial blockages only steer global placement. The legalizer treats every
# blockage that is not soft as hard, which would leave the row ends inside
# them out of any row, so they are removed before legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# SUPPLIES OF NEW CELLS
# Port buffers and repair buffers come without supply connections.
global_connect
