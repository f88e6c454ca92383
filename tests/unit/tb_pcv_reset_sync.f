../../rtl/pcv_reset_sync.sv
tb_pcv_reset_sync.sv
