read_db $::env(DB)

# PHYSICAL CELLS
# Fill, decap, tap and end cells carry no logic and have no model in the cell libraries, so they are
# left out of the netlist.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
            lappend physical_cells [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_cells $::env(NETLIST)
