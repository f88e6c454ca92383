// ----------------------------------------------------------------------------
// pcv_capture.sv : sample input and ping-pong record writer
// ----------------------------------------------------------------------------

module pcv_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        setup_swap_iq,
  input  logic        setup_negate_q,

  // Samples
  input  logic [31:0] s_tdata,
  input  logic        s_tvalid,
  input  logic        s_tlast,
  output logic        s_tready,

  // Record ownership
  input  logic [1:0]  rec_free,

  // Record port 0 writes
  output logic        wr_en,
  output logic        wr_rec,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,

  // Pulse completion
  output logic        done,
  output logic        done_rec,
  output logic [9:0]  done_len,
  output logic        done_trunc,
  output logic [15:0] done_max,
  output logic        ev_discard,
  output logic        idle
);

  // ==========================================================================
  // Input port
  // ==========================================================================

  // s_tready is a register computed one cycle ahead from the port-side pulse
  // state, so every accepted beat can be written without a stall behind it.
  // Only the accept gate and a final 2:1 choice on s_tlast sit behind the pins.
  logic        ready_q;
  logic        accept;
  logic        pulse_active;
  logic        discarding;
  logic        slot;
  logic [9:0]  count;
  logic [1:0]  claimed;
  logic        pulse_start;
  logic        keep;

  assign s_tready = ready_q;
  assign accept = s_tvalid & ready_q;
  assign pulse_start = accept & ~pulse_active;
  assign keep = ~discarding & ~count[9];

  // Record availability
  // A record stays claimed from the first sample of its pulse until the
  // cycle after done, when the sequencer has taken it off rec_free.
  logic        done_seen;
  logic        done_seen_rec;
  logic        next_slot;
  logic        slot_free;
  logic        next_slot_free;
  logic        ready_between;
  logic        ready_after_last;
  logic        ready_next;
  logic [1:0]  claim;
  logic [1:0]  release_claim;

  assign next_slot = discarding ? slot : ~slot;
  assign slot_free = rec_free[slot] & ~claimed[slot];
  assign next_slot_free = rec_free[next_slot] & ~claimed[next_slot];
  assign ready_between = pulse_active | (enable & slot_free);
  assign ready_after_last = enable & next_slot_free;

  always_comb begin
    if (!accept) begin
      ready_next = ready_between;
    end else if (s_tlast) begin
      ready_next = ready_after_last;
    end else begin
      ready_next = 1'b1;
    end
  end

  assign claim[0] = pulse_start & ~discarding & ~slot;
  assign claim[1] = pulse_start & ~discarding & slot;
  assign release_claim[0] = done_seen & ~done_seen_rec;
  assign release_claim[1] = done_seen & done_seen_rec;

  // The source outlives a core reset alone, so pulse_active follows it
  // through one and only a reset of both domains clears it. In core reset
  // ready_q is 0, no beat is taken and pulse_active holds. A core reset that
  // meets a pulse leaves discarding set up to that pulse's tlast.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      pulse_active <= 1'b0;
    end else if (accept) begin
      pulse_active <= ~s_tlast;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      discarding <= 1'b1;
      slot <= 1'b0;
      count <= '0;
      claimed <= '0;
    end else begin
      ready_q <= ready_next;
      claimed <= (claimed | claim) & ~release_claim;
      if (!pulse_active) begin
        discarding <= 1'b0;
      end
      if (accept) begin
        if (s_tlast) begin
          discarding <= 1'b0;
          slot <= next_slot;
          count <= '0;
        end else begin
          count <= count + {9'd0, ~count[9]};
        end
      end
    end
  end

  // ==========================================================================
  // Beat register
  // ==========================================================================

  logic        beat_valid;
  logic        beat_last;
  logic        beat_keep;
  logic        beat_first;
  logic        beat_discard;
  logic        beat_slot;
  logic [9:0]  beat_index;
  logic [31:0] beat_data;

  // s_tvalid arrives late in the cycle, so the gate takes ready_q alone. The
  // write stage reads the beat only after an accept, when ready_q was high.
  logic        beat_clk;

  pcv_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= s_tdata;
    beat_last <= s_tlast;
    beat_keep <= keep;
    beat_first <= ~pulse_active;
    beat_discard <= discarding;
    beat_slot <= slot;
    beat_index <= count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // ==========================================================================
  // Swap, negate and record write
  // ==========================================================================

  logic [15:0] raw_i;
  logic [15:0] raw_q;
  logic [15:0] entry_i;
  logic [15:0] entry_q;
  logic [15:0] negated_q;
  logic [15:0] stored_q;

  assign raw_i = beat_data[15:0];
  assign raw_q = beat_data[31:16];
  assign entry_i = setup_swap_iq ? raw_q : raw_i;
  assign entry_q = setup_swap_iq ? raw_i : raw_q;

  // sat16(-Q): only -32768 needs the limit
  assign negated_q = (entry_q == 16'h8000) ? 16'h7FFF : (~entry_q + 16'd1);
  assign stored_q = setup_negate_q ? negated_q : entry_q;

  logic        write_valid;
  logic        write_last;
  logic        write_first;
  logic        write_discard;
  logic        write_trunc;
  logic [9:0]  write_index;

  // Every reader qualifies these with wr_en or write_valid
  logic        write_clk;

  pcv_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_rec <= beat_slot;
    wr_addr <= beat_index[8:0];
    wr_data <= {stored_q, entry_i};
    write_last <= beat_last;
    write_first <= beat_first;
    write_discard <= beat_discard;
    write_trunc <= ~beat_keep;
    write_index <= beat_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      wr_en <= beat_valid & beat_keep;
      write_valid <= beat_valid;
    end
  end

  // ==========================================================================
  // Input maximum
  // ==========================================================================

  pcv_cmax u_cmax (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (wr_en),
    .in_first  (write_first),
    .in_word   (wr_data),
    .max_value (done_max)
  );

  // ==========================================================================
  // Pulse completion
  // ==========================================================================

  // A truncated pulse ends on a dropped beat whose index is held at 512
  logic        end_valid;
  logic        end_discard;
  logic        end_slot;
  logic        end_trunc;
  logic [9:0]  end_len;
  logic        end_enable;
  logic        end_clk;

  // Loaded with the last beat of each pulse, and read only with end_valid
  assign end_enable = write_valid & write_last;

  pcv_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (end_enable),
    .test_enable (scan_en),
    .gclk        (end_clk)
  );

  always_ff @(posedge end_clk) begin
    end_slot <= wr_rec;
    end_trunc <= write_trunc & ~write_discard;
    end_len <= write_trunc ? write_index : write_index + 10'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_discard <= 1'b0;
    end else begin
      end_valid <= write_valid & write_last;
      end_discard <= write_valid & write_last & write_discard;
    end
  end

  // The sequencer takes these with done, and done_seen_rec is read with
  // done_seen
  logic        result_clk;

  pcv_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (end_valid),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    done_rec <= end_slot;
    done_len <= end_len;
    done_trunc <= end_trunc;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      ev_discard <= 1'b0;
      done_seen <= 1'b0;
      done_seen_rec <= 1'b0;
    end else begin
      done <= end_valid & ~end_discard;
      ev_discard <= end_discard;
      done_seen <= done;
      done_seen_rec <= done_rec;
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================

  // Samples being discarded hold nothing, so they leave the writer idle
  assign idle = ~(pulse_active & ~discarding) & ~(beat_valid & ~beat_discard) & ~(write_valid & ~write_discard)
              & ~(end_valid & ~end_discard) & ~done;

endmodule
