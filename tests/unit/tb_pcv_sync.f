../../rtl/pcv_sync.sv
tb_pcv_sync.sv
