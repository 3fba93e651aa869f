odb::dbBlockage_destroy $::spine_blockage
