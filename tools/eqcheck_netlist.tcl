# Netlist of a layout database for the equivalence check, without the scan
# outputs, which the RTL ties to 0. Environment: ODB_FILE, NETLIST_FILE

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 8} {
    error "eqcheck_netlist: $removed scan outputs, not 8"
}

write_verilog $::env(NETLIST_FILE)
