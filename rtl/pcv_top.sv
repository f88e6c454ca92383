// ----------------------------------------------------------------------------
// pcv_top.sv : Cavaillon-PCV block top level
// ----------------------------------------------------------------------------

module pcv_top #(
  parameter int LANES = 4
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,

  // Samples
  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // Pass-through in
  input  logic         pt_in_valid,
  input  logic [7:0]   pt_in_side,
  input  logic [255:0] pt_in_data,

  // Pass-through out
  output logic         pt_out_valid,
  output logic [7:0]   pt_out_side,
  output logic [255:0] pt_out_data,

  // Results
  output logic [63:0]  res_data,
  output logic         res_valid,
  output logic         res_last,
  input  logic         res_ready,

  // APB4
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Interrupt
  output logic         irq,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);


  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  pcv_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  pcv_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_sync_n)
  );

  // The capture writer's record of a pulse at the port survives a core reset
  // alone and is cleared only while both resets are low.
  logic port_rst_n;
  logic port_rst_sync_n;

  assign port_rst_n = core_rst_n | apb_rst_n;

  pcv_reset_sync u_port_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (port_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (port_rst_sync_n)
  );

  // ==========================================================================
  // Register interface and clock-domain bridge
  // ==========================================================================

  logic        bridge_ready;
  logic        request_valid;
  logic        request_write;
  logic [8:0]  request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_strb;
  logic        response_valid;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        ctrl_enable;
  logic        status_enabled;
  logic        status_drained;
  logic        record_pulse;
  logic        discard_pulse;
  logic        answer_rst_n;

  pcv_apb #(
    .LANES (LANES)
  ) u_apb (
    .clk            (apb_clk),
    .rst_n          (apb_rst_sync_n),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .pstrb          (apb_pstrb),
    .pprot          (apb_pprot),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .irq            (irq),
    .bridge_ready   (bridge_ready),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_strb   (request_strb),
    .response_valid (response_valid),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .ctrl_enable    (ctrl_enable),
    .status_enabled (status_enabled),
    .status_drained (status_drained),
    .record_pulse   (record_pulse),
    .discard_pulse  (discard_pulse),
    .scan_mode      (scan_mode),
    .answer_rst_n   (answer_rst_n)
  );

  logic        access_rst_n;
  logic        access_valid;
  logic        access_write;
  logic [8:0]  access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        core_enable;
  logic        core_drained;
  logic        ev_record;
  logic        ev_discard;

  pcv_cdc_bridge u_bridge (
    .core_pin_rst_n (core_rst_n),
    .apb_pin_rst_n  (apb_rst_n),
    .scan_mode      (scan_mode),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_sync_n),
    .answer_rst_n   (answer_rst_n),
    .bridge_ready   (bridge_ready),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_strb   (request_strb),
    .response_valid (response_valid),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .ctrl_enable    (ctrl_enable),
    .status_enabled (status_enabled),
    .status_drained (status_drained),
    .record_pulse   (record_pulse),
    .discard_pulse  (discard_pulse),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .access_rst_n   (access_rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_strb    (access_strb),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .core_enable    (core_enable),
    .core_drained   (core_drained),
    .ev_record      (ev_record),
    .ev_discard     (ev_discard)
  );

  logic        setup_swap_iq;
  logic        setup_negate_q;
  logic        setup_fixed_ref;
  logic [31:0] setup_chirp_start;
  logic [31:0] setup_chirp_rate;
  logic        twl_en;
  logic        twl_we;
  logic [7:0]  twl_addr;
  logic [31:0] twl_wdata;
  logic [3:0]  twl_wmask;
  logic [31:0] twl_rdata;
  logic [31:0] fit_start;
  logic [31:0] fit_rate;

  pcv_core_regs u_core_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .table_rst_n       (access_rst_n),
    .scan_mode         (scan_mode),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_strb       (access_strb),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .core_enable       (core_enable),
    .core_drained      (core_drained),
    .ev_record         (ev_record),
    .ev_discard        (ev_discard),
    .fit_start         (fit_start),
    .fit_rate          (fit_rate),
    .setup_swap_iq     (setup_swap_iq),
    .setup_negate_q    (setup_negate_q),
    .setup_fixed_ref   (setup_fixed_ref),
    .setup_chirp_start (setup_chirp_start),
    .setup_chirp_rate  (setup_chirp_rate),
    .twl_en            (twl_en),
    .twl_we            (twl_we),
    .twl_addr          (twl_addr),
    .twl_wdata         (twl_wdata),
    .twl_wmask         (twl_wmask),
    .twl_rdata         (twl_rdata)
  );

  // ==========================================================================
  // Capture writer
  // ==========================================================================

  logic        cap_wr_en;
  logic        cap_wr_rec;
  logic [8:0]  cap_wr_addr;
  logic [31:0] cap_wr_data;
  logic        cap_done;
  logic        cap_rec;
  logic [9:0]  cap_len;
  logic        cap_trunc;
  logic [15:0] cap_max;
  logic        cap_idle;
  logic [1:0]  rec_free;

  pcv_capture u_capture (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .port_rst_n     (port_rst_sync_n),
    .scan_en        (scan_en),
    .enable         (core_enable),
    .setup_swap_iq  (setup_swap_iq),
    .setup_negate_q (setup_negate_q),
    .s_tdata        (s_axis_tdata),
    .s_tvalid       (s_axis_tvalid),
    .s_tlast        (s_axis_tlast),
    .s_tready       (s_axis_tready),
    .rec_free       (rec_free),
    .wr_en          (cap_wr_en),
    .wr_rec         (cap_wr_rec),
    .wr_addr        (cap_wr_addr),
    .wr_data        (cap_wr_data),
    .done           (cap_done),
    .done_rec       (cap_rec),
    .done_len       (cap_len),
    .done_trunc     (cap_trunc),
    .done_max       (cap_max),
    .ev_discard     (ev_discard),
    .idle           (cap_idle)
  );

  // ==========================================================================
  // Reference builder
  // ==========================================================================

  logic        rg_start;
  logic        rg_rec;
  logic [9:0]  rg_len;
  logic        rg_area;
  logic        rg_busy;
  logic        rg_rd_en;
  logic        rg_rd_rec;
  logic [8:0]  rg_rd_addr;
  logic [31:0] rg_rd_data;
  logic        rg_rec_done;
  logic        rg_wr_en;
  logic [1:0]  rg_wr_mem;
  logic [8:0]  rg_wr_addr;
  logic [31:0] rg_wr_data;
  logic        rg_done;
  logic [15:0] rg_wave_max;

  pcv_refgen u_refgen (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .start             (rg_start),
    .start_rec         (rg_rec),
    .start_len         (rg_len),
    .start_area        (rg_area),
    .setup_fixed_ref   (setup_fixed_ref),
    .setup_chirp_start (setup_chirp_start),
    .setup_chirp_rate  (setup_chirp_rate),
    .rd_en             (rg_rd_en),
    .rd_rec            (rg_rd_rec),
    .rd_addr           (rg_rd_addr),
    .rd_data           (rg_rd_data),
    .rec_done          (rg_rec_done),
    .wr_en             (rg_wr_en),
    .wr_mem            (rg_wr_mem),
    .wr_addr           (rg_wr_addr),
    .wr_data           (rg_wr_data),
    .done              (rg_done),
    .wave_max          (rg_wave_max),
    .fit_start         (fit_start),
    .fit_rate          (fit_rate),
    .busy              (rg_busy)
  );

  // ==========================================================================
  // Transform engine
  // ==========================================================================

  logic             ms_slot_ok;
  logic             ms_reserve;
  logic             ms_start;
  logic             ms_frame;
  logic [9:0]       ms_len;
  logic             ms_trunc;
  logic             ms_sat;
  logic [5:0]       ms_exp;
  logic             ms_short;
  logic [9:0]       ms_short_len;
  logic             ms_rd_en;
  logic [7:0]       ms_rd_word;
  logic [2:0]       ms_rd_rotation;
  logic [7:0][31:0] ms_bank_word;
  logic             ms_readout_done;
  logic             ms_empty;

  logic [7:0]       bank_p0_en;
  logic [7:0]       bank_p0_we;
  logic [7:0][7:0]  bank_p0_addr;
  logic [7:0][31:0] bank_p0_wdata;
  logic [7:0]       bank_p1_en;
  logic [7:0][7:0]  bank_p1_addr;
  logic [7:0][31:0] bank_p1_rdata;
  logic [1:0]       rec_p0_en;
  logic [1:0]       rec_p0_we;
  logic [1:0][8:0]  rec_p0_addr;
  logic [1:0][31:0] rec_p0_wdata;
  logic [1:0][31:0] rec_p0_rdata;
  logic [1:0]       rec_p1_en;
  logic [1:0][8:0]  rec_p1_addr;
  logic [1:0][31:0] rec_p1_rdata;
  logic [3:0]       spec_p0_en;
  logic [3:0]       spec_p0_we;
  logic [3:0][8:0]  spec_p0_addr;
  logic [3:0][31:0] spec_p0_wdata;
  logic [3:0]       spec_p1_en;
  logic [3:0][8:0]  spec_p1_addr;
  logic [3:0][31:0] spec_p1_rdata;
  logic             tw_p0_en;
  logic             tw_p0_we;
  logic [3:0]       tw_p0_wmask;
  logic [7:0]       tw_p0_addr;
  logic [31:0]      tw_p0_wdata;
  logic [31:0]      tw_p0_rdata;
  logic             tw_p1_en;
  logic [7:0]       tw_p1_addr;
  logic [31:0]      tw_p1_rdata;

  pcv_transform #(
    .LANES (LANES)
  ) u_transform (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .cap_wr_en       (cap_wr_en),
    .cap_wr_rec      (cap_wr_rec),
    .cap_wr_addr     (cap_wr_addr),
    .cap_wr_data     (cap_wr_data),
    .cap_done        (cap_done),
    .cap_rec         (cap_rec),
    .cap_len         (cap_len),
    .cap_trunc       (cap_trunc),
    .cap_max         (cap_max),
    .cap_idle        (cap_idle),
    .rec_free        (rec_free),
    .rg_start        (rg_start),
    .rg_rec          (rg_rec),
    .rg_len          (rg_len),
    .rg_area         (rg_area),
    .rg_busy         (rg_busy),
    .rg_rd_en        (rg_rd_en),
    .rg_rd_rec       (rg_rd_rec),
    .rg_rd_addr      (rg_rd_addr),
    .rg_rd_data      (rg_rd_data),
    .rg_rec_done     (rg_rec_done),
    .rg_wr_en        (rg_wr_en),
    .rg_wr_mem       (rg_wr_mem),
    .rg_wr_addr      (rg_wr_addr),
    .rg_wr_data      (rg_wr_data),
    .rg_done         (rg_done),
    .rg_wave_max     (rg_wave_max),
    .ms_slot_ok      (ms_slot_ok),
    .ms_reserve      (ms_reserve),
    .ms_start        (ms_start),
    .ms_frame        (ms_frame),
    .ms_len          (ms_len),
    .ms_trunc        (ms_trunc),
    .ms_sat          (ms_sat),
    .ms_exp          (ms_exp),
    .ms_short        (ms_short),
    .ms_short_len    (ms_short_len),
    .ms_rd_en        (ms_rd_en),
    .ms_rd_word      (ms_rd_word),
    .ms_rd_rotation  (ms_rd_rotation),
    .ms_bank_word    (ms_bank_word),
    .ms_readout_done (ms_readout_done),
    .ms_empty        (ms_empty),
    .twl_en          (twl_en),
    .twl_we          (twl_we),
    .twl_addr        (twl_addr),
    .twl_wdata       (twl_wdata),
    .twl_wmask       (twl_wmask),
    .twl_rdata       (twl_rdata),
    .drained         (core_drained),
    .bank_p0_en      (bank_p0_en),
    .bank_p0_we      (bank_p0_we),
    .bank_p0_addr    (bank_p0_addr),
    .bank_p0_wdata   (bank_p0_wdata),
    .bank_p1_en      (bank_p1_en),
    .bank_p1_addr    (bank_p1_addr),
    .bank_p1_rdata   (bank_p1_rdata),
    .rec_p0_en       (rec_p0_en),
    .rec_p0_we       (rec_p0_we),
    .rec_p0_addr     (rec_p0_addr),
    .rec_p0_wdata    (rec_p0_wdata),
    .rec_p0_rdata    (rec_p0_rdata),
    .rec_p1_en       (rec_p1_en),
    .rec_p1_addr     (rec_p1_addr),
    .rec_p1_rdata    (rec_p1_rdata),
    .spec_p0_en      (spec_p0_en),
    .spec_p0_we      (spec_p0_we),
    .spec_p0_addr    (spec_p0_addr),
    .spec_p0_wdata   (spec_p0_wdata),
    .spec_p1_en      (spec_p1_en),
    .spec_p1_addr    (spec_p1_addr),
    .spec_p1_rdata   (spec_p1_rdata),
    .tw_p0_en        (tw_p0_en),
    .tw_p0_we        (tw_p0_we),
    .tw_p0_wmask     (tw_p0_wmask),
    .tw_p0_addr      (tw_p0_addr),
    .tw_p0_wdata     (tw_p0_wdata),
    .tw_p0_rdata     (tw_p0_rdata),
    .tw_p1_en        (tw_p1_en),
    .tw_p1_addr      (tw_p1_addr),
    .tw_p1_rdata     (tw_p1_rdata)
  );

  // ==========================================================================
  // Measurement
  // ==========================================================================

  pcv_measure u_measure (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .slot_ok      (ms_slot_ok),
    .reserve      (ms_reserve),
    .start        (ms_start),
    .start_frame  (ms_frame),
    .start_len    (ms_len),
    .start_trunc  (ms_trunc),
    .start_sat    (ms_sat),
    .start_exp    (ms_exp),
    .short_rec    (ms_short),
    .short_len    (ms_short_len),
    .rd_en        (ms_rd_en),
    .rd_word      (ms_rd_word),
    .rd_rotation  (ms_rd_rotation),
    .bank_word    (ms_bank_word),
    .readout_done (ms_readout_done),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_ready    (res_ready),
    .ev_record    (ev_record),
    .empty        (ms_empty)
  );

  // ==========================================================================
  // Pass-through
  // ==========================================================================

  pcv_passthru u_passthru (
    .clk       (core_clk),
    .pin_rst_n (core_rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .in_valid  (pt_in_valid),
    .in_side   (pt_in_side),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_side  (pt_out_side),
    .out_data  (pt_out_data)
  );

  // ==========================================================================
  // Working banks
  // ==========================================================================

  pcv_sram_256x32 u_bank0 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_en     (bank_p0_en[0]),
    .p0_we     (bank_p0_we[0]),
    .p0_wmask  (4'hf),
    .p0_addr   (bank_p0_addr[0]),
    .p0_wdata  (bank_p0_wdata[0]),
    .p0_rdata  (),
    .p1_en     (bank_p1_en[0]),
    .p1_addr   (bank_p1_addr[0]),
    .p1_rdata  (bank_p1_rdata[0])
  );

  pcv_sram_256x32 u_bank1 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_en     (bank_p0_en[1]),
    .p0_we     (bank_p0_we[1]),
    .p0_wmask  (4'hf),
    .p0_addr   (bank_p0_addr[1]),
    .p0_wdata  (bank_p0_wdata[1]),
    .p0_rdata  (),
    .p1_en     (bank_p1_en[1]),
    .p1_addr   (bank_p1_addr[1]),
    .p1_rdata  (bank_p1_rdata[1])
  );

  pcv_sram_256x32 u_bank2 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_en     (bank_p0_en[2]),
    .p0_we     (bank_p0_we[2]),
    .p0_wmask  (4'hf),
    .p0_addr   (bank_p0_addr[2]),
    .p0_wdata  (bank_p0_wdata[2]),
    .p0_rdata  (),
    .p1_en     (bank_p1_en[2]),
    .p1_addr   (bank_p1_addr[2]),
    .p1_rdata  (bank_p1_rdata[2])
  );

  pcv_sram_256x32 u_bank3 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_en     (bank_p0_en[3]),
    .p0_we     (bank_p0_we[3]),
    .p0_wmask  (4'hf),
    .p0_addr   (bank_p0_addr[3]),
    .p0_wdata  (bank_p0_wdata[3]),
    .p0_rdata  (),
    .p1_en     (bank_p1_en[3]),
    .p1_addr   (bank_p1_addr[3]),
    .p1_rdata  (bank_p1_rdata[3])
  );

  pcv_sram_256x32 u_bank4 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_en     (bank_p0_en[4]),
    .p0_we     (bank_p0_we[4]),
    .p0_wmask  (4'hf),
    .p0_addr   (bank_p0_addr[4]),
    .p0_wdata  (bank_p0_wdata[4]),
    .p0_rdata  (),
    .p1_en     (bank_p1_en[4]),
    .p1_addr   (bank_p1_addr[4]),
    .p1_rdata  (bank_p1_rdata[4])
  );

  pcv_sram_256x32 u_bank5 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_en     (bank_p0_en[5]),
    .p0_we     (bank_p0_we[5]),
    .p0_wmask  (4'hf),
    .p0_addr   (bank_p0_addr[5]),
    .p0_wdata  (bank_p0_wdata[5]),
    .p0_rdata  (),
    .p1_en     (bank_p1_en[5]),
    .p1_addr   (bank_p1_addr[5]),
    .p1_rdata  (bank_p1_rdata[5])
  );

  pcv_sram_256x32 u_bank6 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_en     (bank_p0_en[6]),
    .p0_we     (bank_p0_we[6]),
    .p0_wmask  (4'hf),
    .p0_addr   (bank_p0_addr[6]),
    .p0_wdata  (bank_p0_wdata[6]),
    .p0_rdata  (),
    .p1_en     (bank_p1_en[6]),
    .p1_addr   (bank_p1_addr[6]),
    .p1_rdata  (bank_p1_rdata[6])
  );

  pcv_sram_256x32 u_bank7 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_en     (bank_p0_en[7]),
    .p0_we     (bank_p0_we[7]),
    .p0_wmask  (4'hf),
    .p0_addr   (bank_p0_addr[7]),
    .p0_wdata  (bank_p0_wdata[7]),
    .p0_rdata  (),
    .p1_en     (bank_p1_en[7]),
    .p1_addr   (bank_p1_addr[7]),
    .p1_rdata  (bank_p1_rdata[7])
  );

  // ==========================================================================
  // Pulse records
  // ==========================================================================

  pcv_sram_512x32 u_record0 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_en     (rec_p0_en[0]),
    .p0_we     (rec_p0_we[0]),
    .p0_wmask  (4'hf),
    .p0_addr   (rec_p0_addr[0]),
    .p0_wdata  (rec_p0_wdata[0]),
    .p0_rdata  (rec_p0_rdata[0]),
    .p1_en     (rec_p1_en[0]),
    .p1_addr   (rec_p1_addr[0]),
    .p1_rdata  (rec_p1_rdata[0])
  );

  pcv_sram_512x32 u_record1 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_en     (rec_p0_en[1]),
    .p0_we     (rec_p0_we[1]),
    .p0_wmask  (4'hf),
    .p0_addr   (rec_p0_addr[1]),
    .p0_wdata  (rec_p0_wdata[1]),
    .p0_rdata  (rec_p0_rdata[1]),
    .p1_en     (rec_p1_en[1]),
    .p1_addr   (rec_p1_addr[1]),
    .p1_rdata  (rec_p1_rdata[1])
  );

  // ==========================================================================
  // Reference waveforms and spectra
  // ==========================================================================

  pcv_sram_512x32 u_refspec0 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_en     (spec_p0_en[0]),
    .p0_we     (spec_p0_we[0]),
    .p0_wmask  (4'hf),
    .p0_addr   (spec_p0_addr[0]),
    .p0_wdata  (spec_p0_wdata[0]),
    .p0_rdata  (),
    .p1_en     (spec_p1_en[0]),
    .p1_addr   (spec_p1_addr[0]),
    .p1_rdata  (spec_p1_rdata[0])
  );

  pcv_sram_512x32 u_refspec1 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_en     (spec_p0_en[1]),
    .p0_we     (spec_p0_we[1]),
    .p0_wmask  (4'hf),
    .p0_addr   (spec_p0_addr[1]),
    .p0_wdata  (spec_p0_wdata[1]),
    .p0_rdata  (),
    .p1_en     (spec_p1_en[1]),
    .p1_addr   (spec_p1_addr[1]),
    .p1_rdata  (spec_p1_rdata[1])
  );

  pcv_sram_512x32 u_refspec2 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_en     (spec_p0_en[2]),
    .p0_we     (spec_p0_we[2]),
    .p0_wmask  (4'hf),
    .p0_addr   (spec_p0_addr[2]),
    .p0_wdata  (spec_p0_wdata[2]),
    .p0_rdata  (),
    .p1_en     (spec_p1_en[2]),
    .p1_addr   (spec_p1_addr[2]),
    .p1_rdata  (spec_p1_rdata[2])
  );

  pcv_sram_512x32 u_refspec3 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_en     (spec_p0_en[3]),
    .p0_we     (spec_p0_we[3]),
    .p0_wmask  (4'hf),
    .p0_addr   (spec_p0_addr[3]),
    .p0_wdata  (spec_p0_wdata[3]),
    .p0_rdata  (),
    .p1_en     (spec_p1_en[3]),
    .p1_addr   (spec_p1_addr[3]),
    .p1_rdata  (spec_p1_rdata[3])
  );

  // ==========================================================================
  // Twiddle table
  // ==========================================================================

  pcv_sram_256x32 u_twiddle (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_en     (tw_p0_en),
    .p0_we     (tw_p0_we),
    .p0_wmask  (tw_p0_wmask),
    .p0_addr   (tw_p0_addr),
    .p0_wdata  (tw_p0_wdata),
    .p0_rdata  (tw_p0_rdata),
    .p1_en     (tw_p1_en),
    .p1_addr   (tw_p1_addr),
    .p1_rdata  (tw_p1_rdata)
  );

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // The chains are stitched in the layout, which drives these ports then.
  assign scan_out = '0;

endmodule
