# The partial blockages over the macro channels guide global placement only. The detailed placer
# takes them as full blockages and fails on the cells that global placement put there, so they
# are removed before it runs.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
