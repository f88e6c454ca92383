// ----------------------------------------------------------------------------
// pcv_measure_walk.sv : mainlobe neighbours, -3 dB points and nulls
// ----------------------------------------------------------------------------

module pcv_measure_walk (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic [9:0]       low,
  input  logic [9:0]       high,
  input  logic [9:0]       peak_address,
  input  logic [31:0]      peak,
  input  logic             in_valid,
  input  logic [6:0]       in_group,
  input  logic [7:0][31:0] in_power,
  output logic [31:0]      below,
  output logic [31:0]      above,
  output logic             left_found,
  output logic [9:0]       left,
  output logic [31:0]      left_power,
  output logic [31:0]      left_next_power,
  output logic             right_found,
  output logic [9:0]       right,
  output logic [31:0]      right_previous_power,
  output logic [31:0]      right_power,
  output logic [9:0]       left_null,
  output logic [9:0]       right_null
);

  // Pair k of group g is address {g, k} with its predecessor. Word 0 of the
  // window is the last word of the previous group, so pairs that straddle a
  // group boundary are seen too. Group 0 has no predecessor, but its pair 0
  // lies below every range tested here because low is at least 1.

  // Bounds, fixed for the pass
  logic [10:0] low_plus_1;
  logic [10:0] high_wide;
  logic [10:0] peak_minus_1;
  logic [10:0] peak_wide;
  logic [10:0] peak_plus_1;
  logic [10:0] peak_plus_2;
  logic        bounds_clk;

  pcv_clock_gate u_bounds_gate (
    .clk         (clk),
    .enable      (clear),
    .test_enable (scan_en),
    .gclk        (bounds_clk)
  );

  always_ff @(posedge bounds_clk) begin
    low_plus_1 <= 11'(low) + 11'd1;
    high_wide <= 11'(high);
    peak_minus_1 <= 11'(peak_address) - 11'd1;
    peak_wide <= 11'(peak_address);
    peak_plus_1 <= 11'(peak_address) + 11'd1;
    peak_plus_2 <= 11'(peak_address) + 11'd2;
  end

  // Window of nine words
  logic [31:0]      last_power_q;
  logic [8:0][31:0] window;
  logic             pair_clk;

  // Pair stage clock, shared with the last word. Stage 2 reads these
  // registers only under pair_valid_q.
  pcv_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    last_power_q <= in_power[7];
  end

  always_comb begin
    window[0] = last_power_q;
    for (int k = 0; k < 8; k++) begin
      window[k+1] = in_power[k];
    end
  end

  // Stage 1, pair predicates
  logic [8:0]       half;
  logic [7:0]       falling;
  logic [7:0]       rising;
  logic [7:0][10:0] pair_address;
  logic [7:0]       in_left_3db;
  logic [7:0]       in_right_3db;
  logic [7:0]       in_left_null;
  logic [7:0]       in_right_null;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      half[k] = {window[k], 1'b0} < {1'b0, peak};
    end
    for (int k = 0; k < 8; k++) begin
      falling[k] = window[k] >= window[k+1];
      rising[k] = window[k+1] >= window[k];
      pair_address[k] = {1'b0, in_group, 3'(k)};
      in_left_3db[k] = (pair_address[k] >= low_plus_1) && (pair_address[k] <= peak_wide);
      in_right_3db[k] = (pair_address[k] >= peak_plus_1) && (pair_address[k] <= high_wide);
      in_left_null[k] = (pair_address[k] >= low_plus_1) && (pair_address[k] <= peak_minus_1);
      in_right_null[k] = (pair_address[k] >= peak_plus_2) && (pair_address[k] <= high_wide);
    end
  end

  logic             pair_valid_q;
  logic [6:0]       pair_group_q;
  logic [8:0][31:0] window_q;
  logic [7:0]       left_3db_q;
  logic [7:0]       right_3db_q;
  logic [7:0]       left_null_q;
  logic [7:0]       right_null_q;
  logic [7:0]       at_peak_q;
  logic [7:0]       after_peak_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= in_valid;
    end
  end

  always_ff @(posedge pair_clk) begin
    pair_group_q <= in_group;
    window_q <= window;
    for (int k = 0; k < 8; k++) begin
      left_3db_q[k] <= in_left_3db[k] & half[k];
      right_3db_q[k] <= in_right_3db[k] & half[k+1];
      left_null_q[k] <= in_left_null[k] & falling[k];
      right_null_q[k] <= in_right_null[k] & rising[k];
      at_peak_q[k] <= (pair_address[k] == peak_wide);
      after_peak_q[k] <= (pair_address[k] == peak_plus_1);
    end
  end

  // Stage 2, last or first pair of each kind
  logic       left_3db_any;
  logic       right_3db_any;
  logic       left_null_any;
  logic       right_null_any;
  logic [2:0] left_3db_index;
  logic [2:0] right_3db_index;
  logic [2:0] left_null_index;
  logic [2:0] right_null_index;

  always_comb begin
    left_3db_index = 3'd0;
    left_null_index = 3'd0;
    for (int k = 0; k < 8; k++) begin
      if (left_3db_q[k]) begin
        left_3db_index = 3'(k);
      end
      if (left_null_q[k]) begin
        left_null_index = 3'(k);
      end
    end
    right_3db_index = 3'd0;
    right_null_index = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (right_3db_q[k]) begin
        right_3db_index = 3'(k);
      end
      if (right_null_q[k]) begin
        right_null_index = 3'(k);
      end
    end
  end

  assign left_3db_any = |left_3db_q;
  assign right_3db_any = |right_3db_q;
  assign left_null_any = |left_null_q;
  assign right_null_any = |right_null_q;

  logic right_null_found;
  logic point_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_found <= 1'b0;
      right_found <= 1'b0;
      right_null_found <= 1'b0;
    end else if (clear) begin
      left_found <= 1'b0;
      right_found <= 1'b0;
      right_null_found <= 1'b0;
    end else if (pair_valid_q) begin
      if (left_3db_any) begin
        left_found <= 1'b1;
      end
      if (right_3db_any) begin
        right_found <= 1'b1;
      end
      if (right_null_any) begin
        right_null_found <= 1'b1;
      end
    end
  end

  // Point clock
  pcv_clock_gate u_point_gate (
    .clk         (clk),
    .enable      (clear | pair_valid_q),
    .test_enable (scan_en),
    .gclk        (point_clk)
  );

  // The left points take the last pair seen, the right ones the first
  always_ff @(posedge point_clk) begin
    if (clear) begin
      left_null <= low;
      right_null <= high;
    end else begin
      if (left_3db_any) begin
        left <= {pair_group_q, left_3db_index} - 10'd1;
        left_power <= window_q[left_3db_index];
        left_next_power <= window_q[4'(left_3db_index) + 4'd1];
      end
      if (right_3db_any && !right_found) begin
        right <= {pair_group_q, right_3db_index};
        right_previous_power <= window_q[right_3db_index];
        right_power <= window_q[4'(right_3db_index) + 4'd1];
      end
      if (left_null_any) begin
        left_null <= {pair_group_q, left_null_index};
      end
      if (right_null_any && !right_null_found) begin
        right_null <= {pair_group_q, right_null_index} - 10'd1;
      end
      for (int k = 0; k < 8; k++) begin
        if (at_peak_q[k]) begin
          below <= window_q[k];
        end
        if (after_peak_q[k]) begin
          above <= window_q[k+1];
        end
      end
    end
  end

endmodule
