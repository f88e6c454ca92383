rtl/pcv_cmax.sv
rtl/pcv_cordic_vec.sv
rtl/pcv_cordic_rot.sv
rtl/pcv_multiplier.sv
rtl/pcv_divider.sv
rtl/pcv_refgen.sv
tests/unit/refgen_tb.sv
