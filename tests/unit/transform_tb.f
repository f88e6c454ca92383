-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
../../rtl/pcv_clock_gate.sv
-v $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
../../rtl/pcv_sram_256x32.sv
../../rtl/pcv_sram_512x32.sv
../../rtl/pcv_round.sv
../../rtl/pcv_bfly.sv
../../rtl/pcv_twiddle.sv
../../rtl/pcv_seq.sv
../../rtl/pcv_xbar_rd.sv
../../rtl/pcv_xbar_wr.sv
../../rtl/pcv_transform.sv
transform_tb.sv
