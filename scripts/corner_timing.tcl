# ------------------------------------------------------------------------------
# corner_timing.tcl : setup and hold of the laid-out level at one corner and mode
# ------------------------------------------------------------------------------

# One corner and one mode a session: the corner's own library and its own
# extraction rules, so that no delay of another corner enters, as in the
# sign-off command's own timing. The SRAMs have a typical view only, which
# the constraints derate.

set out $env(REPORT_DIR)
file mkdir $out
set name "$env(CORNER)_$env(MODE)"

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(SRAM_LEFS) { read_lef $lef }
read_liberty $env(CELL_LIB)
foreach lib $env(SRAM_LIBS) { read_liberty $lib }
read_db $env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $env(MODE_SDC)
extract_parasitics -ext_model_file $env(RCX_RULES) {*}$::env(EXTRACT_ARGS)

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $out/$name.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $out/$name.hold.rpt

set figures [open $out/$name.txt w]
puts $figures [format "corner %s mode %s setup %.3f hold %.3f rules %s library %s" \
    $env(CORNER) $env(MODE) [sta::worst_slack -max] [sta::worst_slack -min] \
    [file tail $env(RCX_RULES)] [file tail $env(CELL_LIB)]]
close $figures
