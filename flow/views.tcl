# ------------------------------------------------------------------------------
# views.tcl : kit views, wire values and stage saving
# ------------------------------------------------------------------------------

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(SRAM_LEFS) { read_lef $lef }

read_liberty $env(CELL_LIB_SLOW)
foreach lib $env(SRAM_LIBS) { read_liberty $lib }

proc read_wire_values {} {
    source $::env(RC_SETTINGS)
}

proc save_stage {folder name} {
    file mkdir $folder
    write_db  $folder/$name.odb
    write_def $folder/$name.def
    puts "saved $folder/$name"
}
