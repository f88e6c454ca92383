// ----------------------------------------------------------------------------
// pcv_bfly.sv : radix-2 butterfly lane with complex multiplier
// ----------------------------------------------------------------------------

module pcv_bfly #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [1:0]       in_mode,
  input  logic [1:0]       in_step,
  input  logic             in_negate,
  input  logic             in_conj,
  input  logic [31:0]      in_a,
  input  logic [31:0]      in_b,
  input  logic [31:0]      in_w,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [31:0]      out_x0,
  output logic [31:0]      out_x1,
  output logic [TAG_W-1:0] out_tag,
  output logic             out_sat,
  output logic [15:0]      out_max
);

  // Two 17x16 products sum to at most 2 * 65535 * 32768 < 2^32, and
  // a * 2^15 + b * w stays below 3 * 2^30, so every wide value fits in 33 bits
  // and the trees may drop carries out of bit 32.
  localparam int XW       = 33;
  localparam int MW       = 17;
  localparam int PW       = MW + 1;
  localparam int DIGITS   = 8;
  localparam int PP_ROWS  = 2 * DIGITS + 1;
  localparam int LEVELS_A = 4;
  localparam int LEVELS   = 6;

  // Inverting the sign bit of a row adds 2^17 at the row's weight. The sixteen
  // rows add 2 * 0x5555 * 2^17 in all, which one constant takes back.
  localparam logic [XW-1:0] SIGN_CORRECTION = XW'(-(64'd2 * (64'h5555 << 17)));

  function automatic int level_rows(int level);
    int rows;
    rows = PP_ROWS;
    for (int l = 0; l < level; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  // Bits of a tree row that can be set, followed through the levels
  function automatic logic [XW-1:0] live_bits(int level, int row);
    logic [XW-1:0] mask [PP_ROWS];
    logic [XW-1:0] next [PP_ROWS];
    logic [XW-1:0] live;
    int            rows;
    int            groups;

    for (int k = 0; k < DIGITS; k++) begin
      mask[k] = XW'({PW{1'b1}}) << (2 * k);
      if (k > 0) begin
        mask[k] = mask[k] | (XW'(1) << (2 * k - 2));
      end
      mask[DIGITS+k] = mask[k];
    end
    mask[PP_ROWS-1] = SIGN_CORRECTION | (XW'(3) << (2 * DIGITS - 2));

    rows = PP_ROWS;
    for (int l = 0; l < level; l++) begin
      groups = rows / 3;
      for (int r = 0; r < PP_ROWS; r++) begin
        next[r] = mask[r];
      end
      for (int g = 0; g < groups; g++) begin
        next[2*g] = mask[3*g] | mask[3*g+1] | mask[3*g+2];
        next[2*g+1] = ((mask[3*g] & mask[3*g+1]) | (mask[3*g] & mask[3*g+2]) | (mask[3*g+1] & mask[3*g+2])) << 1;
      end
      for (int r = 0; r < rows % 3; r++) begin
        next[2*groups+r] = mask[3*groups+r];
      end
      for (int r = 0; r < PP_ROWS; r++) begin
        mask[r] = next[r];
      end
      rows = 2 * groups + rows % 3;
    end
    live = '0;
    for (int r = 0; r < PP_ROWS; r++) begin
      if (r == row) begin
        live = mask[r];
      end
    end
    return live;
  endfunction

  // ==========================================================================
  // Cycle 0: pre-adder and Booth recoding
  // ==========================================================================

  logic [1:0][15:0]       a;
  logic [1:0][15:0]       b;
  logic [1:0][15:0]       w;
  logic                   forward;
  logic                   inverse;
  logic                   multiply;
  logic [1:0][MW-1:0]     multiplier;
  logic [1:0][MW-1:0]     base;
  logic [1:0][DIGITS-1:0] booth_one;
  logic [1:0][DIGITS-1:0] booth_two;
  logic [1:0][DIGITS-1:0] booth_neg;

  assign a = in_a;
  assign b = in_b;
  assign w = in_w;
  // Mode 3 runs as multiply
  assign forward = (in_mode == 2'd0);
  assign inverse = (in_mode == 2'd1);
  assign multiply = in_mode[1];

  for (genvar p = 0; p < 2; p++) begin : operand
    logic [16:0] w_shifted;

    always_comb begin
      if (forward) begin
        multiplier[p] = MW'($signed(a[p])) - MW'($signed(b[p]));
        base[p] = MW'($signed(a[p])) + MW'($signed(b[p]));
      end else if (inverse) begin
        multiplier[p] = MW'($signed(b[p]));
        base[p] = MW'($signed(a[p]));
      end else begin
        multiplier[p] = MW'($signed(a[p]));
        base[p] = '0;
      end
    end

    assign w_shifted = {w[p], 1'b0};

    for (genvar k = 0; k < DIGITS; k++) begin : digit
      logic [2:0] triplet;

      assign triplet = w_shifted[2*k+2:2*k];
      assign booth_one[p][k] = triplet[1] ^ triplet[0];
      assign booth_two[p][k] = (triplet == 3'b100) | (triplet == 3'b011);
      assign booth_neg[p][k] = triplet[2];
    end
  end

  // Stage valids
  logic valid_s1;
  logic valid_s2;
  logic valid_s3;
  logic valid_s4;

  // Stage 1 registers
  logic                   stage1_clk;
  logic [1:0][MW-1:0]     multiplier_s1;
  logic [1:0][MW-1:0]     base_s1;
  logic [1:0][DIGITS-1:0] booth_one_s1;
  logic [1:0][DIGITS-1:0] booth_two_s1;
  logic [DIGITS-1:0]      booth_neg_re_s1;
  logic [1:0][DIGITS-1:0] booth_neg_im_s1;
  logic                   forward_s1;
  logic                   negate_s1;
  logic                   x1_enable_s1;
  logic [1:0]             step_s1;
  logic [TAG_W-1:0]       tag_s1;

  pcv_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (stage1_clk)
  );

  // The w_im products enter the real sum negated, and the imaginary sum
  // negated under conjugation. Flipping the digit signs keeps -32768 exact.
  always_ff @(posedge stage1_clk) begin
    multiplier_s1 <= multiplier;
    base_s1 <= base;
    booth_one_s1 <= booth_one;
    booth_two_s1 <= booth_two;
    booth_neg_re_s1 <= booth_neg[0];
    booth_neg_im_s1[0] <= booth_neg[1] ^ {DIGITS{~in_conj}};
    booth_neg_im_s1[1] <= booth_neg[1] ^ {DIGITS{in_conj}};
    forward_s1 <= forward;
    negate_s1 <= multiply & in_negate;
    x1_enable_s1 <= ~multiply;
    step_s1 <= in_step;
    tag_s1 <= in_tag;
  end

  // ==========================================================================
  // Cycles 1 and 2: partial products and reduction trees
  // ==========================================================================

  // Stage 2 gate, shared by the tree registers
  logic stage2_clk;

  pcv_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid_s1),
    .test_enable (scan_en),
    .gclk        (stage2_clk)
  );

  logic [1:0][XW-1:0] product;

  for (genvar t = 0; t < 2; t++) begin : tree
    logic [1:0][MW-1:0]                      factor;
    logic [1:0][DIGITS-1:0]                  one;
    logic [1:0][DIGITS-1:0]                  two;
    logic [1:0][DIGITS-1:0]                  neg;
    logic [PP_ROWS-1:0][XW-1:0]              pp_row;
    logic [level_rows(LEVELS_A)-1:0][XW-1:0] rows_s2;

    // Real tree: re*w_re and im*w_im. Imaginary tree: im*w_re and re*w_im.
    assign factor[0] = multiplier_s1[t];
    assign factor[1] = multiplier_s1[1-t];
    assign one[0] = booth_one_s1[0];
    assign one[1] = booth_one_s1[1];
    assign two[0] = booth_two_s1[0];
    assign two[1] = booth_two_s1[1];
    assign neg[0] = booth_neg_re_s1;
    assign neg[1] = booth_neg_im_s1[t];

    // Booth selection
    // Each row is digit * factor with its sign bit inverted. The negation
    // carry of a row rides in the free low bits of the next row.
    for (genvar j = 0; j < 2; j++) begin : product_rows
      for (genvar k = 0; k < DIGITS; k++) begin : digit
        logic [PW-1:0] selected;
        logic [PW-1:0] flipped;

        assign selected = ({PW{one[j][k]}} & {factor[j][MW-1], factor[j]})
                        | ({PW{two[j][k]}} & {factor[j], 1'b0});
        assign flipped = selected ^ {PW{neg[j][k]}};

        if (k == 0) begin : first
          assign pp_row[DIGITS*j+k] = XW'({~flipped[PW-1], flipped[PW-2:0]});
        end else begin : next
          assign pp_row[DIGITS*j+k] = XW'({~flipped[PW-1], flipped[PW-2:0], 1'b0, neg[j][k-1]}) << (2*k-2);
        end
      end
    end

    // Last negation carries and the sign correction
    assign pp_row[PP_ROWS-1] = SIGN_CORRECTION + ((XW'(neg[0][DIGITS-1]) + XW'(neg[1][DIGITS-1])) << (2*DIGITS-2));

    // Carry-save levels, four in cycle 1 and two in cycle 2
    for (genvar l = 0; l <= LEVELS; l++) begin : level
      localparam int ROWS = level_rows(l);
      logic [ROWS-1:0][XW-1:0] row;

      if (l == 0) begin : leaves
        assign row = pp_row;
      end else begin : compress
        localparam int IN_ROWS = level_rows(l-1);
        localparam int GROUPS = IN_ROWS / 3;
        logic [IN_ROWS-1:0][XW-1:0] source;

        if (l == LEVELS_A + 1) begin : registered
          assign source = rows_s2;
        end else begin : chained
          assign source = level[l-1].row;
        end

        for (genvar g = 0; g < GROUPS; g++) begin : csa
          logic [XW-1:0] x;
          logic [XW-1:0] y;
          logic [XW-1:0] z;
          logic [XW-2:0] carry;

          assign x = source[3*g];
          assign y = source[3*g+1];
          assign z = source[3*g+2];
          assign carry = (x[XW-2:0] & y[XW-2:0]) | (x[XW-2:0] & z[XW-2:0]) | (y[XW-2:0] & z[XW-2:0]);
          assign row[2*g] = x ^ y ^ z;
          assign row[2*g+1] = {carry, 1'b0};
        end

        for (genvar r = 0; r < IN_ROWS % 3; r++) begin : pass
          assign row[2*GROUPS+r] = source[3*GROUPS+r];
        end
      end
    end

    // Cycle 1 result registers
    // Bits that are zero by construction pass through without a register.
    for (genvar r = 0; r < level_rows(LEVELS_A); r++) begin : stage_row
      localparam logic [XW-1:0] LIVE = live_bits(LEVELS_A, r);

      for (genvar i = 0; i < XW; i++) begin : column
        if (LIVE[i]) begin : live
          logic bit_s2;

          always_ff @(posedge stage2_clk) begin
            bit_s2 <= level[LEVELS_A].row[r][i];
          end

          assign rows_s2[r][i] = bit_s2;
        end else begin : empty
          assign rows_s2[r][i] = level[LEVELS_A].row[r][i];
        end
      end
    end

    // Final adder
    assign product[t] = level[LEVELS].row[0] + level[LEVELS].row[1];
  end

  // Stage 2 and 3 registers
  logic [1:0][MW-1:0] base_s2;
  logic               forward_s2;
  logic               negate_s2;
  logic               x1_enable_s2;
  logic [1:0]         step_s2;
  logic [TAG_W-1:0]   tag_s2;
  logic               stage3_clk;
  logic [1:0][XW-1:0] product_s3;
  logic [1:0][MW-1:0] base_s3;
  logic               forward_s3;
  logic               negate_s3;
  logic               x1_enable_s3;
  logic [1:0]         step_s3;
  logic [TAG_W-1:0]   tag_s3;

  always_ff @(posedge stage2_clk) begin
    base_s2 <= base_s1;
    forward_s2 <= forward_s1;
    negate_s2 <= negate_s1;
    x1_enable_s2 <= x1_enable_s1;
    step_s2 <= step_s1;
    tag_s2 <= tag_s1;
  end

  pcv_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid_s2),
    .test_enable (scan_en),
    .gclk        (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    product_s3 <= product;
    base_s3 <= base_s2;
    forward_s3 <= forward_s2;
    negate_s3 <= negate_s2;
    x1_enable_s3 <= x1_enable_s2;
    step_s3 <= step_s2;
    tag_s3 <= tag_s2;
  end

  // ==========================================================================
  // Cycle 3: post-adder and negation
  // ==========================================================================

  // base is 0 in multiply mode, so the difference is the negated product
  logic [1:0][XW-1:0] x0;
  logic [1:0][XW-1:0] x1;

  for (genvar p = 0; p < 2; p++) begin : post
    logic [XW-1:0] scaled;
    logic [XW-1:0] sum;
    logic [XW-1:0] difference;

    assign scaled = XW'($signed({base_s3[p], 15'd0}));
    assign sum = scaled + product_s3[p];
    assign difference = scaled - product_s3[p];

    always_comb begin
      if (forward_s3) begin
        x0[p] = scaled;
        x1[p] = product_s3[p];
      end else begin
        x0[p] = negate_s3 ? difference : sum;
        x1[p] = difference;
      end
    end
  end

  // Stage 4 registers
  // Bits 13:0 lie below the half bit of every step, so half-up rounding
  // never reads them and they are not registered.
  logic [1:0][XW-1:14] x0_s4;
  logic [1:0][XW-1:14] x1_s4;
  logic               x1_enable_s4;
  logic [1:0]         step_s4;
  logic [TAG_W-1:0]   tag_s4;
  logic               stage4_clk;

  pcv_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid_s3),
    .test_enable (scan_en),
    .gclk        (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    x0_s4[0] <= x0[0][XW-1:14];
    x0_s4[1] <= x0[1][XW-1:14];
    x1_s4[0] <= x1[0][XW-1:14];
    x1_s4[1] <= x1[1][XW-1:14];
    x1_enable_s4 <= x1_enable_s3;
    step_s4 <= step_s3;
    tag_s4 <= tag_s3;
  end

  // ==========================================================================
  // Cycle 4: scaling, rounding and saturation
  // ==========================================================================

  pcv_round #(
    .XW (XW)
  ) u_round (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (valid_s4),
    .in_step      (step_s4),
    .in_x1_enable (x1_enable_s4),
    .in_x0_re     ({x0_s4[0], 14'd0}),
    .in_x0_im     ({x0_s4[1], 14'd0}),
    .in_x1_re     ({x1_s4[0], 14'd0}),
    .in_x1_im     ({x1_s4[1], 14'd0}),
    .out_valid    (out_valid),
    .out_x0       (out_x0),
    .out_x1       (out_x1),
    .out_sat      (out_sat),
    .out_max      (out_max)
  );

  // Output tag
  // The sequencer and the write crossbar read the lane outputs only under
  // out_valid, so the output registers hold between butterflies.
  logic output_clk;

  pcv_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid_s4),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_tag <= tag_s4;
  end

  // Valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
    end else begin
      valid_s1 <= in_valid;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
    end
  end

  // Checked only after five edges out of reset
  valid_latency : assert property (
    @(posedge clk) disable iff (!rst_n)
    !($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5))
    || (out_valid == $past(in_valid, 5))
  );

endmodule
