# Fault: placement blockages removed

foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
