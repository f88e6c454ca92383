-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
../../rtl/pcv_clock_gate.sv
-v $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
../../rtl/pcv_sync.sv
../../rtl/pcv_reset_sync.sv
../../rtl/pcv_bridge_reset_sync.sv
../../rtl/pcv_sram_256x32.sv
../../rtl/pcv_apb.sv
../../rtl/pcv_cdc_bridge.sv
../../rtl/pcv_core_regs.sv
tb_pcv_regs.sv
