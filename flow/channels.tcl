# channel blockages soft from the resize step on
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}
