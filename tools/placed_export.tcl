# run by laypnr, with PLACED_ODB, PLACED_DEF and PLACED_NETLIST set
read_db $::env(PLACED_ODB)
write_def $::env(PLACED_DEF)

# The chains' outputs exist only in the layout, so they are left out of the
# copy that is compared with the RTL.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}
write_verilog $::env(PLACED_NETLIST)
