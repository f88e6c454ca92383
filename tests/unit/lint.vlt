// ----------------------------------------------------------------------------
// lint.vlt : lint waivers for the RTL units
// ----------------------------------------------------------------------------

`verilator_config

// Kit cell and SRAM models are not ours
lint_off -file "*/libs.ref/*"

// The synchronized resets also appear in the disable conditions of the
// assertions, which Verilator counts as synchronous use. No flop uses them so.
lint_off -rule SYNCASYNCNET -file "*/rtl/*"
