# ------------------------------------------------------------------------------
# pcv_top.toml : sign-off configuration of the pcv_top level
# ------------------------------------------------------------------------------

include = ["signoff/pcv_top.limits.toml", "signoff/pcv_top.$variant.toml"]
name    = "pcv_top-$variant"

[vars]
variant = "base"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==============================================================================
# SRAM macros
# ==============================================================================

# The run-time LEF copies add a gate area to every input pin, so that antenna
# repair and the antenna check see the nets into the macros.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The SRAM views set a 0.04 ns slew limit on address and mask pins, which no
# sky130_fd_sc_hd cell can drive. The SDC's 0.75 ns design limit binds them.
[[timing.macro_pin]]
name   = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM views' 0.04 ns slew limit is met by no cell of the library; the SDC's design limit applies"

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement; the functional mode holds scan_en and scan_mode at 0"

# ==============================================================================
# Unread inputs
# ==============================================================================

# Registers are 32 bits at word addresses, and the block grants every access
# whatever its protection type (interface, section 3).
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "word-addressed registers ignore the byte offset, and the block serves every protection type"

# ==============================================================================
# Clock-domain crossings (interface, section 6; specification, section 9)
# ==============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.ctrl_enable_q", "u_bridge.answer_toggle", "u_bridge.drained_q", "u_bridge.event_seen",
          "u_bridge.event_toggle", "u_bridge.request_toggle", "u_bridge.u_enable_sync.stage2"]
reason = "toggle handshake of the bridge, the enable and drained levels and the event toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.request_hold_write", "u_bridge.request_hold_wdata", "u_bridge.request_hold_strb",
          "u_bridge.request_hold_addr", "u_bridge.answer_rdata", "u_bridge.answer_error"]
reason = "request and answer words held still from before their toggle until after it has been synchronized, and loaded on the synchronized toggle"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_passthru.u_stage*_reset_sync.stage*"]
reason = "core reset, asserted at once and released through two-flop synchronizers in core_clk"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
reason = "APB reset, asserted at once and released through a two-flop synchronizer in apb_clk"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n", "core_rst_n"]
to     = ["u_port_reset_sync.stage1", "u_port_reset_sync.stage2"]
reason = "the OR of both resets, asserted at once only while both are low and released through a two-flop synchronizer in core_clk, clears the capture writer's pulse state at the port"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n", "core_rst_n"]
to     = ["u_bridge.u_apb_reset_sync.u_sync.stage1", "u_bridge.u_core_reset_sync.u_sync.stage1"]
reason = "the AND of both resets enters each half of the bridge through a two-flop synchronizer of that half's clock, on assertion as on release"
