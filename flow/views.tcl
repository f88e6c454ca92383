# ------------------------------------------------------------------------------
# views.tcl : kit views, wire values and stage saving
# ------------------------------------------------------------------------------

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(SRAM_LEFS) { read_lef $lef }

# Stages behind the clock tree time setup at the slow corner and hold at the
# fast one. The SRAMs have a typical view only, which serves both.
if {[info exists env(CELL_LIB_FAST)]} {
    define_corners slow fast
    read_liberty -corner slow $env(CELL_LIB_SLOW)
    read_liberty -corner fast $env(CELL_LIB_FAST)
    foreach lib $env(SRAM_LIBS) {
        read_liberty -corner slow $lib
        read_liberty -corner fast $lib
    }
} else {
    read_liberty $env(CELL_LIB_SLOW)
    foreach lib $env(SRAM_LIBS) { read_liberty $lib }
}

# Cells that the layout must not add either: and2_0 breaks rule npc.2
# beside some neighbours.
set_dont_use $::dont_use_cells

# Arguments of the hold repair that are the place-and-route tool's own
# (tools/tools.mk)
set hold_repair_args {}
if {[info exists env(HOLD_REPAIR_ARGS)]} { set hold_repair_args $env(HOLD_REPAIR_ARGS) }

proc read_wire_values {} {
    source $::env(RC_SETTINGS)
}

proc save_stage {folder name} {
    file mkdir $folder
    write_db  $folder/$name.odb
    write_def $folder/$name.def
    puts "saved $folder/$name"
}
