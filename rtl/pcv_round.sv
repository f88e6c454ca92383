// ----------------------------------------------------------------------------
// pcv_round.sv : butterfly output scaling, rounding and saturation
// ----------------------------------------------------------------------------

module pcv_round #(
  parameter int XW = 33
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          in_valid,
  input  logic [1:0]    in_step,
  input  logic          in_x1_enable,
  input  logic [XW-1:0] in_x0_re,
  input  logic [XW-1:0] in_x0_im,
  input  logic [XW-1:0] in_x1_re,
  input  logic [XW-1:0] in_x1_im,
  output logic          out_valid,
  output logic [31:0]   out_x0,
  output logic [31:0]   out_x1,
  output logic          out_sat,
  output logic [15:0]   out_max
);

  // X >>> (14 + step) keeps the half bit as bit 0
  localparam int TW = XW - 14;

  logic [3:0][XW-1:0] component;
  logic [3:0][15:0]   result;
  logic [3:0][15:0]   magnitude;
  logic [3:0]         overflow;
  logic [15:0]        max_x0;
  logic [15:0]        max_x1;

  assign component[0] = in_x0_re;
  assign component[1] = in_x0_im;
  assign component[2] = in_x1_re;
  assign component[3] = in_x1_im;

  for (genvar i = 0; i < 4; i++) begin : part
    logic signed [TW-1:0] truncated;
    logic signed [TW-1:0] rounded;

    // Scale by the step
    always_comb begin
      case (in_step)
        2'd0:    truncated = component[i][XW-1:14];
        2'd1:    truncated = TW'($signed(component[i][XW-1:15]));
        2'd2:    truncated = TW'($signed(component[i][XW-1:16]));
        default: truncated = TW'($signed(component[i][XW-1:17]));
      endcase
    end

    // Round half up
    assign rounded = TW'($signed(truncated[TW-1:1])) + TW'(truncated[0]);

    // Saturate
    assign overflow[i] = (rounded[TW-1:15] != {(TW - 15){rounded[15]}});

    always_comb begin
      if (!overflow[i]) begin
        result[i] = rounded[15:0];
      end else if (rounded[TW-1]) begin
        result[i] = 16'h8000;
      end else begin
        result[i] = 16'h7fff;
      end
    end

    // |-32768| wraps to 16'h8000, which is read as 32768
    assign magnitude[i] = result[i][15] ? 16'(-result[i]) : result[i];
  end

  // Block maximum, x1 left out in multiply mode
  assign max_x0 = (magnitude[0] > magnitude[1]) ? magnitude[0] : magnitude[1];

  always_comb begin
    if (!in_x1_enable) begin
      max_x1 = 16'd0;
    end else if (magnitude[2] > magnitude[3]) begin
      max_x1 = magnitude[2];
    end else begin
      max_x1 = magnitude[3];
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Result registers
  // Every reader takes the results only under out_valid, so they hold between
  // inputs.
  logic output_clk;

  pcv_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_x0 <= {result[1], result[0]};
    out_x1 <= in_x1_enable ? {result[3], result[2]} : 32'd0;
    out_sat <= overflow[0] | overflow[1] | (in_x1_enable & (overflow[2] | overflow[3]));
    out_max <= (max_x0 > max_x1) ? max_x0 : max_x1;
  end

endmodule
