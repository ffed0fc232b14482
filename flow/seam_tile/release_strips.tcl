# Hold buffer strips

# Remove the half-density strips beside the memory pins before the first
# legalization. Global placement has kept them half free for hold buffers,
# which is all they are for. Kept, they fail the placement check on the end
# caps and spares that stand in them, and kept soft they make a DEF that
# OpenROAD's reader refuses (PARTIAL with SOFT).
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
