# Before the final database, DEF and report

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# Take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Placement blockages have done their work. Those at the channel mouths are
# soft and partial at once, which DEF can't state.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
