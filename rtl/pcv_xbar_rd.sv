// ----------------------------------------------------------------------------
// pcv_xbar_rd.sv : read crossbar from memories into the lanes
// ----------------------------------------------------------------------------

module pcv_xbar_rd #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Reads, cycle c
  input  logic [LANES-1:0]      lane_read,
  input  logic                  measure_read,

  // Memory read data, cycle c+2
  input  logic [7:0][31:0]      bank_rdata,
  input  logic [1:0][31:0]      rec_p0_rdata,
  input  logic [1:0][31:0]      rec_p1_rdata,
  input  logic [3:0][31:0]      spec_rdata,

  // Selects, cycle c+2
  input  logic [LANES-1:0][3:0] a_src,
  input  logic [LANES-1:0]      a_zero,
  input  logic [LANES-1:0][2:0] b_bank,
  input  logic [LANES-1:0]      b_zero,
  input  logic                  rec_sel,
  input  logic [LANES-1:0][1:0] ref_mem,
  input  logic [2:0]            meas_rotation,

  // Read valid of any lane, cycle c+2
  output logic                   lane_read_valid,

  // Lane operands, cycle c+3
  output logic [LANES-1:0][31:0] lane_a,
  output logic [LANES-1:0][31:0] lane_b,

  // Spectrum words for the twiddle unit, cycle c+2
  output logic [LANES-1:0][31:0] ref_rdata,

  // Frame words in address order for the measurement, cycle c+3
  output logic [7:0][31:0]       meas_word
);

  logic                   lane_read_s1;
  logic                   lane_read_s2;
  logic                   measure_read_s1;
  logic                   measure_read_s2;
  logic [LANES-1:0][31:0] a_word;
  logic [LANES-1:0][31:0] b_word;
  logic [31:0]            rec_word0;
  logic [31:0]            rec_word1;

  // Read valids, cycles c+1 and c+2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_read_s1 <= 1'b0;
      lane_read_s2 <= 1'b0;
      measure_read_s1 <= 1'b0;
      measure_read_s2 <= 1'b0;
    end else begin
      lane_read_s1 <= |lane_read;
      lane_read_s2 <= lane_read_s1;
      measure_read_s1 <= measure_read;
      measure_read_s2 <= measure_read_s1;
    end
  end

  assign lane_read_valid = lane_read_s2;

  assign rec_word0 = rec_p0_rdata[rec_sel];
  assign rec_word1 = rec_p1_rdata[rec_sel];

  // Source select
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (a_zero[l]) begin
        a_word[l] = '0;
      end else if (!a_src[l][3]) begin
        a_word[l] = bank_rdata[a_src[l][2:0]];
      end else if (a_src[l][2]) begin
        a_word[l] = spec_rdata[a_src[l][1:0]];
      end else if (a_src[l][0]) begin
        a_word[l] = rec_word1;
      end else begin
        a_word[l] = rec_word0;
      end
      b_word[l] = b_zero[l] ? 32'd0 : bank_rdata[b_bank[l]];
      ref_rdata[l] = spec_rdata[ref_mem[l]];
    end
  end

  // Measurement unscramble
  logic [7:0][31:0] swap_1;
  logic [7:0][31:0] swap_2;
  logic [7:0][31:0] swap_4;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      swap_1[i] = meas_rotation[0] ? bank_rdata[i ^ 1] : bank_rdata[i];
    end
    for (int i = 0; i < 8; i++) begin
      swap_2[i] = meas_rotation[1] ? swap_1[i ^ 2] : swap_1[i];
    end
    for (int i = 0; i < 8; i++) begin
      swap_4[i] = meas_rotation[2] ? swap_2[i ^ 4] : swap_2[i];
    end
  end

  // Measurement words
  // The measurement uses the words only under its own read tags.
  logic measure_clk;

  pcv_clock_gate u_measure_gate (
    .clk         (clk),
    .enable      (measure_read_s2),
    .test_enable (scan_en),
    .gclk        (measure_clk)
  );

  always_ff @(posedge measure_clk) begin
    meas_word <= swap_4;
  end

  // Lane input registers
  // A lane takes its operands only under in_valid, which is set in the cycle
  // after its own read valid. One gate serves all lanes, so that lane_a and
  // lane_b keep a single clock and their names.
  logic lane_clk;

  pcv_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_read_s2),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_a <= a_word;
    lane_b <= b_word;
  end

endmodule
