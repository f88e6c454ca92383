// ----------------------------------------------------------------------------
// pcv_measure_log.sv : three-stage Q8.8 base-2 logarithm
// ----------------------------------------------------------------------------

module pcv_measure_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [41:0] in_value,
  output logic        out_valid,
  output logic [13:0] out_log
);

  // Leading one
  logic [5:0]  lead;
  logic [5:0]  lead_q;
  logic [41:0] value_q;
  logic        valid_q;
  logic        lead_clk;

  always_comb begin
    lead = 6'd0;
    for (int bit_index = 1; bit_index < 42; bit_index++) begin
      if (in_value[bit_index]) begin
        lead = 6'(bit_index);
      end
    end
  end

  // The decibel unit reads the result only under out_valid, so every stage
  // loads on the valid of its input.
  pcv_clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (lead_clk)
  );

  always_ff @(posedge lead_clk) begin
    lead_q <= lead;
    value_q <= in_value;
  end

  // Eight bits below the leading one
  logic [49:0] extended;
  logic [49:0] aligned;
  logic [7:0]  fraction_q;
  logic [5:0]  exponent_q;
  logic        fraction_valid_q;
  logic [41:0] unused_aligned;
  logic        fraction_clk;

  assign extended = {value_q, 8'd0};
  assign aligned = extended >> lead_q;
  assign unused_aligned = aligned[49:8];

  pcv_clock_gate u_fraction_gate (
    .clk         (clk),
    .enable      (valid_q),
    .test_enable (scan_en),
    .gclk        (fraction_clk)
  );

  always_ff @(posedge fraction_clk) begin
    fraction_q <= aligned[7:0];
    exponent_q <= lead_q;
  end

  // Table and result
  logic [7:0] table_value;
  logic       result_clk;

  pcv_measure_log_table u_table (
    .fraction (fraction_q),
    .value    (table_value)
  );

  pcv_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (fraction_valid_q),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_log <= {exponent_q, table_value};
  end

  // Valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      fraction_valid_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_q <= in_valid;
      fraction_valid_q <= valid_q;
      out_valid <= fraction_valid_q;
    end
  end

endmodule
