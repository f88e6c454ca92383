rtl/pcv_cmax.sv
rtl/pcv_capture.sv
tests/unit/capture_tb.sv
