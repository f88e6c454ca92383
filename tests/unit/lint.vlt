// ----------------------------------------------------------------------------
// lint.vlt : lint waivers for the RTL units
// ----------------------------------------------------------------------------

`verilator_config

// Kit cell and SRAM models are not ours
lint_off -file "*/libs.ref/*"

// The synchronized resets also appear in the disable conditions of the
// assertions, which Verilator counts as synchronous use. No flop uses them so.
lint_off -rule SYNCASYNCNET -file "*/rtl/*"

// The edge times of the clock-edge assertions are stored with blocking
// assignments, so that they are set before any flop of the edge updates
lint_off -rule BLKSEQ -file "*/rtl/*" -match "*edge_time*"
