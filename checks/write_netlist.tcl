read_db $::env(IN_DB)

# ports taken off keep their nets as wires
foreach pattern $::env(REMOVE_PORTS) {
    foreach port [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$port getName]]} { odb::dbBTerm_destroy $port }
    }
}

write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUT_NETLIST)
