# DEF of a layout database

# The soft and partial blockages at the channel mouths have no DEF form that
# a reader takes; only a picture (KEEP_BLOCKAGES) keeps them.
read_db $::env(DATABASE)
if {![info exists ::env(KEEP_BLOCKAGES)]} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
}
write_def $::env(DEF)
