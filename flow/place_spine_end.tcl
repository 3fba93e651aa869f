foreach blockage $::spine_blockages {
    odb::dbBlockage_destroy $blockage
}
