# Slices of the compact die (release 1.5), and thin rows under the strap
# pairs over the whole core height

source [file join [file dirname [info script]] slices.tcl]

# The strip east of u_acc_hi has rows up to the north edge. Its strap
# columns take the same 20% rows as the band's, which also keeps the spare
# islands 0.7 um clear of them there.
set core_top [expr {round($plan::core_y1 * $plan::dbu)}]
foreach pair $pairs {
    lassign $pair left right
    set blockage [odb::dbBlockage_create $plan::block [expr {$left - $margin}] $band_top [expr {$right + $margin}] $core_top]
    $blockage setSoft
    $blockage setMaxDensity 20.0
}
