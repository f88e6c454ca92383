// ----------------------------------------------------------------------------
// pcv_multiplier.sv : sequential shift-add multiplier, signed by unsigned
// ----------------------------------------------------------------------------

module pcv_multiplier #(
  parameter int AW = 33,
  parameter int BW = 17
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic [AW-1:0]        multiplicand,
  input  logic [BW-1:0]        multiplier,
  output logic                 done,
  output logic [AW+BW-1:0]     product
);

  function automatic int count_width(input int steps);
    int width;
    width = 1;
    while ((1 << width) <= steps) begin
      width++;
    end
    return width;
  endfunction

  localparam int CW = count_width(BW);

  // The upper half stays within the multiplicand's range after every step,
  // so AW bits hold it and AW+1 bits hold the sum before the shift.
  logic [AW-1:0] operand;
  logic [AW-1:0] upper;
  logic [BW-1:0] lower;
  logic [CW-1:0] remaining;
  logic          running;
  logic [AW:0]   addend;
  logic [AW:0]   sum;

  assign addend = lower[0] ? {operand[AW-1], operand} : '0;
  assign sum = {upper[AW-1], upper} + addend;

  // Operand
  logic operand_clk;

  pcv_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= multiplicand;
  end

  // Partial product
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
      upper <= '0;
      lower <= multiplier;
    end else begin
      upper <= sum[AW:1];
      lower <= {sum[0], lower[BW-1:1]};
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
        remaining <= CW'(BW);
      end else if (running) begin
        remaining <= remaining - 1'b1;
        if (remaining == CW'(1)) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign product = {upper, lower};

endmodule
