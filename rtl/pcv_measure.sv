// ----------------------------------------------------------------------------
// pcv_measure.sv : correlation measurement and result FIFO
// ----------------------------------------------------------------------------

module pcv_measure (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Job control
  output logic             slot_ok,
  input  logic             reserve,
  input  logic             start,
  input  logic             start_frame,
  input  logic [9:0]       start_len,
  input  logic             start_trunc,
  input  logic             start_sat,
  input  logic [5:0]       start_exp,
  input  logic             short_rec,
  input  logic [9:0]       short_len,

  // Bank port 1
  output logic             rd_en,
  output logic [7:0]       rd_word,
  output logic [2:0]       rd_rotation,
  input  logic [7:0][31:0] bank_word,
  output logic             readout_done,

  // Results
  output logic [63:0]      res_data,
  output logic             res_valid,
  output logic             res_last,
  input  logic             res_ready,
  output logic             ev_record,
  output logic             empty
);

  // The powers of a group arrive five cycles after its read, and the running
  // results settle four cycles later. The drain therefore lasts nine cycles
  // from the cycle of the last read, with the count running down to zero.
  localparam logic [3:0] DrainCycles = 4'd8;

  localparam logic [1:0] PassPeak = 2'd1;
  localparam logic [1:0] PassWalk = 2'd2;
  localparam logic [1:0] PassEnergy = 2'd3;

  typedef enum logic [3:0] {
    Idle,
    Reserved,
    Read,
    Drain,
    Decide,
    DelayDivide,
    LeftDivide,
    RightDivide,
    Width,
    Limit,
    Sidelobe,
    Integrated,
    Push
  } state_t;

  state_t state;
  logic   launch;

  // ==========================================================================
  // Job registers
  // ==========================================================================

  logic       job_frame;
  logic [9:0] job_length;
  logic       job_truncated;
  logic       job_saturated;
  logic [5:0] job_exponent;
  logic [9:0] low;
  logic [9:0] high;
  logic       job_clk;

  // Job field clock
  pcv_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (job_clk)
  );

  // The extent is 512 - (N - 1) to 512 + (N - 1)
  always_ff @(posedge job_clk) begin
    job_frame <= start_frame;
    job_length <= start_len;
    job_truncated <= start_trunc;
    job_saturated <= start_sat;
    job_exponent <= start_exp;
    low <= 10'd513 - start_len;
    high <= 10'd511 + start_len;
  end

  // ==========================================================================
  // Bank reads
  // ==========================================================================

  logic [1:0] pass;
  logic [6:0] group;
  logic [3:0] drain_count;
  logic [1:0] issue_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= (state == Read);
    end
  end

  always_ff @(posedge clk) begin
    rd_word <= {job_frame, group};
    issue_pass <= pass;
  end

  // ==========================================================================
  // Read data pipeline
  // ==========================================================================

  // Tags follow each read: stage 1 is the macro access, stage 2 the wrapper's
  // capture register, stage 3 the unscrambled words, stage 4 the partial
  // products and stage 5 the powers.
  logic [5:1]       tag_valid;
  logic [5:1][1:0]  tag_pass;
  logic [5:1][6:0]  tag_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 5'd0;
    end else begin
      tag_valid <= {tag_valid[4:1], rd_en};
    end
  end

  always_ff @(posedge clk) begin
    tag_pass <= {tag_pass[4:1], issue_pass};
    tag_group <= {tag_group[4:1], rd_word[6:0]};
  end

  // Word i of group g lies in bank i ^ rotation(g). The read crossbar puts
  // the words back in order, and its register is stage 3.
  assign rd_rotation = tag_group[2][2:0] ^ tag_group[2][5:3] ^ {2'b00, tag_group[2][6]};

  // Magnitude squared. The reduction and the walk read the powers only under
  // tag_valid[5], so each stage of the unit is clocked by the valid of its input.
  logic [7:0][31:0] power;

  for (genvar i = 0; i < 8; i++) begin : g_power
    pcv_measure_power u_power (
      .clk           (clk),
      .scan_en       (scan_en),
      .word_valid    (tag_valid[3]),
      .product_valid (tag_valid[4]),
      .word          (bank_word[i]),
      .power         (power[i])
    );
  end

  // Masks of the energy pass, formed one stage ahead of the powers
  logic [9:0]      left_null;
  logic [9:0]      right_null;
  logic [7:0][9:0] mask_address;
  logic [7:0]      in_main;
  logic [7:0]      in_extent;
  logic [7:0]      max_mask_q;
  logic [7:0]      sum_mask_q;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      mask_address[i] = {tag_group[4], 3'(i)};
      in_main[i] = (mask_address[i] >= left_null) && (mask_address[i] <= right_null);
      in_extent[i] = (mask_address[i] >= low) && (mask_address[i] <= high);
    end
  end

  always_ff @(posedge clk) begin
    if (tag_pass[4] == PassEnergy) begin
      max_mask_q <= in_extent & ~in_main;
      sum_mask_q <= in_main;
    end else begin
      max_mask_q <= 8'hFF;
      sum_mask_q <= 8'hFF;
    end
  end

  // ==========================================================================
  // Peak, energy and sidelobe reduction
  // ==========================================================================

  logic        reduce_clear;
  logic        reduce_valid;
  logic [31:0] reduce_maximum;
  logic [9:0]  reduce_address;
  logic [41:0] reduce_total;

  assign reduce_valid = tag_valid[5] & (tag_pass[5] != PassWalk);
  assign reduce_clear = start | (state == Decide);

  pcv_measure_reduce u_reduce (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (reduce_clear),
    .in_valid        (reduce_valid),
    .in_group        (tag_group[5]),
    .in_power        (power),
    .max_mask        (max_mask_q),
    .sum_mask        (sum_mask_q),
    .maximum         (reduce_maximum),
    .maximum_address (reduce_address),
    .total           (reduce_total)
  );

  // Peak pass results, kept while the reduction is reused for the energy pass
  logic [31:0] peak;
  logic [41:0] energy;
  logic        no_signal;
  logic        at_edge;
  logic        peak_clk;

  assign no_signal = (reduce_maximum == 32'd0);
  assign at_edge = (reduce_address <= low) || (reduce_address >= high);

  // Peak pass clock
  pcv_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (state == Decide),
    .test_enable (scan_en),
    .gclk        (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    peak <= reduce_maximum;
    energy <= reduce_total;
  end

  // ==========================================================================
  // Mainlobe walk
  // ==========================================================================

  logic        walk_clear;
  logic        walk_valid;
  logic [31:0] below;
  logic [31:0] above;
  logic        left_found;
  logic [9:0]  left;
  logic [31:0] left_power;
  logic [31:0] left_next_power;
  logic        right_found;
  logic [9:0]  right;
  logic [31:0] right_previous_power;
  logic [31:0] right_power;

  assign walk_clear = (state == Decide);
  assign walk_valid = tag_valid[5] & (tag_pass[5] == PassWalk);

  pcv_measure_walk u_walk (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .clear                (walk_clear),
    .low                  (low),
    .high                 (high),
    .peak_address         (reduce_address),
    .peak                 (peak),
    .in_valid             (walk_valid),
    .in_group             (tag_group[5]),
    .in_power             (power),
    .below                (below),
    .above                (above),
    .left_found           (left_found),
    .left                 (left),
    .left_power           (left_power),
    .left_next_power      (left_next_power),
    .right_found          (right_found),
    .right                (right),
    .right_previous_power (right_previous_power),
    .right_power          (right_power),
    .left_null            (left_null),
    .right_null           (right_null)
  );

  // ==========================================================================
  // Interpolation
  // ==========================================================================

  logic               divider_start;
  logic        [32:0] divider_x_plus;
  logic        [32:0] divider_x_minus;
  logic        [32:0] divider_y_plus;
  logic        [32:0] divider_y_minus;
  logic        [32:0] divider_y_extra;
  logic               divider_done;
  logic signed [9:0]  divider_quotient;

  assign divider_start = launch & ((state == DelayDivide) | (state == LeftDivide) | (state == RightDivide));

  // Delay:  rdiv(256 (v[p+1] - v[p-1]), 2 (2P - v[p-1] - v[p+1]))
  // Left:   rdiv(256 (P - 2 v[l3]), 2 (v[l3+1] - v[l3]))
  // Right:  rdiv(256 (2 v[r3-1] - P), 2 (v[r3-1] - v[r3]))
  always_comb begin
    case (state)
      LeftDivide: begin
        divider_x_plus = 33'(peak);
        divider_x_minus = {left_power, 1'b0};
        divider_y_plus = 33'(left_next_power);
        divider_y_minus = 33'(left_power);
        divider_y_extra = 33'd0;
      end
      RightDivide: begin
        divider_x_plus = {right_previous_power, 1'b0};
        divider_x_minus = 33'(peak);
        divider_y_plus = 33'(right_previous_power);
        divider_y_minus = 33'(right_power);
        divider_y_extra = 33'd0;
      end
      default: begin
        divider_x_plus = 33'(above);
        divider_x_minus = 33'(below);
        divider_y_plus = {peak, 1'b0};
        divider_y_minus = 33'(below);
        divider_y_extra = 33'(above);
      end
    endcase
  end

  pcv_measure_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (divider_start),
    .x_plus   (divider_x_plus),
    .x_minus  (divider_x_minus),
    .y_plus   (divider_y_plus),
    .y_minus  (divider_y_minus),
    .y_extra  (divider_y_extra),
    .done     (divider_done),
    .quotient (divider_quotient)
  );

  logic signed [9:0] delay_fraction;
  logic signed [9:0] left_fraction;
  logic signed [9:0] right_fraction;
  logic              fraction_clk;

  // Fraction clock
  pcv_clock_gate u_fraction_gate (
    .clk         (clk),
    .enable      (divider_done),
    .test_enable (scan_en),
    .gclk        (fraction_clk)
  );

  always_ff @(posedge fraction_clk) begin
    case (state)
      LeftDivide: left_fraction <= divider_quotient;
      RightDivide: right_fraction <= divider_quotient;
      default: delay_fraction <= divider_quotient;
    endcase
  end

  // Crossings and width in 1/256 sample
  logic signed [19:0] left_crossing;
  logic signed [19:0] right_crossing;
  logic signed [19:0] span;
  logic        [41:0] side_energy;
  logic        [41:0] main_energy;
  logic        [31:0] sidelobe;
  logic               crossing_clk;

  assign main_energy = reduce_total;
  assign sidelobe = reduce_maximum;
  assign span = right_crossing - left_crossing;

  // Crossing clock
  pcv_clock_gate u_crossing_gate (
    .clk         (clk),
    .enable      (state == Width),
    .test_enable (scan_en),
    .gclk        (crossing_clk)
  );

  always_ff @(posedge crossing_clk) begin
    if (left_found) begin
      left_crossing <= {2'b00, left, 8'd0} + 20'(left_fraction);
    end else begin
      left_crossing <= {2'b00, low, 8'd0};
    end
    if (right_found) begin
      right_crossing <= {2'b00, right - 10'd1, 8'd0} + 20'(right_fraction);
    end else begin
      right_crossing <= {2'b00, high, 8'd0};
    end
    side_energy <= energy - main_energy;
  end

  // ==========================================================================
  // Levels
  // ==========================================================================

  logic        decibel_start;
  logic [41:0] decibel_numerator;
  logic [41:0] decibel_denominator;
  logic        decibel_done;
  logic [15:0] decibel_level;

  assign decibel_start = launch & ((state == Sidelobe) | (state == Integrated));
  assign decibel_numerator = (state == Integrated) ? side_energy : 42'(sidelobe);
  assign decibel_denominator = (state == Integrated) ? main_energy : 42'(peak);

  pcv_measure_decibel u_decibel (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (decibel_start),
    .numerator   (decibel_numerator),
    .denominator (decibel_denominator),
    .done        (decibel_done),
    .level       (decibel_level)
  );

  // ==========================================================================
  // Record fields
  // ==========================================================================

  logic        flag_no_signal;
  logic        flag_edge;
  logic [17:0] delay;
  logic [15:0] width;
  logic [15:0] sidelobe_level;
  logic [15:0] integrated_level;
  logic        record_clk;

  // Record field clock
  pcv_clock_gate u_record_gate (
    .clk         (clk),
    .enable      ((state == Decide) | (state == Limit) | decibel_done),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (state == Decide) begin
      flag_no_signal <= no_signal;
      flag_edge <= ~no_signal & at_edge;
      if (no_signal) begin
        delay <= 18'd0;
      end else begin
        delay <= {~reduce_address[9], reduce_address[8:0], 8'd0};
      end
      width <= 16'd0;
      sidelobe_level <= 16'd0;
      integrated_level <= 16'd0;
    end
    if (state == Limit) begin
      delay <= delay + 18'(delay_fraction);
      if (span > 20'sd65535) begin
        width <= 16'hFFFF;
      end else begin
        width <= span[15:0];
      end
    end
    if (decibel_done) begin
      if (state == Sidelobe) begin
        sidelobe_level <= (sidelobe == 32'd0) ? 16'h8000 : decibel_level;
      end else begin
        integrated_level <= (side_energy == 42'd0) ? 16'h8000 : decibel_level;
      end
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      launch <= 1'b0;
      pass <= PassPeak;
      group <= 7'd0;
      drain_count <= 4'd0;
      readout_done <= 1'b0;
    end else begin
      launch <= 1'b0;
      readout_done <= 1'b0;
      case (state)
        Idle: begin
          if (reserve) begin
            state <= Reserved;
          end
        end
        Reserved: begin
          if (start) begin
            state <= Read;
            pass <= PassPeak;
            group <= 7'd0;
          end
        end
        Read: begin
          group <= group + 7'd1;
          if (group == 7'd127) begin
            state <= Drain;
            drain_count <= DrainCycles;
          end
        end
        Drain: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == 4'd0) begin
            if (pass == PassPeak) begin
              state <= Decide;
            end else if (pass == PassWalk) begin
              state <= Read;
              pass <= PassEnergy;
            end else begin
              state <= DelayDivide;
              launch <= 1'b1;
              readout_done <= 1'b1;
            end
          end
        end
        Decide: begin
          if (no_signal || at_edge) begin
            state <= Push;
            readout_done <= 1'b1;
          end else begin
            state <= Read;
            pass <= PassWalk;
          end
        end
        DelayDivide: begin
          if (divider_done) begin
            launch <= 1'b1;
            if (left_found) begin
              state <= LeftDivide;
            end else if (right_found) begin
              state <= RightDivide;
            end else begin
              state <= Width;
            end
          end
        end
        LeftDivide: begin
          if (divider_done) begin
            launch <= 1'b1;
            if (right_found) begin
              state <= RightDivide;
            end else begin
              state <= Width;
            end
          end
        end
        RightDivide: begin
          if (divider_done) begin
            state <= Width;
          end
        end
        Width: begin
          state <= Limit;
        end
        Limit: begin
          state <= Sidelobe;
          launch <= 1'b1;
        end
        Sidelobe: begin
          if (decibel_done) begin
            state <= Integrated;
            launch <= 1'b1;
          end
        end
        Integrated: begin
          if (decibel_done) begin
            state <= Push;
          end
        end
        // Push, and the unused codes
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // ==========================================================================
  // Result FIFO
  // ==========================================================================

  logic [7:0]   sequence_number;
  logic         push;
  logic [127:0] measured_record;
  logic [127:0] short_record;
  logic         fifo_full;
  logic         fifo_drained;

  assign measured_record = {
    peak,
    integrated_level,
    sidelobe_level,
    1'b0,
    width,
    delay,
    job_exponent,
    job_saturated,
    flag_edge,
    flag_no_signal,
    1'b0,
    job_truncated,
    job_length,
    sequence_number
  };

  assign short_record = {
    108'd0,
    1'b1,
    1'b0,
    short_len,
    sequence_number
  };

  assign push = (state == Push) | short_rec;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= 8'd0;
    end else if (push) begin
      sequence_number <= sequence_number + 8'd1;
    end
  end

  pcv_measure_fifo u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_record (short_rec ? short_record : measured_record),
    .full        (fifo_full),
    .drained     (fifo_drained),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_ready   (res_ready),
    .ev_record   (ev_record)
  );

  assign slot_ok = (state == Idle) & ~fifo_full;
  assign empty = (state == Idle) & fifo_drained;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Bank port 1 is lent to this unit from start to readout_done
  logic lent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lent <= 1'b0;
    end else if (start) begin
      lent <= 1'b1;
    end else if (readout_done) begin
      lent <= 1'b0;
    end
  end

  reads_while_lent : assert property (
    @(posedge clk) disable iff (!rst_n)
    rd_en |-> lent
  );

  reserve_when_free : assert property (
    @(posedge clk) disable iff (!rst_n)
    reserve |-> slot_ok
  );

  short_when_free : assert property (
    @(posedge clk) disable iff (!rst_n)
    short_rec |-> slot_ok && !reserve
  );

  start_after_reserve : assert property (
    @(posedge clk) disable iff (!rst_n)
    start |-> (state == Reserved)
  );

  width_not_negative : assert property (
    @(posedge clk) disable iff (!rst_n)
    (state == Limit) |-> !span[19]
  );

endmodule
