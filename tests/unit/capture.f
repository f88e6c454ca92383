-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/pcv_clock_gate.sv
rtl/pcv_cmax.sv
rtl/pcv_capture.sv
tests/unit/capture_tb.sv
