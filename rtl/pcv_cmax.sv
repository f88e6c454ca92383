// ----------------------------------------------------------------------------
// pcv_cmax.sv : running largest component magnitude of a stream
// ----------------------------------------------------------------------------

module pcv_cmax (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_word,
  output logic [15:0] max_value
);

  // ==========================================================================
  // Component magnitudes
  // ==========================================================================

  // A 16-bit result holds |-32768| = 0x8000 exactly
  logic [15:0] word_i;
  logic [15:0] word_q;
  logic [15:0] negated_i;
  logic [15:0] negated_q;
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic        magnitude_valid;
  logic        magnitude_first;

  assign word_i = in_word[15:0];
  assign word_q = in_word[31:16];
  assign negated_i = ~word_i + 16'd1;
  assign negated_q = ~word_q + 16'd1;

  // The maximum takes the magnitudes only with magnitude_valid
  logic        magnitude_clk;

  pcv_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude_i <= word_i[15] ? negated_i : word_i;
    magnitude_q <= word_q[15] ? negated_q : word_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_first <= 1'b0;
    end else begin
      magnitude_valid <= in_valid;
      magnitude_first <= in_first;
    end
  end

  // ==========================================================================
  // Running maximum
  // ==========================================================================

  // Three comparisons side by side keep one comparator on the path
  logic        i_above_q;
  logic        i_above_max;
  logic        q_above_max;
  logic [15:0] word_max;
  logic        word_above_max;

  assign i_above_q = magnitude_i > magnitude_q;
  assign i_above_max = magnitude_i > max_value;
  assign q_above_max = magnitude_q > max_value;
  assign word_max = i_above_q ? magnitude_i : magnitude_q;
  assign word_above_max = i_above_q ? i_above_max : q_above_max;

  // The comparison stays behind the gate, off the enable path
  logic        maximum_clk;

  pcv_clock_gate u_maximum_gate (
    .clk         (clk),
    .enable      (magnitude_valid),
    .test_enable (scan_en),
    .gclk        (maximum_clk)
  );

  always_ff @(posedge maximum_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_value <= '0;
    end else if (magnitude_first || word_above_max) begin
      max_value <= word_max;
    end
  end

endmodule
