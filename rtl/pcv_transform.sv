// ----------------------------------------------------------------------------
// pcv_transform.sv : transform engine, lanes, crossbars and port muxes
// ----------------------------------------------------------------------------

module pcv_transform #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Capture writer
  input  logic             cap_wr_en,
  input  logic             cap_wr_rec,
  input  logic [8:0]       cap_wr_addr,
  input  logic [31:0]      cap_wr_data,
  input  logic             cap_done,
  input  logic             cap_rec,
  input  logic [9:0]       cap_len,
  input  logic             cap_trunc,
  input  logic [15:0]      cap_max,
  input  logic             cap_idle,
  output logic [1:0]       rec_free,

  // Reference builder
  output logic             rg_start,
  output logic             rg_rec,
  output logic [9:0]       rg_len,
  output logic             rg_area,
  input  logic             rg_busy,
  input  logic             rg_rd_en,
  input  logic             rg_rd_rec,
  input  logic [8:0]       rg_rd_addr,
  output logic [31:0]      rg_rd_data,
  input  logic             rg_rec_done,
  input  logic             rg_wr_en,
  input  logic [1:0]       rg_wr_mem,
  input  logic [8:0]       rg_wr_addr,
  input  logic [31:0]      rg_wr_data,
  input  logic             rg_done,
  input  logic [15:0]      rg_wave_max,

  // Measurement
  input  logic             ms_slot_ok,
  output logic             ms_reserve,
  output logic             ms_start,
  output logic             ms_frame,
  output logic [9:0]       ms_len,
  output logic             ms_trunc,
  output logic             ms_sat,
  output logic [5:0]       ms_exp,
  output logic             ms_short,
  output logic [9:0]       ms_short_len,
  input  logic             ms_rd_en,
  input  logic [7:0]       ms_rd_word,
  input  logic [2:0]       ms_rd_rotation,
  output logic [7:0][31:0] ms_bank_word,
  input  logic             ms_readout_done,
  input  logic             ms_empty,

  // Twiddle load
  input  logic             twl_en,
  input  logic             twl_we,
  input  logic [7:0]       twl_addr,
  input  logic [31:0]      twl_wdata,
  input  logic [3:0]       twl_wmask,
  output logic [31:0]      twl_rdata,

  output logic             drained,

  // Working banks
  output logic [7:0]       bank_p0_en,
  output logic [7:0]       bank_p0_we,
  output logic [7:0][7:0]  bank_p0_addr,
  output logic [7:0][31:0] bank_p0_wdata,
  output logic [7:0]       bank_p1_en,
  output logic [7:0][7:0]  bank_p1_addr,
  input  logic [7:0][31:0] bank_p1_rdata,

  // Pulse records
  output logic [1:0]       rec_p0_en,
  output logic [1:0]       rec_p0_we,
  output logic [1:0][8:0]  rec_p0_addr,
  output logic [1:0][31:0] rec_p0_wdata,
  input  logic [1:0][31:0] rec_p0_rdata,
  output logic [1:0]       rec_p1_en,
  output logic [1:0][8:0]  rec_p1_addr,
  input  logic [1:0][31:0] rec_p1_rdata,

  // Reference spectra
  output logic [3:0]       spec_p0_en,
  output logic [3:0]       spec_p0_we,
  output logic [3:0][8:0]  spec_p0_addr,
  output logic [3:0][31:0] spec_p0_wdata,
  output logic [3:0]       spec_p1_en,
  output logic [3:0][8:0]  spec_p1_addr,
  input  logic [3:0][31:0] spec_p1_rdata,

  // Twiddle table
  output logic             tw_p0_en,
  output logic             tw_p0_we,
  output logic [3:0]       tw_p0_wmask,
  output logic [7:0]       tw_p0_addr,
  output logic [31:0]      tw_p0_wdata,
  input  logic [31:0]      tw_p0_rdata,
  output logic             tw_p1_en,
  output logic [7:0]       tw_p1_addr,
  input  logic [31:0]      tw_p1_rdata
);

  localparam int TAG_W = 29;

  // Only two or four lanes map onto the eight banks without conflicts
  if ((LANES != 2) && (LANES != 4)) begin : g_lanes_check
    pcv_transform_lanes_must_be_2_or_4 u_lanes_check ();
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic                        own_bank_measure;
  logic [1:0]                  own_rec_lanes;
  logic [1:0]                  own_rec_refgen;
  logic                        own_spec_refgen;
  logic [7:0]                  lane_bank_en;
  logic [7:0][7:0]             lane_bank_addr;
  logic                        lane_rec_sel;
  logic [1:0]                  lane_rec_en;
  logic [1:0][8:0]             lane_rec_addr;
  logic [3:0]                  lane_spec_rd_en;
  logic [3:0][8:0]             lane_spec_rd_addr;
  logic                        tw_rd_en;
  logic [7:0]                  tw_rd_addr0;
  logic [7:0]                  tw_rd_addr1;
  logic [LANES-1:0]            lane_port;
  logic [LANES-1:0]            lane_rot;
  logic [LANES-1:0]            lane_ref;
  logic [LANES-1:0]            lane_issue;
  logic [LANES-1:0][3:0]       xr_a_src;
  logic [LANES-1:0]            xr_a_zero;
  logic [LANES-1:0][2:0]       xr_b_bank;
  logic [LANES-1:0]            xr_b_zero;
  logic                        xr_rec;
  logic [LANES-1:0][1:0]       xr_ref_mem;
  logic [LANES-1:0]            ln_valid;
  logic [1:0]                  ln_mode;
  logic [1:0]                  ln_step;
  logic [LANES-1:0]            ln_negate;
  logic                        ln_conj;
  logic [LANES-1:0][TAG_W-1:0] ln_tag;
  logic [LANES-1:0]            out_valid;
  logic [LANES-1:0][31:0]      out_x0;
  logic [LANES-1:0][31:0]      out_x1;
  logic [LANES-1:0][TAG_W-1:0] out_tag;
  logic [LANES-1:0]            out_sat;
  logic [LANES-1:0][15:0]      out_max;

  pcv_seq #(
    .LANES (LANES),
    .TAG_W (TAG_W)
  ) u_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .cap_done         (cap_done),
    .cap_rec          (cap_rec),
    .cap_len          (cap_len),
    .cap_trunc        (cap_trunc),
    .cap_max          (cap_max),
    .cap_idle         (cap_idle),
    .rec_free         (rec_free),
    .rg_start         (rg_start),
    .rg_rec           (rg_rec),
    .rg_len           (rg_len),
    .rg_area          (rg_area),
    .rg_busy          (rg_busy),
    .rg_rec_done      (rg_rec_done),
    .rg_done          (rg_done),
    .rg_wave_max      (rg_wave_max),
    .ms_slot_ok       (ms_slot_ok),
    .ms_reserve       (ms_reserve),
    .ms_start         (ms_start),
    .ms_frame         (ms_frame),
    .ms_len           (ms_len),
    .ms_trunc         (ms_trunc),
    .ms_sat           (ms_sat),
    .ms_exp           (ms_exp),
    .ms_short         (ms_short),
    .ms_short_len     (ms_short_len),
    .ms_readout_done  (ms_readout_done),
    .ms_empty         (ms_empty),
    .drained          (drained),
    .own_bank_measure (own_bank_measure),
    .own_rec_lanes    (own_rec_lanes),
    .own_rec_refgen   (own_rec_refgen),
    .own_spec_refgen  (own_spec_refgen),
    .bank_rd_en       (lane_bank_en),
    .bank_rd_addr     (lane_bank_addr),
    .rec_rd_sel       (lane_rec_sel),
    .rec_rd_en        (lane_rec_en),
    .rec_rd_addr      (lane_rec_addr),
    .spec_rd_en       (lane_spec_rd_en),
    .spec_rd_addr     (lane_spec_rd_addr),
    .tw_rd_en         (tw_rd_en),
    .tw_rd_addr0      (tw_rd_addr0),
    .tw_rd_addr1      (tw_rd_addr1),
    .lane_port        (lane_port),
    .lane_rot         (lane_rot),
    .lane_ref         (lane_ref),
    .lane_issue       (lane_issue),
    .xr_a_src         (xr_a_src),
    .xr_a_zero        (xr_a_zero),
    .xr_b_bank        (xr_b_bank),
    .xr_b_zero        (xr_b_zero),
    .xr_rec           (xr_rec),
    .xr_ref_mem       (xr_ref_mem),
    .ln_valid         (ln_valid),
    .ln_mode          (ln_mode),
    .ln_step          (ln_step),
    .ln_negate        (ln_negate),
    .ln_conj          (ln_conj),
    .ln_tag           (ln_tag),
    .out_valid        (out_valid),
    .out_tag          (out_tag),
    .out_sat          (out_sat),
    .out_max          (out_max)
  );

  // --------------------------------------------------------------------------
  // Read crossbar and twiddle unit
  // --------------------------------------------------------------------------

  logic [LANES-1:0][31:0] lane_a;
  logic [LANES-1:0][31:0] lane_b;
  logic [LANES-1:0][31:0] lane_w;
  logic [LANES-1:0][31:0] ref_rdata;
  logic                   lane_read_valid;

  pcv_xbar_rd #(
    .LANES (LANES)
  ) u_xbar_rd (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lane_read       (lane_issue),
    .measure_read    (ms_rd_en),
    .bank_rdata      (bank_p1_rdata),
    .rec_p0_rdata    (rec_p0_rdata),
    .rec_p1_rdata    (rec_p1_rdata),
    .spec_rdata      (spec_p1_rdata),
    .a_src           (xr_a_src),
    .a_zero          (xr_a_zero),
    .b_bank          (xr_b_bank),
    .b_zero          (xr_b_zero),
    .rec_sel         (xr_rec),
    .ref_mem         (xr_ref_mem),
    .meas_rotation   (ms_rd_rotation),
    .lane_read_valid (lane_read_valid),
    .lane_a          (lane_a),
    .lane_b          (lane_b),
    .ref_rdata       (ref_rdata),
    .meas_word       (ms_bank_word)
  );

  pcv_twiddle #(
    .LANES (LANES)
  ) u_twiddle (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rd_en       (tw_rd_en),
    .rd_addr0    (tw_rd_addr0),
    .rd_addr1    (tw_rd_addr1),
    .lane_port   (lane_port),
    .lane_rot    (lane_rot),
    .lane_ref    (lane_ref),
    .ref_rdata   (ref_rdata),
    .lane_valid  (lane_read_valid),
    .lane_w      (lane_w),
    .twl_en      (twl_en),
    .twl_we      (twl_we),
    .twl_addr    (twl_addr),
    .twl_wdata   (twl_wdata),
    .twl_wmask   (twl_wmask),
    .twl_rdata   (twl_rdata),
    .tw_p0_en    (tw_p0_en),
    .tw_p0_we    (tw_p0_we),
    .tw_p0_wmask (tw_p0_wmask),
    .tw_p0_addr  (tw_p0_addr),
    .tw_p0_wdata (tw_p0_wdata),
    .tw_p0_rdata (tw_p0_rdata),
    .tw_p1_en    (tw_p1_en),
    .tw_p1_addr  (tw_p1_addr),
    .tw_p1_rdata (tw_p1_rdata)
  );

  // --------------------------------------------------------------------------
  // Butterfly lanes
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    pcv_bfly #(
      .TAG_W (TAG_W)
    ) u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (ln_valid[i]),
      .in_mode   (ln_mode),
      .in_step   (ln_step),
      .in_negate (ln_negate[i]),
      .in_conj   (ln_conj),
      .in_a      (lane_a[i]),
      .in_b      (lane_b[i]),
      .in_w      (lane_w[i]),
      .in_tag    (ln_tag[i]),
      .out_valid (out_valid[i]),
      .out_x0    (out_x0[i]),
      .out_x1    (out_x1[i]),
      .out_tag   (out_tag[i]),
      .out_sat   (out_sat[i]),
      .out_max   (out_max[i])
    );
  end

  // --------------------------------------------------------------------------
  // Write crossbar
  // --------------------------------------------------------------------------

  logic [3:0]       lane_spec_wr_en;
  logic [3:0][8:0]  lane_spec_wr_addr;
  logic [3:0][31:0] lane_spec_wr_data;
  logic [LANES-1:0] lane_write;

  pcv_xbar_wr #(
    .LANES (LANES),
    .TAG_W (TAG_W)
  ) u_xbar_wr (
    .clk        (clk),
    .rst_n      (rst_n),
    .out_valid  (out_valid),
    .out_x0     (out_x0),
    .out_x1     (out_x1),
    .out_tag    (out_tag),
    .bank_en    (bank_p0_en),
    .bank_addr  (bank_p0_addr),
    .bank_wdata (bank_p0_wdata),
    .spec_en    (lane_spec_wr_en),
    .spec_addr  (lane_spec_wr_addr),
    .spec_wdata (lane_spec_wr_data),
    .lane_write (lane_write)
  );

  assign bank_p0_we = bank_p0_en;

  // --------------------------------------------------------------------------
  // Port muxes, selected by ownership
  // --------------------------------------------------------------------------

  // Bank port 1: lanes, or the measurement read-out
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (own_bank_measure) begin
        bank_p1_en[b] = ms_rd_en;
        bank_p1_addr[b] = ms_rd_word;
      end else begin
        bank_p1_en[b] = lane_bank_en[b];
        bank_p1_addr[b] = lane_bank_addr[b];
      end
    end
  end

  // Record ports: capture writes and reference reads, or stage-0 reads
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (own_rec_lanes[k]) begin
        rec_p0_en[k] = lane_rec_en[0] && (lane_rec_sel == 1'(k));
        rec_p0_we[k] = 1'b0;
        rec_p0_addr[k] = lane_rec_addr[0];
        rec_p1_en[k] = lane_rec_en[1] && (lane_rec_sel == 1'(k));
        rec_p1_addr[k] = lane_rec_addr[1];
      end else begin
        rec_p0_en[k] = cap_wr_en && (cap_wr_rec == 1'(k));
        rec_p0_we[k] = 1'b1;
        rec_p0_addr[k] = cap_wr_addr;
        rec_p1_en[k] = rg_rd_en && (rg_rd_rec == 1'(k));
        rec_p1_addr[k] = rg_rd_addr;
      end
      rec_p0_wdata[k] = cap_wr_data;
    end
  end

  logic [1:0] rg_rd_rec_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rg_rd_rec_pipe <= '0;
    end else begin
      rg_rd_rec_pipe <= {rg_rd_rec_pipe[0], rg_rd_rec};
    end
  end

  assign rg_rd_data = rec_p1_rdata[rg_rd_rec_pipe[1]];

  // Spectrum port 0: waveform writes, or stage-9 spectrum writes
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (own_spec_refgen) begin
        spec_p0_en[m] = rg_wr_en && (rg_wr_mem == 2'(m));
        spec_p0_addr[m] = rg_wr_addr;
        spec_p0_wdata[m] = rg_wr_data;
      end else begin
        spec_p0_en[m] = lane_spec_wr_en[m];
        spec_p0_addr[m] = lane_spec_wr_addr[m];
        spec_p0_wdata[m] = lane_spec_wr_data[m];
      end
    end
  end

  assign spec_p0_we = spec_p0_en;
  assign spec_p1_en = lane_spec_rd_en;
  assign spec_p1_addr = lane_spec_rd_addr;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Assertions are enabled one cycle after reset
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end


  logic [LANES-1:0] issue_seen;
  logic [LANES-1:0] issue_pipe [8];

  // Eight cycles from the read edge to the write edge, in every lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 8; d++) begin
        issue_pipe[d] <= '0;
      end
    end else begin
      issue_pipe[0] <= lane_issue;
      for (int d = 1; d < 8; d++) begin
        issue_pipe[d] <= issue_pipe[d - 1];
      end
    end
  end

  assign issue_seen = issue_pipe[7];

  for (genvar i = 0; i < LANES; i++) begin : g_latency_check
    butterfly_latency : assert property (@(posedge clk) disable iff (!rst_n || !checking) lane_write[i] == issue_seen[i]);
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank_check
    bank_port1_one_user : assert property (@(posedge clk) disable iff (!rst_n || !checking) !(ms_rd_en && lane_bank_en[b]));
    bank_port1_owner : assert property (@(posedge clk) disable iff (!rst_n || !checking)
      (own_bank_measure || !ms_rd_en) && (!own_bank_measure || !lane_bank_en[b]));
    bank_word_once : assert property (@(posedge clk) disable iff (!rst_n || !checking)
      !(bank_p0_en[b] && bank_p1_en[b] && (bank_p0_addr[b] == bank_p1_addr[b])));
  end

  // Frame under read-out, from the first read to readout_done. The last
  // inverse writes may still land after start, but never after the first read.
  logic measure_owns;
  logic measure_frame;
  logic measure_now;
  logic measure_frame_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_owns <= 1'b0;
      measure_frame <= 1'b0;
    end else if (ms_readout_done) begin
      measure_owns <= 1'b0;
    end else if (ms_rd_en) begin
      measure_owns <= 1'b1;
      measure_frame <= ms_rd_word[7];
    end
  end

  assign measure_now = measure_owns || ms_rd_en;
  assign measure_frame_now = ms_rd_en ? ms_rd_word[7] : measure_frame;

  for (genvar b = 0; b < 8; b++) begin : g_frame_check
    measured_frame_kept : assert property (@(posedge clk) disable iff (!rst_n || !checking)
      !(measure_now && bank_p0_en[b] && (bank_p0_addr[b][7] == measure_frame_now)));
  end

  for (genvar k = 0; k < 2; k++) begin : g_record_check
    record_port0_owner : assert property (@(posedge clk) disable iff (!rst_n || !checking)
      !(cap_wr_en && (cap_wr_rec == 1'(k)) && own_rec_lanes[k]));
    record_port1_owner : assert property (@(posedge clk) disable iff (!rst_n || !checking)
      !(rg_rd_en && (rg_rd_rec == 1'(k)) && (own_rec_lanes[k] || !own_rec_refgen[k])));
    record_lane_owner : assert property (@(posedge clk) disable iff (!rst_n || !checking)
      ((|lane_rec_en) && (lane_rec_sel == 1'(k))) |-> own_rec_lanes[k]);
  end

  spectrum_port0_owner : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !((|lane_spec_wr_en) && own_spec_refgen) && !(rg_wr_en && !own_spec_refgen));

  twiddle_load_idle : assert property (@(posedge clk) disable iff (!rst_n || !checking) !(twl_en && tw_rd_en));

endmodule
