// ----------------------------------------------------------------------------
// pcv_measure_power.sv : pipelined magnitude-squared unit
// ----------------------------------------------------------------------------

module pcv_measure_power (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic        product_valid,
  input  logic [31:0] word,
  output logic [31:0] power
);

  // Each component is split as x = 256 h + l, with h signed and l unsigned, so
  // x^2 = 2^16 h^2 + 2^9 h l + l^2 and every product is 8 x 8 bits.
  logic signed [7:0]  i_high;
  logic signed [7:0]  q_high;
  logic signed [8:0]  i_low;
  logic signed [8:0]  q_low;
  logic        [15:0] high_sum_q;
  logic signed [16:0] cross_sum_q;
  logic        [16:0] low_sum_q;

  assign i_high = word[15:8];
  assign q_high = word[31:24];
  assign i_low = {1'b0, word[7:0]};
  assign q_low = {1'b0, word[23:16]};

  // Products, summed by weight. The high sum is at most 2^15, so 16 bits hold it.
  logic signed [15:0] i_high_square;
  logic signed [15:0] q_high_square;
  logic        [15:0] high_sum;
  logic               product_clk;

  assign i_high_square = i_high * i_high;
  assign q_high_square = q_high * q_high;
  assign high_sum = i_high_square + q_high_square;

  pcv_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    high_sum_q <= high_sum;
    cross_sum_q <= (i_high * i_low) + (q_high * q_low);
    low_sum_q <= (word[7:0] * word[7:0]) + (word[23:16] * word[23:16]);
  end

  // Sum of three weights
  logic signed [33:0] total;
  logic        [1:0]  unused_total;
  logic               power_clk;

  assign total = ({18'd0, high_sum_q} <<< 16) + (34'(cross_sum_q) <<< 9) + 34'(low_sum_q);
  assign unused_total = total[33:32];

  pcv_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gclk        (power_clk)
  );

  always_ff @(posedge power_clk) begin
    power <= total[31:0];
  end

endmodule
