# ------------------------------------------------------------------------------
# placed_netlist.tcl : Verilog netlist of a placed layout
# ------------------------------------------------------------------------------

# A database of the router, or a DEF with its LEF views
if {[info exists env(PLACED_DEF)]} {
    read_lef $env(TECH_LEF)
    read_lef $env(CELL_LEF)
    foreach lef $env(SRAM_LEFS) { read_lef $lef }
    read_def $env(PLACED_DEF)
} else {
    read_db $env(PLACED_DB)
}

# Taps, fill and decap carry no logic and have no timing model
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}
                || [string match *__tapvpwrvgnd_* $name] || [string match *__fill_* $name]
                || [string match *__decap_* $name]} {
            lappend physical_only $name
        }
    }
}

write_verilog -remove_cells $physical_only $env(PLACED_NETLIST)
