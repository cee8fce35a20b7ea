# Netlist of a layout database for the equivalence check

# The scan outputs are taken off, as they are off the reference. Taps have no
# function and are left out.
read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
