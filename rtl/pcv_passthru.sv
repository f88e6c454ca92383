// ----------------------------------------------------------------------------
// pcv_passthru.sv : two-stage raw-capture bus pipeline
// ----------------------------------------------------------------------------

module pcv_passthru (
  input  logic         clk,
  input  logic         pin_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         in_valid,
  input  logic [7:0]   in_side,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [7:0]   out_side,
  output logic [255:0] out_data
);

  logic         stage1_clk;
  logic         stage1_valid;
  logic [7:0]   stage1_side;
  logic [255:0] stage1_data;
  logic         stage2_clk;
  logic         stage2_valid;
  logic [7:0]   stage2_side;
  logic [255:0] stage2_data;
  logic         stage1_rst_n;
  logic         stage2_rst_n;

  // The two stages stand at opposite edges of the block, so each has its own
  // reset synchronizer beside it rather than a reset net across the die. They
  // may leave reset one cycle apart, which drops at most the first beat.
  pcv_reset_sync u_stage1_reset_sync (
    .clk       (clk),
    .rst_n_in  (pin_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (stage1_rst_n)
  );

  pcv_reset_sync u_stage2_reset_sync (
    .clk       (clk),
    .rst_n_in  (pin_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (stage2_rst_n)
  );

  // Valid pipeline
  always_ff @(posedge clk or negedge stage1_rst_n) begin
    if (!stage1_rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk or negedge stage2_rst_n) begin
    if (!stage2_rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // Stage 1, west edge
  pcv_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_side <= in_side;
    stage1_data <= in_data;
  end

  // Stage 2, east edge
  pcv_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gclk        (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_side <= stage1_side;
    stage2_data <= stage1_data;
  end

  assign out_valid = stage2_valid;
  assign out_side = stage2_side;
  assign out_data = stage2_data;

  // Exactly two cycles from in to out, once both stages have been out of
  // reset for two edges
  logic stages_run;
  assign stages_run = stage1_rst_n && stage2_rst_n;

  valid_latency : assert property (
    @(posedge clk) disable iff (!stages_run)
    !($past(stages_run, 1) && $past(stages_run, 2)) || (out_valid == $past(in_valid, 2))
  );

  data_latency : assert property (
    @(posedge clk) disable iff (!stages_run)
    !($past(stages_run, 1) && $past(stages_run, 2) && $past(in_valid, 2))
    || ((out_side == $past(in_side, 2)) && (out_data == $past(in_data, 2)))
  );

endmodule
