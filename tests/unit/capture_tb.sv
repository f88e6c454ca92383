// ----------------------------------------------------------------------------
// capture_tb.sv : capture writer unit testbench
// ----------------------------------------------------------------------------

module capture_tb;

  localparam int MAX_WORDS = 16384;
  localparam int MAX_PULSES = 256;
  localparam int EVENT_RESET = 1;
  localparam int EVENT_ENABLE_LOW = 2;
  localparam int EVENT_HOLD = 3;
  localparam int EVENT_RESET_DISABLED = 4;
  localparam int EVENT_RESET_ENABLE_LOW = 5;
  localparam int EVENT_RESET_BOTH = 6;
  localparam int HOLD_CYCLES = 700;
  localparam int ENABLE_LOW_CYCLES = 60;
  localparam int RESET_CYCLES = 8;
  localparam int REST_DELAY = 8;
  localparam int WATCHDOG = 3000;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        port_rst_n;
  logic        enable;
  logic        setup_swap_iq;
  logic        setup_negate_q;
  logic [31:0] s_tdata;
  logic        s_tvalid;
  logic        s_tlast;
  logic        s_tready;
  logic [1:0]  rec_free;
  logic        wr_en;
  logic        wr_rec;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic        done;
  logic        done_rec;
  logic [9:0]  done_len;
  logic        done_trunc;
  logic [15:0] done_max;
  logic        ev_discard;
  logic        idle;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  pcv_capture dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (1'b0),
    .enable         (enable),
    .setup_swap_iq  (setup_swap_iq),
    .setup_negate_q (setup_negate_q),
    .s_tdata        (s_tdata),
    .s_tvalid       (s_tvalid),
    .s_tlast        (s_tlast),
    .s_tready       (s_tready),
    .rec_free       (rec_free),
    .wr_en          (wr_en),
    .wr_rec         (wr_rec),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .done           (done),
    .done_rec       (done_rec),
    .done_len       (done_len),
    .done_trunc     (done_trunc),
    .done_max       (done_max),
    .ev_discard     (ev_discard),
    .idle           (idle)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [63:0] vectors [MAX_WORDS];
  string       vector_file;
  int          pulses;
  int          pulse_base [MAX_PULSES];
  logic [63:0] pulse_header [MAX_PULSES];
  logic [63:0] pulse_expect [MAX_PULSES];
  int          errors = 0;

  task automatic fail(input string text);
    errors++;
    $error("%s", text);
  endtask

  function automatic int beats_of(input int pulse);
    return int'(pulse_header[pulse][15:0]);
  endfunction

  function automatic int event_of(input int pulse);
    return int'(pulse_header[pulse][23:20]);
  endfunction

  function automatic int event_beat_of(input int pulse);
    return int'(pulse_header[pulse][41:32]);
  endfunction

  // Beats from the event beat on are discarded where the vectors say so
  function automatic logic discard_of(input int pulse, input int beat);
    return pulse_header[pulse][19] && beat >= event_beat_of(pulse);
  endfunction

  // ==========================================================================
  // Expected outputs
  // ==========================================================================

  typedef struct packed {
    logic [15:0] tag;
    logic        rec;
    logic [8:0]  addr;
    logic [31:0] data;
  } write_t;

  typedef struct packed {
    logic [15:0] tag;
    logic        discard;
    logic        rec;
    logic [9:0]  len;
    logic        trunc;
    logic [15:0] max;
    logic        hold;
  } ending_t;

  write_t      expected_writes [$];
  ending_t     expected_endings [$];

  // ==========================================================================
  // Source state seen by the monitor
  // ==========================================================================

  int          offer_pulse;
  int          offer_beat;
  longint      cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Port rule, records and outputs
  // ==========================================================================

  // The expected s_tready follows the interface rule, registered: it is high
  // after a cycle in which the block is out of reset and a pulse continues, or
  // ENABLE is 1 and the next record is free. A core reset alone keeps the
  // pulse in progress, and only a reset of both clears it.
  logic        model_ready;
  logic        model_pulse;
  logic        model_discard;
  logic        model_slot;
  int          model_first_beat;
  logic [1:0]  owned;
  logic [1:0]  held;
  longint      release_at [2];
  int          record_stall_cycles;
  int          enable_stall_cycles;
  int          done_count;
  int          discard_count;
  int          write_count;
  longint      last_accept;

  initial begin
    rec_free = 2'b11;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (s_tready) begin
        fail("s_tready high in reset");
      end
      model_ready = 1'b0;
      if (!port_rst_n) begin
        model_pulse = 1'b0;
      end
      model_discard = 1'b1;
      model_slot = 1'b0;
      owned = '0;
      held = '0;
      rec_free <= 2'b11;
      expected_writes.delete();
      expected_endings.delete();
      last_accept = cycle;
    end else begin
      logic   accept;
      logic   first;
      logic   pulse_before;
      write_t expected_write;
      ending_t ending;
      int     pulse;
      int     beat;
      int     delay;

      // Records released by the sequencer become free to the rule
      for (int k = 0; k < 2; k++) begin
        if (held[k] && rec_free[k]) begin
          held[k] = 1'b0;
          owned[k] = 1'b0;
        end
      end

      if (s_tready !== model_ready) begin
        fail($sformatf("s_tready %0b, expected %0b", s_tready, model_ready));
      end
      // Discarded samples leave the writer idle
      if (model_pulse && !model_discard && idle) begin
        fail("idle in mid-pulse");
      end
      if (model_pulse && model_discard && !idle) begin
        fail("not idle while the rest of a cut pulse is discarded");
      end

      // Stalls seen
      if (s_tvalid && !s_tready && !model_pulse) begin
        if (!enable) begin
          enable_stall_cycles++;
        end else if (owned[model_slot]) begin
          record_stall_cycles++;
        end
      end

      // Accepted beat
      accept = s_tvalid & s_tready;
      pulse = offer_pulse;
      beat = offer_beat;
      pulse_before = model_pulse;
      if (accept) begin
        last_accept = cycle;
        first = ~model_pulse;
        if (first) begin
          model_first_beat = beat;
        end
        if (model_discard != discard_of(pulse, beat)) begin
          fail($sformatf("pulse %0d beat %0d: discard %0b, vectors say %0b", pulse, beat, model_discard, discard_of(pulse, beat)));
        end
        if (!model_discard && beat - model_first_beat < 512) begin
          expected_write.tag = 16'(pulse);
          expected_write.rec = model_slot;
          expected_write.addr = 9'(beat - model_first_beat);
          expected_write.data = vectors[pulse_base[pulse] + beat][63:32];
          expected_writes.push_back(expected_write);
        end
        if (first && !model_discard) begin
          owned[model_slot] = 1'b1;
        end
        if (s_tlast) begin
          ending.tag = 16'(pulse);
          ending.discard = model_discard;
          ending.rec = model_slot;
          ending.len = pulse_expect[pulse][9:0];
          ending.trunc = pulse_expect[pulse][10];
          ending.max = pulse_expect[pulse][31:16];
          ending.hold = (event_of(pulse) == EVENT_HOLD);
          expected_endings.push_back(ending);
          if (!model_discard && model_slot != pulse_expect[pulse][32]) begin
            fail($sformatf("pulse %0d: record %0d, vectors say %0d", pulse, model_slot, pulse_expect[pulse][32]));
          end
          if (!model_discard) begin
            model_slot = ~model_slot;
          end
          model_pulse = 1'b0;
          model_discard = 1'b0;
        end else begin
          model_pulse = 1'b1;
        end
      end
      if (cycle - last_accept > longint'(WATCHDOG)) begin
        fail("no beat accepted for too long");
        last_accept = cycle;
      end

      // Record writes
      if (wr_en) begin
        if (expected_writes.size() == 0) begin
          fail($sformatf("unexpected write to record %0d word %0d", wr_rec, wr_addr));
        end else begin
          expected_write = expected_writes.pop_front();
          if ({wr_rec, wr_addr, wr_data} != {expected_write.rec, expected_write.addr, expected_write.data}) begin
            fail($sformatf("write record %0d word %0d data %08h, expected %0d %0d %08h", wr_rec, wr_addr, wr_data, expected_write.rec, expected_write.addr, expected_write.data));
          end
        end
        write_count++;
      end

      // Pulse endings
      if (done || ev_discard) begin
        if (done && ev_discard) begin
          fail("done and ev_discard together");
        end
        if (expected_endings.size() == 0) begin
          fail("unexpected pulse ending");
        end else begin
          ending = expected_endings.pop_front();
          if (ev_discard && !ending.discard) begin
            fail("ev_discard for a stored pulse");
          end
          if (done && (ending.discard || done_rec != ending.rec || done_len != ending.len || done_trunc != ending.trunc || done_max != ending.max)) begin
            fail($sformatf("done record %0d len %0d trunc %0b max %0d, expected %0d %0d %0b %0d", done_rec, done_len, done_trunc, done_max, ending.rec, ending.len, ending.trunc, ending.max));
          end
          if (done && expected_writes.size() != 0 && expected_writes[0].tag == ending.tag) begin
            fail("done ahead of the last write");
          end
        end
        if (done) begin
          done_count++;
          rec_free[done_rec] <= 1'b0;
          held[done_rec] = 1'b1;
          delay = ending.hold ? HOLD_CYCLES : 2 + int'($urandom % 30);
          release_at[done_rec] = cycle + longint'(delay);
        end else begin
          discard_count++;
        end
      end

      // Sequencer releases
      for (int k = 0; k < 2; k++) begin
        if (held[k] && !rec_free[k] && cycle >= release_at[k]) begin
          rec_free[k] <= 1'b1;
        end
      end

      // A discard ends at any edge with no pulse in progress, whatever ENABLE does
      if (!pulse_before) begin
        model_discard = 1'b0;
      end

      // Next s_tready by the rule
      model_ready = model_pulse | (enable & ~owned[model_slot]);
    end
  end

  // ==========================================================================
  // Source
  // ==========================================================================

  // Every input changes at the falling edge, where the registered outputs
  // are stable, so the source and the monitor see the same cycle.
  longint      enable_rise_at = 0;

  always @(negedge clk) begin
    if (!enable && cycle >= enable_rise_at) begin
      enable = 1'b1;
    end
  end

  // A core reset alone, or a reset of both domains, which also clears the
  // port state
  task automatic apply_reset(input logic both);
    rst_n = 1'b0;
    port_rst_n = ~both;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    port_rst_n = 1'b1;
  endtask

  task automatic offer(input int pulse, input int beat, input logic bursty);
    logic accepted;
    if (bursty) begin
      while ($urandom % 3 == 0) begin
        s_tvalid = 1'b0;
        @(negedge clk);
      end
    end
    offer_pulse = pulse;
    offer_beat = beat;
    s_tvalid = 1'b1;
    s_tdata = vectors[pulse_base[pulse] + beat][31:0];
    s_tlast = (beat == beats_of(pulse) - 1);
    do begin
      accepted = s_tready & rst_n;
      @(negedge clk);
    end while (!accepted);
  endtask

  initial begin
    int pointer;
    int seed;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/capture/vectors.hex";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh(vector_file, vectors);
    pulses = int'(vectors[0]);
    pointer = 1;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      pulse_header[pulse] = vectors[pointer];
      pulse_expect[pulse] = vectors[pointer + 1];
      pulse_base[pulse] = pointer + 2;
      pointer = pointer + 2 + beats_of(pulse);
    end

    rst_n = 1'b0;
    port_rst_n = 1'b0;
    enable = 1'b1;
    setup_swap_iq = 1'b0;
    setup_negate_q = 1'b0;
    s_tvalid = 1'b0;
    s_tlast = 1'b0;
    s_tdata = '0;
    offer_pulse = 0;
    offer_beat = 0;
    record_stall_cycles = 0;
    enable_stall_cycles = 0;
    done_count = 0;
    discard_count = 0;
    write_count = 0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    port_rst_n = 1'b1;

    for (int pulse = 0; pulse < pulses; pulse++) begin
      logic [1:0] setup;
      logic       bursty;

      setup = pulse_header[pulse][17:16];
      bursty = pulse_header[pulse][56];

      s_tvalid = 1'b0;
      repeat (int'(pulse_header[pulse][55:48])) @(negedge clk);

      // Setup changes only while the writer is idle
      if (setup != {setup_negate_q, setup_swap_iq}) begin
        while (!idle || expected_endings.size() != 0) begin
          @(negedge clk);
        end
        setup_swap_iq = setup[0];
        setup_negate_q = setup[1];
      end

      for (int beat = 0; beat < beats_of(pulse); beat++) begin
        if (event_of(pulse) == EVENT_RESET && beat == event_beat_of(pulse)) begin
          s_tvalid = (beat != 0);
          apply_reset(1'b0);
        end
        if (event_of(pulse) == EVENT_RESET_DISABLED && beat == 0) begin
          while (!idle) begin
            @(negedge clk);
          end
          enable = 1'b0;
          enable_rise_at = cycle + longint'(WATCHDOG);
          apply_reset(1'b1);
          enable_rise_at = cycle + longint'(ENABLE_LOW_CYCLES);
        end

        // The rest is held back until ENABLE has been low for more than four
        // cycles, so that a discard disarmed by ENABLE would show
        if (event_of(pulse) == EVENT_RESET_ENABLE_LOW && beat == event_beat_of(pulse)) begin
          s_tvalid = 1'b0;
          enable = 1'b0;
          enable_rise_at = cycle + longint'(WATCHDOG);
          apply_reset(1'b0);
          enable_rise_at = cycle + longint'(ENABLE_LOW_CYCLES);
          repeat (REST_DELAY) @(negedge clk);
        end
        if (event_of(pulse) == EVENT_RESET_BOTH && beat == event_beat_of(pulse)) begin
          apply_reset(1'b1);
        end
        offer(pulse, beat, bursty);
        if (event_of(pulse) == EVENT_ENABLE_LOW && beat == event_beat_of(pulse)) begin
          enable_rise_at = cycle + longint'(WATCHDOG);
          enable = 1'b0;
        end
      end

      if (event_of(pulse) == EVENT_ENABLE_LOW) begin
        enable_rise_at = cycle + longint'(ENABLE_LOW_CYCLES);
      end
    end
    s_tvalid = 1'b0;

    // Drain
    repeat (40) @(negedge clk);
    if (!idle || expected_writes.size() != 0 || expected_endings.size() != 0) begin
      fail($sformatf("not drained: idle %0b, %0d writes and %0d endings missing", idle, expected_writes.size(), expected_endings.size()));
    end
    if (record_stall_cycles < HOLD_CYCLES / 2) begin
      fail($sformatf("records held for only %0d cycles", record_stall_cycles));
    end
    if (enable_stall_cycles < ENABLE_LOW_CYCLES / 2) begin
      fail($sformatf("enable held the input for only %0d cycles", enable_stall_cycles));
    end
    $display("capture: %0d records, %0d discarded, %0d writes, stalls %0d on records and %0d on enable", done_count, discard_count, write_count, record_stall_cycles, enable_stall_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
