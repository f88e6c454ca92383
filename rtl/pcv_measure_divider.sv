// ----------------------------------------------------------------------------
// pcv_measure_divider.sv : sequential rounding divider for interpolation
// ----------------------------------------------------------------------------

// Computes rdiv(256 (x_plus - x_minus), 2 (y_plus - y_minus - y_extra)) with a
// restoring division of nine quotient bits. Every interpolation of the
// measurement has a quotient magnitude of at most 256, so nine bits suffice.
module pcv_measure_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic        [32:0] x_plus,
  input  logic        [32:0] x_minus,
  input  logic        [32:0] y_plus,
  input  logic        [32:0] y_minus,
  input  logic        [32:0] y_extra,
  output logic               done,
  output logic signed [9:0]  quotient
);

  localparam int Steps = 9;

  typedef enum logic [2:0] {
    Idle,
    Magnitude,
    Operands,
    Divide,
    Finish
  } state_t;

  state_t state;
  logic [3:0] step;

  // Differences
  logic signed [33:0] x_difference_q;
  logic        [33:0] y_difference_q;
  logic        [33:0] x_magnitude_q;
  logic               negative_q;
  logic               difference_clk;
  logic               magnitude_clk;

  pcv_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    x_difference_q <= 34'(x_plus) - 34'(x_minus);
    y_difference_q <= 34'(y_plus) - 34'(y_minus) - 34'(y_extra);
  end

  // Magnitude of x
  pcv_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (state == Magnitude),
    .test_enable (scan_en),
    .gclk        (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    x_magnitude_q <= x_difference_q[33] ? 34'(-x_difference_q) : 34'(x_difference_q);
    negative_q <= x_difference_q[33];
  end

  // Restoring division of 2|x| + y by 2y, with x = 256 dx and y = 2 dy
  logic [44:0] remainder_q;
  logic [44:0] divisor_q;
  logic [45:0] trial;
  logic [8:0]  magnitude_q;
  logic        division_clk;
  logic        quotient_clk;

  assign trial = {1'b0, remainder_q} - {1'b0, divisor_q};

  pcv_clock_gate u_division_gate (
    .clk         (clk),
    .enable      ((state == Operands) | (state == Divide)),
    .test_enable (scan_en),
    .gclk        (division_clk)
  );

  always_ff @(posedge division_clk) begin
    if (state == Operands) begin
      remainder_q <= {2'd0, x_magnitude_q, 9'd0} + {10'd0, y_difference_q, 1'b0};
      divisor_q <= {1'b0, y_difference_q, 10'd0};
      magnitude_q <= 9'd0;
    end else begin
      if (!trial[45]) begin
        remainder_q <= trial[44:0];
      end
      divisor_q <= divisor_q >> 1;
      magnitude_q <= {magnitude_q[7:0], ~trial[45]};
    end
  end

  // Signed quotient
  pcv_clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      (state == Finish),
    .test_enable (scan_en),
    .gclk        (quotient_clk)
  );

  always_ff @(posedge quotient_clk) begin
    quotient <= negative_q ? -10'(magnitude_q) : 10'(magnitude_q);
  end

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= (state == Finish);
      case (state)
        Idle: begin
          if (start) begin
            state <= Magnitude;
          end
        end
        Magnitude: begin
          state <= Operands;
        end
        Operands: begin
          state <= Divide;
          step <= 4'(Steps - 1);
        end
        Divide: begin
          step <= step - 4'd1;
          if (step == 4'd0) begin
            state <= Finish;
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // Every remainder must end below the divisor, so the quotient fits
  quotient_fits : assert property (
    @(posedge clk) disable iff (!rst_n)
    (state == Finish) |-> (remainder_q < {divisor_q[43:0], 1'b0})
  );

  start_when_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    start |-> (state == Idle)
  );

endmodule
