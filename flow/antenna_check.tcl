# ------------------------------------------------------------------------------
# antenna_check.tcl : antenna rules on the routed DEF, by the open tools
# ------------------------------------------------------------------------------

# The router's own antenna check passes long met3 runs into SRAM input pins
# that this check counts in full, so the routed layout is read back from its
# DEF and judged here.
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(SRAM_LEFS) { read_lef $lef }
read_def $env(ROUTED_DEF)

check_antennas -report_file $env(ANTENNA_REPORT)
