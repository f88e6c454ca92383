// ----------------------------------------------------------------------------
// pcv_measure_decibel.sv : power ratio in Q8.8 dB
// ----------------------------------------------------------------------------

module pcv_measure_decibel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [41:0] numerator,
  input  logic [41:0] denominator,
  output logic        done,
  output logic [15:0] level
);

  // Both logarithms through one unit, numerator first
  logic        second_pending;
  logic [41:0] denominator_q;
  logic        log_in_valid;
  logic [41:0] log_in_value;
  logic        log_out_valid;
  logic [13:0] log_out;
  logic        log_second;
  logic [13:0] numerator_log;
  logic        difference_valid;
  logic        denominator_clk;
  logic        numerator_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      log_second <= 1'b0;
      difference_valid <= 1'b0;
    end else begin
      second_pending <= start;
      difference_valid <= log_out_valid & log_second;
      if (log_out_valid) begin
        log_second <= ~log_second;
      end
    end
  end

  // Operand clocks
  pcv_clock_gate u_denominator_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (denominator_clk)
  );

  always_ff @(posedge denominator_clk) begin
    denominator_q <= denominator;
  end

  pcv_clock_gate u_numerator_gate (
    .clk         (clk),
    .enable      (log_out_valid & ~log_second),
    .test_enable (scan_en),
    .gclk        (numerator_clk)
  );

  always_ff @(posedge numerator_clk) begin
    numerator_log <= log_out;
  end

  assign log_in_valid = start | second_pending;
  assign log_in_value = second_pending ? denominator_q : numerator;

  pcv_measure_log u_log (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (log_in_valid),
    .in_value  (log_in_value),
    .out_valid (log_out_valid),
    .out_log   (log_out)
  );

  // 12330 (Lx - Ly) + 2048 over two cycles, with 12330 = 32 * 385 + 10
  logic signed [14:0] numerator_signed;
  logic signed [14:0] denominator_signed;
  logic signed [14:0] difference_q;
  logic signed [29:0] difference_wide;
  logic signed [24:0] partial_q;
  logic signed [29:0] product;
  logic signed [17:0] shifted_q;
  logic               partial_valid;
  logic               product_valid;
  logic               difference_clk;
  logic               partial_clk;
  logic               shifted_clk;

  assign numerator_signed = {1'b0, numerator_log};
  assign denominator_signed = {1'b0, log_out};

  // Log difference
  pcv_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (log_out_valid & log_second),
    .test_enable (scan_en),
    .gclk        (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference_q <= numerator_signed - denominator_signed;
  end

  assign difference_wide = 30'(difference_q);

  // Each later stage loads on the valid of the stage before it, and only
  // done lets the level be read.
  pcv_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (scan_en),
    .gclk        (partial_clk)
  );

  // The difference holds until the next start, so both cycles read it.
  always_ff @(posedge partial_clk) begin
    partial_q <= 25'((difference_wide <<< 8) + (difference_wide <<< 7) + difference_wide);
  end

  assign product = (30'(partial_q) <<< 5) + (difference_wide <<< 3) + (difference_wide <<< 1) + 30'sd2048;

  // Rounded product
  pcv_clock_gate u_shifted_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gclk        (shifted_clk)
  );

  always_ff @(posedge shifted_clk) begin
    shifted_q <= product[29:12];
  end

  // Limit
  logic [11:0] unused_fraction;
  logic        level_clk;

  assign unused_fraction = product[11:0];

  pcv_clock_gate u_level_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gclk        (level_clk)
  );

  always_ff @(posedge level_clk) begin
    if (shifted_q > 18'sd32767) begin
      level <= 16'h7FFF;
    end else if (shifted_q < -18'sd32768) begin
      level <= 16'h8000;
    end else begin
      level <= shifted_q[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      partial_valid <= difference_valid;
      product_valid <= partial_valid;
      done <= product_valid;
    end
  end

endmodule
