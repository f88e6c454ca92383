# ------------------------------------------------------------------------------
# images.tcl : placed layout and congestion pictures
# ------------------------------------------------------------------------------

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(SRAM_LEFS) { read_lef $lef }
read_def $env(PLACED_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# About 1500 pixels across the die, where the viewer still draws cells
set um_per_pixel [expr {([$die xMax] - [$die xMin]) / double($dbu) / 1500.0}]

# The grid hides the cells, and this session's copy of the layout can lose it
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
save_image -resolution $um_per_pixel [file normalize $env(IMAGES_DIR)/placed.png]
