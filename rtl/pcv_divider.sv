// ----------------------------------------------------------------------------
// pcv_divider.sv : sequential restoring divider, unsigned
// ----------------------------------------------------------------------------

module pcv_divider #(
  parameter int DW = 61,
  parameter int YW = 33
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          start,
  input  logic [DW-1:0] dividend,
  input  logic [YW-1:0] divisor,
  output logic          done,
  output logic [DW-1:0] quotient
);

  function automatic int count_width(input int steps);
    int width;
    width = 1;
    while ((1 << width) <= steps) begin
      width++;
    end
    return width;
  endfunction

  localparam int CW = count_width(DW);

  // The dividend shifts out of the top of quotient as the quotient bits
  // shift in at the bottom. The partial remainder stays below the divisor.
  logic [YW-1:0] remainder;
  logic [YW-1:0] denominator;
  logic [CW-1:0] remaining;
  logic          running;
  logic [YW:0]   shifted;
  logic [YW+1:0] trial;
  logic          fits;

  assign shifted = {remainder, quotient[DW-1]};
  assign trial = {1'b0, shifted} - {2'b00, denominator};
  assign fits = ~trial[YW+1];

  // Divisor
  logic denominator_clk;

  pcv_clock_gate u_denominator_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (denominator_clk)
  );

  always_ff @(posedge denominator_clk) begin
    denominator <= divisor;
  end

  // Remainder and quotient
  logic step_enable;
  logic step_clk;

  assign step_enable = start | running;

  pcv_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (start) begin
      remainder <= '0;
      quotient <= dividend;
    end else begin
      remainder <= fits ? trial[YW-1:0] : shifted[YW-1:0];
      quotient <= {quotient[DW-2:0], fits};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      remaining <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        remaining <= CW'(DW);
      end else if (running) begin
        remaining <= remaining - 1'b1;
        if (remaining == CW'(1)) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
