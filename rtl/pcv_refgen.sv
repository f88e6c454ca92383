// ----------------------------------------------------------------------------
// pcv_refgen.sv : reference builder, chirp fit and waveform synthesis
// ----------------------------------------------------------------------------

module pcv_refgen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Job
  input  logic        start,
  input  logic        start_rec,
  input  logic [9:0]  start_len,
  input  logic        start_area,

  // Setup
  input  logic        setup_fixed_ref,
  input  logic [31:0] setup_chirp_start,
  input  logic [31:0] setup_chirp_rate,

  // Record port 1 reads
  output logic        rd_en,
  output logic        rd_rec,
  output logic [8:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic        rec_done,

  // Spectrum memory port 0 writes
  output logic        wr_en,
  output logic [1:0]  wr_mem,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,

  // Completion
  output logic        done,
  output logic [15:0] wave_max,
  output logic [31:0] fit_start,
  output logic [31:0] fit_rate,
  output logic        busy
);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  typedef enum logic [3:0] {
    IDLE,
    READ,
    STREAM,
    MUL_NUM_SD,
    MUL_NUM_T,
    MUL_DEN_S2,
    MUL_DEN_S1,
    DIV_B_LOAD,
    DIV_B,
    MUL_A_LOAD,
    MUL_A,
    DIV_A_LOAD,
    DIV_A,
    PREPARE,
    SYNTH,
    DRAIN
  } state_t;

  state_t      state;
  logic        fixed_ref;
  logic        area;
  logic [8:0]  last_index;
  logic [8:0]  read_last;
  logic        stream_end;
  logic        mult_done;
  logic        div_done;
  logic        emit_last;
  logic        write_end;
  logic [8:0]  emit_index;

  assign read_last = fixed_ref ? 9'd0 : last_index;
  assign emit_last = (emit_index == last_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
          end
        end
        READ: begin
          if (rd_addr == read_last) begin
            state <= STREAM;
          end
        end
        STREAM: begin
          if (stream_end) begin
            state <= fixed_ref ? PREPARE : MUL_NUM_SD;
          end
        end
        MUL_NUM_SD: begin
          if (mult_done) begin
            state <= MUL_NUM_T;
          end
        end
        MUL_NUM_T: begin
          if (mult_done) begin
            state <= MUL_DEN_S2;
          end
        end
        MUL_DEN_S2: begin
          if (mult_done) begin
            state <= MUL_DEN_S1;
          end
        end
        MUL_DEN_S1: begin
          if (mult_done) begin
            state <= DIV_B_LOAD;
          end
        end
        DIV_B_LOAD: begin
          state <= DIV_B;
        end
        DIV_B: begin
          if (div_done) begin
            state <= MUL_A_LOAD;
          end
        end
        MUL_A_LOAD: begin
          state <= MUL_A;
        end
        MUL_A: begin
          if (mult_done) begin
            state <= DIV_A_LOAD;
          end
        end
        DIV_A_LOAD: begin
          state <= DIV_A;
        end
        DIV_A: begin
          if (div_done) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= SYNTH;
        end
        SYNTH: begin
          if (emit_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (write_end) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Job parameters
  logic        job_enable;
  logic        job_clk;

  assign job_enable = (state == IDLE) & start;

  pcv_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_enable),
    .test_enable (scan_en),
    .gclk        (job_clk)
  );

  always_ff @(posedge job_clk) begin
    fixed_ref <= setup_fixed_ref;
    area <= start_area;
    last_index <= start_len[8:0] - 9'd1;
    rd_rec <= start_rec;
  end

  assign busy = (state != IDLE) | done;

  // ==========================================================================
  // Record reads
  // ==========================================================================

  // Tags ride with each read: valid, first and last sample
  logic [2:0]  read_tag;
  logic [2:0]  return_tag;
  logic        read_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
      read_tag <= '0;
      return_tag <= '0;
      rec_done <= 1'b0;
    end else begin
      if (state == IDLE && start) begin
        rd_en <= 1'b1;
        rd_addr <= '0;
      end else if (rd_en) begin
        rd_en <= (rd_addr != read_last);
        rd_addr <= rd_addr + 9'd1;
      end
      read_tag <= {rd_en, rd_en & (rd_addr == 9'd0), read_end};
      return_tag <= read_tag;
      rec_done <= read_tag[0];
    end
  end

  assign read_end = rd_en & (rd_addr == read_last);

  // ==========================================================================
  // Phase measurement
  // ==========================================================================

  logic        phase_valid;
  logic [15:0] phase;
  logic [1:0]  phase_tag;

  pcv_cordic_vec #(
    .TAG_W (2)
  ) u_vector (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (return_tag[2]),
    .in_word   (rd_data),
    .in_tag    (return_tag[1:0]),
    .out_valid (phase_valid),
    .out_phase (phase),
    .out_tag   (phase_tag)
  );

  // ==========================================================================
  // Phase differences and sums
  // ==========================================================================

  // Widths for M <= 511 and |d| <= 32,768:
  //   |Sd| < 2^24, |T| = |sum of partial Sd| < 2^32, S1 < 2^17, S2 < 2^26
  logic [15:0]        phase_first;
  logic [15:0]        phase_previous;
  logic signed [15:0] difference;
  logic               difference_valid;
  logic               difference_end;
  logic signed [24:0] sum_d;
  logic signed [32:0] sum_partial;
  logic [16:0]        sum_n;
  logic [25:0]        sum_n2;
  logic [8:0]         index;
  logic [17:0]        index_squared;

  // Phase history
  logic               phase_clk;

  pcv_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_valid),
    .test_enable (scan_en),
    .gclk        (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_previous <= phase;
    difference <= phase - phase_previous;
  end

  // First phase
  logic               phase_first_enable;
  logic               phase_first_clk;

  assign phase_first_enable = phase_valid & phase_tag[1];

  pcv_clock_gate u_phase_first_gate (
    .clk         (clk),
    .enable      (phase_first_enable),
    .test_enable (scan_en),
    .gclk        (phase_first_clk)
  );

  always_ff @(posedge phase_first_clk) begin
    phase_first <= phase;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      difference_end <= 1'b0;
      stream_end <= 1'b0;
    end else begin
      difference_valid <= phase_valid & ~phase_tag[1];
      difference_end <= phase_valid & phase_tag[0];
      stream_end <= difference_end;
    end
  end

  // Sums over n = 1 to M: Sd, T = sum of Sd before each step, S1 and S2
  // The clear acts only in the IDLE cycle that takes start, because nothing
  // reads the sums between jobs. A gate open for all of IDLE would clock them
  // in most cycles of the workload.
  logic               sum_enable;
  logic               sum_clk;

  assign sum_enable = job_enable | difference_valid;

  pcv_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (state == IDLE) begin
      sum_d <= '0;
      sum_partial <= '0;
      sum_n <= '0;
      sum_n2 <= '0;
      index <= 9'd1;
      index_squared <= 18'd1;
    end else begin
      sum_d <= sum_d + 25'(difference);
      sum_partial <= sum_partial + 33'(sum_d);
      sum_n <= sum_n + 17'(index);
      sum_n2 <= sum_n2 + 26'(index_squared);
      index <= index + 9'd1;
      index_squared <= index_squared + 18'({index, 1'b1});
    end
  end

  // ==========================================================================
  // Chirp fit
  // ==========================================================================

  // NumB = M Snd - S1 Sd = (S1 - M) Sd - M T, and Den = M S2 - S1^2.
  // |NumB| < 2^40 and Den < 2^33 for M <= 511, so NumB * 2^21 fits the
  // 61-bit dividend. |Sd * 2^20 - b_q S1| < 2^49.
  logic signed [32:0] mult_a;
  logic [16:0]        mult_b;
  logic               mult_start;
  logic signed [49:0] product;
  logic signed [49:0] fit_acc;
  logic signed [49:0] fit_minuend;
  logic [34:0]        den;
  logic [49:0]        fit_magnitude;
  logic               fit_negative;
  logic [60:0]        div_dividend;
  logic [32:0]        div_divisor;
  logic               div_start;
  logic [60:0]        quotient;
  logic signed [31:0] b_q;
  logic signed [35:0] a_q;
  logic [8:0]         count_m;

  assign count_m = last_index;

  always_comb begin
    mult_a = 33'(sum_d);
    mult_b = sum_n - 17'(count_m);
    mult_start = 1'b0;
    case (state)
      STREAM: begin
        mult_start = stream_end & ~fixed_ref;
      end
      MUL_NUM_SD: begin
        mult_a = sum_partial;
        mult_b = 17'(count_m);
        mult_start = mult_done;
      end
      MUL_NUM_T: begin
        mult_a = 33'(sum_n2);
        mult_b = 17'(count_m);
        mult_start = mult_done;
      end
      MUL_DEN_S2: begin
        mult_a = 33'(sum_n);
        mult_b = sum_n;
        mult_start = mult_done;
      end
      MUL_A_LOAD: begin
        mult_a = 33'(b_q);
        mult_b = sum_n;
        mult_start = 1'b1;
      end
      default: begin
        mult_start = 1'b0;
      end
    endcase
  end

  pcv_multiplier #(
    .AW (33),
    .BW (17)
  ) u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (mult_start),
    .multiplicand (mult_a),
    .multiplier   (mult_b),
    .done         (mult_done),
    .product      (product)
  );

  assign fit_minuend = (state == MUL_A) ? {{5{sum_d[24]}}, sum_d, 20'd0} : fit_acc;

  // Numerators and denominator
  logic               fit_clk;

  pcv_clock_gate u_fit_gate (
    .clk         (clk),
    .enable      (mult_done),
    .test_enable (scan_en),
    .gclk        (fit_clk)
  );

  always_ff @(posedge fit_clk) begin
    case (state)
      MUL_NUM_SD: fit_acc <= product;
      MUL_NUM_T:  fit_acc <= fit_minuend - product;
      MUL_DEN_S2: den <= product[34:0];
      MUL_DEN_S1: den <= den - product[34:0];
      MUL_A:      fit_acc <= fit_minuend - product;
      default:    ;
    endcase
  end

  // Division with rounding half away from zero
  assign fit_magnitude = fit_acc[49] ? 50'(-fit_acc) : 50'(fit_acc);
  assign div_start = (state == DIV_B_LOAD) | (state == DIV_A_LOAD);
  assign div_dividend = (state == DIV_B_LOAD) ? {fit_magnitude[39:0], 21'd0} : {11'd0, fit_magnitude[48:0], 1'b0};
  assign div_divisor = (state == DIV_B_LOAD) ? den[32:0] : {24'd0, count_m};

  // Bit 9 of the length is set only for 512, whose M comes from the low bits
  logic unused_bits;

  assign unused_bits = ^{start_len[9], fit_magnitude[49]};

  always_ff @(posedge clk) begin
    if (div_start) begin
      fit_negative <= fit_acc[49];
    end
  end

  pcv_divider #(
    .DW (61),
    .YW (33)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (div_start),
    .dividend (div_dividend),
    .divisor  (div_divisor),
    .done     (div_done),
    .quotient (quotient)
  );

  // The divider returns q2 = floor(2|x| / y), and rdiv(x, y) is
  // sign(x) * ((q2 + 1) >> 1). The rounding increment and the negation share
  // one incrementer, since -(q + l) is ~q + (1 - l).
  logic        b_over;
  logic        a_over;
  logic [31:0] b_rounded;
  logic [35:0] a_rounded;
  logic [31:0] b_limited;
  logic [35:0] a_limited;

  assign b_over = (|quotient[60:32]) | (&quotient[31:0]);
  assign a_over = (|quotient[60:36]) | (&quotient[35:0]);
  assign b_rounded = ({1'b0, quotient[31:1]} ^ {32{fit_negative}}) + {31'd0, quotient[0] ^ fit_negative};
  assign a_rounded = ({1'b0, quotient[35:1]} ^ {36{fit_negative}}) + {35'd0, quotient[0] ^ fit_negative};
  assign b_limited = fit_negative ? 32'h8000_0000 : 32'h7FFF_FFFF;
  assign a_limited = fit_negative ? 36'h8_0000_0000 : 36'h7_FFFF_FFFF;

  // Coefficients
  // The gate opens for every stream end and quotient, and the conditions
  // below still pick the cycles that load.
  logic        coefficient_enable;
  logic        coefficient_clk;

  assign coefficient_enable = stream_end | div_done;

  pcv_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (coefficient_enable),
    .test_enable (scan_en),
    .gclk        (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    if (state == STREAM && stream_end && fixed_ref) begin
      a_q <= {setup_chirp_start, 4'd0};
      b_q <= setup_chirp_rate;
    end
    if (state == DIV_B && div_done) begin
      b_q <= b_over ? b_limited : b_rounded;
    end
    if (state == DIV_A && div_done) begin
      a_q <= a_over ? a_limited : a_rounded;
    end
  end

  // ==========================================================================
  // Phase accumulator
  // ==========================================================================

  // ph[n] = ph[n-1] + fr[n] with fr[n] = fr[n-1] + b_q. fr is kept one sample
  // ahead, so the two 36-bit adds run side by side.
  logic [35:0] accumulator;
  logic [35:0] frequency;
  logic [35:0] frequency_base;
  logic        emit_valid;

  assign frequency_base = (state == PREPARE) ? a_q : frequency;
  assign emit_valid = (state == SYNTH);

  // Phase and frequency steps
  logic        accumulator_enable;
  logic        accumulator_clk;

  assign accumulator_enable = (state == PREPARE) | emit_valid;

  pcv_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_enable),
    .test_enable (scan_en),
    .gclk        (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (state == PREPARE) begin
      accumulator <= {phase_first, 20'd0};
      emit_index <= '0;
    end else begin
      accumulator <= accumulator + frequency;
      emit_index <= emit_index + 9'd1;
    end
    frequency <= frequency_base + 36'(b_q);
  end

  // ==========================================================================
  // Reference synthesis
  // ==========================================================================

  logic        sample_valid;
  logic [31:0] sample;
  logic [1:0]  sample_tag;

  pcv_cordic_rot #(
    .TAG_W (2)
  ) u_rotate (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (emit_valid),
    .in_angle  (accumulator[35:20]),
    .in_tag    ({emit_index == 9'd0, emit_last}),
    .out_valid (sample_valid),
    .out_word  (sample),
    .out_tag   (sample_tag)
  );

  // ==========================================================================
  // Waveform writes
  // ==========================================================================

  logic [8:0]  write_index;
  logic        write_first;
  logic        write_last;
  logic        write_end_pending;

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      write_index <= '0;
    end else if (sample_valid) begin
      write_index <= write_index + 9'd1;
    end
  end

  // Write port
  // The spectrum memory, the maximum and the end flag read these only with
  // wr_en.
  logic        write_clk;

  pcv_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_mem <= write_index[8:7];
    wr_addr <= {area, 1'b0, write_index[6:0]};
    wr_data <= sample;
    write_first <= sample_tag[1];
    write_last <= sample_tag[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      write_end_pending <= 1'b0;
    end else begin
      wr_en <= sample_valid;
      write_end_pending <= wr_en & write_last;
    end
  end

  pcv_cmax u_cmax (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (wr_en),
    .in_first  (write_first),
    .in_word   (wr_data),
    .max_value (wave_max)
  );

  // ==========================================================================
  // Completion
  // ==========================================================================

  // done follows the last write by two cycles, when wave_max includes it
  assign write_end = write_end_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= write_end;
    end
  end

  // Fit results
  logic        result_clk;

  pcv_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (write_end),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_start <= '0;
      fit_rate <= '0;
    end else begin
      fit_start <= a_q[35:4];
      fit_rate <= b_q;
    end
  end

endmodule
