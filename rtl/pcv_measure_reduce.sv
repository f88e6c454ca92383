// ----------------------------------------------------------------------------
// pcv_measure_reduce.sv : masked maximum and sum over word groups
// ----------------------------------------------------------------------------

module pcv_measure_reduce (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             in_valid,
  input  logic [6:0]       in_group,
  input  logic [7:0][31:0] in_power,
  input  logic [7:0]       max_mask,
  input  logic [7:0]       sum_mask,
  output logic [31:0]      maximum,
  output logic [9:0]       maximum_address,
  output logic [41:0]      total
);

  // The lower address wins a tie at every level, and a later group must be
  // strictly larger, so the address is the smallest one holding the maximum.

  logic [2:0]            valid_q;
  logic [2:0][6:0]       group_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 3'd0;
    end else begin
      valid_q <= {valid_q[1:0], in_valid};
    end
  end

  // Level 1, eight to four
  logic [7:0][31:0] max_in;
  logic [7:0][31:0] sum_in;
  logic [3:0][31:0] level1_max_q;
  logic [3:0]       level1_index_q;
  logic [3:0][32:0] level1_sum_q;
  logic             level1_clk;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      max_in[i] = max_mask[i] ? in_power[i] : 32'd0;
      sum_in[i] = sum_mask[i] ? in_power[i] : 32'd0;
    end
  end

  // Each level loads on the valid of its input and carries its own group tag.
  // The next level and the running results read it only under that valid.
  pcv_clock_gate u_level1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (level1_clk)
  );

  always_ff @(posedge level1_clk) begin
    group_q[0] <= in_group;
    for (int k = 0; k < 4; k++) begin
      if (max_in[2*k] >= max_in[2*k+1]) begin
        level1_max_q[k] <= max_in[2*k];
        level1_index_q[k] <= 1'b0;
      end else begin
        level1_max_q[k] <= max_in[2*k+1];
        level1_index_q[k] <= 1'b1;
      end
      level1_sum_q[k] <= 33'(sum_in[2*k]) + 33'(sum_in[2*k+1]);
    end
  end

  // Level 2, four to two
  logic [1:0][31:0] level2_max_q;
  logic [1:0][1:0]  level2_index_q;
  logic [1:0][33:0] level2_sum_q;
  logic             level2_clk;

  pcv_clock_gate u_level2_gate (
    .clk         (clk),
    .enable      (valid_q[0]),
    .test_enable (scan_en),
    .gclk        (level2_clk)
  );

  always_ff @(posedge level2_clk) begin
    group_q[1] <= group_q[0];
    for (int k = 0; k < 2; k++) begin
      if (level1_max_q[2*k] >= level1_max_q[2*k+1]) begin
        level2_max_q[k] <= level1_max_q[2*k];
        level2_index_q[k] <= {1'b0, level1_index_q[2*k]};
      end else begin
        level2_max_q[k] <= level1_max_q[2*k+1];
        level2_index_q[k] <= {1'b1, level1_index_q[2*k+1]};
      end
      level2_sum_q[k] <= 34'(level1_sum_q[2*k]) + 34'(level1_sum_q[2*k+1]);
    end
  end

  // Level 3, two to one
  logic [31:0] level3_max_q;
  logic [2:0]  level3_index_q;
  logic [34:0] level3_sum_q;
  logic        level3_clk;

  pcv_clock_gate u_level3_gate (
    .clk         (clk),
    .enable      (valid_q[1]),
    .test_enable (scan_en),
    .gclk        (level3_clk)
  );

  always_ff @(posedge level3_clk) begin
    group_q[2] <= group_q[1];
    if (level2_max_q[0] >= level2_max_q[1]) begin
      level3_max_q <= level2_max_q[0];
      level3_index_q <= {1'b0, level2_index_q[0]};
    end else begin
      level3_max_q <= level2_max_q[1];
      level3_index_q <= {1'b1, level2_index_q[1]};
    end
    level3_sum_q <= 35'(level2_sum_q[0]) + 35'(level2_sum_q[1]);
  end

  // Running results
  logic result_clk;

  pcv_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (clear | valid_q[2]),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (clear) begin
      maximum <= 32'd0;
      maximum_address <= 10'd0;
      total <= 42'd0;
    end else begin
      if (level3_max_q > maximum) begin
        maximum <= level3_max_q;
        maximum_address <= {group_q[2], level3_index_q};
      end
      total <= total + 42'(level3_sum_q);
    end
  end

endmodule
