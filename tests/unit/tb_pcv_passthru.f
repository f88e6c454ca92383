-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
../../rtl/pcv_clock_gate.sv
../../rtl/pcv_reset_sync.sv
../../rtl/pcv_passthru.sv
tb_pcv_passthru.sv
