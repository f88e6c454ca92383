-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/pcv_clock_gate.sv
rtl/pcv_cmax.sv
rtl/pcv_cordic_vec.sv
rtl/pcv_cordic_rot.sv
rtl/pcv_multiplier.sv
rtl/pcv_divider.sv
rtl/pcv_refgen.sv
tests/unit/refgen_tb.sv
