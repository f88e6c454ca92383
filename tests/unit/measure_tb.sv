// ----------------------------------------------------------------------------
// measure_tb.sv : unit testbench of the measurement unit
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module measure_tb;

  localparam int MaxFrames = 64;
  localparam int MaxJobs = 1024;
  localparam int WatchdogCycles = 400000;
  localparam int StallCycles = 4000;
  localparam int SingleBeatGap = 16;

  // ==========================================================================
  // Clock, reset and the unit
  // ==========================================================================

  real period_ns = 9.43;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  logic             slot_ok;
  logic             reserve = 1'b0;
  logic             start = 1'b0;
  logic             start_frame = 1'b0;
  logic [9:0]       start_len = 10'd0;
  logic             start_trunc = 1'b0;
  logic             start_sat = 1'b0;
  logic [5:0]       start_exp = 6'd0;
  logic             short_rec = 1'b0;
  logic [9:0]       short_len = 10'd0;
  logic             rd_en;
  logic [7:0]       rd_word;
  logic [7:0][31:0] bank_rdata;
  logic [2:0]       rd_rotation;
  logic [7:0][31:0] bank_word;
  logic             readout_done;
  logic [63:0]      res_data;
  logic             res_valid;
  logic             res_last;
  logic             res_ready = 1'b0;
  logic             ev_record;
  logic             empty;

  pcv_measure dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .slot_ok      (slot_ok),
    .reserve      (reserve),
    .start        (start),
    .start_frame  (start_frame),
    .start_len    (start_len),
    .start_trunc  (start_trunc),
    .start_sat    (start_sat),
    .start_exp    (start_exp),
    .short_rec    (short_rec),
    .short_len    (short_len),
    .rd_en        (rd_en),
    .rd_word      (rd_word),
    .rd_rotation  (rd_rotation),
    .bank_word    (bank_word),
    .readout_done (readout_done),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_ready    (res_ready),
    .ev_record    (ev_record),
    .empty        (empty)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0]  frames [MaxFrames * 1024];
  logic [40:0]  jobs [MaxJobs];
  logic [127:0] records [MaxJobs];
  logic [31:0]  settings [3];
  int           job_count;
  int           stall_first;
  int           stall_jobs;
  string        cases = "tests/cases/measure";
  int           errors = 0;

  initial begin
    void'($value$plusargs("cases=%s", cases));
    $readmemh({cases, "/frames.hex"}, frames);
    $readmemh({cases, "/jobs.hex"}, jobs);
    $readmemh({cases, "/records.hex"}, records);
    $readmemh({cases, "/settings.hex"}, settings);
    job_count = int'(settings[0]);
    stall_first = int'(settings[1]);
    stall_jobs = int'(settings[2]);
  end

  // ==========================================================================
  // Bank models, port 1 with two cycles of latency
  // ==========================================================================

  // Between the unit's reads the port returns noise, as lane reads would.
  logic [31:0]      bank [8][256];
  logic [7:0][31:0] bank_stage;
  logic             bank_pending = 1'b0;

  always @(posedge clk) begin
    bank_pending <= rd_en;
    if (rd_en) begin
      for (int b = 0; b < 8; b++) begin
        bank_stage[b] <= bank[b][rd_word];
      end
    end
    if (bank_pending) begin
      bank_rdata <= bank_stage;
    end else if ($urandom_range(1, 0) == 1) begin
      for (int b = 0; b < 8; b++) begin
        bank_rdata[b] <= $urandom;
      end
    end
  end

  // Read crossbar: word i from bank i ^ rotation, registered
  always @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      bank_word[i] <= bank_rdata[3'(i) ^ rd_rotation];
    end
  end

  task automatic load_frame(input int index, input logic slot);
    logic [9:0] a;
    logic [2:0] b;
    for (int address = 0; address < 1024; address++) begin
      a = 10'(address);
      b = a[2:0] ^ a[5:3] ^ a[8:6] ^ {2'b00, a[9]};
      bank[b][{slot, a[9:3]}] = frames[index * 1024 + address];
    end
  endtask

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  int   issued = 0;
  int   measured = 0;
  logic stall_started = 1'b0;
  logic slot = 1'b0;

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_slot();
    while (!slot_ok) begin
      next_cycle();
    end
  endtask

  task automatic issue(input int index);
    logic [40:0] job;
    job = jobs[index];
    wait_slot();
    if (job[40]) begin
      short_rec = 1'b1;
      short_len = job[25:16];
      next_cycle();
      short_rec = 1'b0;
    end else begin
      reserve = 1'b1;
      next_cycle();
      reserve = 1'b0;
      repeat ($urandom_range(3, 0)) begin
        next_cycle();
      end
      load_frame(int'(job[39:32]), slot);
      start = 1'b1;
      start_frame = slot;
      start_len = job[25:16];
      start_trunc = job[12];
      start_sat = job[11];
      start_exp = job[5:0];
      next_cycle();
      start = 1'b0;
      slot = ~slot;
      measured++;
    end
    issued++;
  endtask

  // ==========================================================================
  // Result stream
  // ==========================================================================

  typedef enum int {
    ReadyRandom,
    ReadyLow,
    ReadySingle
  } ready_mode_t;

  ready_mode_t ready_mode = ReadyRandom;
  int          ready_count = 0;

  always @(posedge clk) begin
    #1;
    ready_count++;
    case (ready_mode)
      ReadyLow: res_ready = 1'b0;
      ReadySingle: res_ready = (ready_count % SingleBeatGap == 0);
      default: res_ready = ($urandom_range(9, 0) < 6);
    endcase
  end

  int           received = 0;
  int           events = 0;
  int           readouts = 0;
  logic         have_low = 1'b0;
  logic [63:0]  low_beat;
  logic [127:0] expected;
  logic [127:0] record;
  logic         lent = 1'b0;
  logic         busy = 1'b0;
  int           cycle = 0;
  int           start_cycle = 0;
  int           readout_cycles = 0;
  int           busy_cycles = 0;
  logic         stalled = 1'b0;
  logic [63:0]  stalled_data;
  logic         stalled_last;

  function automatic string fields(input logic [127:0] value);
    return $sformatf("seq=%0d len=%0d flags=%05b exp=%0d delay=%0d width=%0d psl=%0d isr=%0d peak=%0d",
                     value[7:0], value[17:8], value[22:18], value[28:23],
                     $signed(value[46:29]), value[62:47], $signed(value[79:64]),
                     $signed(value[95:80]), value[127:96]);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // Output must hold while stalled
      if (stalled && (!res_valid || res_data != stalled_data || res_last != stalled_last)) begin
        $display("BENCH FAIL output changed while stalled");
        errors++;
      end
      stalled <= res_valid && !res_ready;
      stalled_data <= res_data;
      stalled_last <= res_last;

      if (res_valid && res_ready) begin
        if (res_last != have_low) begin
          $display("BENCH FAIL beat order, res_last %0b", res_last);
          errors++;
        end
        if (!res_last) begin
          low_beat <= res_data;
          have_low <= 1'b1;
        end else begin
          have_low <= 1'b0;
          record = {res_data, low_beat};
          expected = records[received];
          if (received >= job_count) begin
            $display("BENCH FAIL record %0d beyond the jobs issued", received);
            errors++;
          end else if (record !== expected) begin
            $display("BENCH FAIL record %0d", received);
            $display("  got      %s", fields(record));
            $display("  expected %s", fields(expected));
            errors++;
          end
          received <= received + 1;
        end
      end

      if (ev_record) begin
        events <= events + 1;
      end

      // Bank port 1 is used only between start and readout_done
      if (rd_en && !lent) begin
        $display("BENCH FAIL bank read outside the read-out");
        errors++;
      end
      if (start) begin
        lent <= 1'b1;
        start_cycle <= cycle;
        busy <= 1'b1;
      end
      if (busy && slot_ok && !start) begin
        busy <= 1'b0;
        if (busy_cycles == 0) begin
          busy_cycles <= cycle - start_cycle;
        end
      end
      if (readout_done) begin
        if (cycle - start_cycle > readout_cycles) begin
          readout_cycles <= cycle - start_cycle;
        end
        lent <= 1'b0;
        readouts <= readouts + 1;
        if (!lent) begin
          $display("BENCH FAIL readout_done without a read-out");
          errors++;
        end
      end
    end else begin
      stalled <= 1'b0;
      if (res_valid) begin
        $display("BENCH FAIL res_valid in reset");
        errors++;
      end
    end
  end

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    #1;
    repeat (8) begin
      next_cycle();
    end
    rst_n = 1'b1;
    repeat (4) begin
      next_cycle();
    end
    if (!slot_ok || !empty) begin
      $display("BENCH FAIL slot_ok %0b empty %0b after reset", slot_ok, empty);
      errors++;
    end

    fork
      begin
        for (int index = 0; index < job_count; index++) begin
          if (index == stall_first) begin
            stall_started = 1'b1;
          end
          issue(index);
        end
      end
      begin
        // Result FIFO held full, then drained one beat at a time
        wait (stall_started);
        ready_mode = ReadyLow;
        repeat (StallCycles) begin
          next_cycle();
        end
        // A record whose first beat has left no longer takes a slot
        if (slot_ok || !res_valid || (issued - received - int'(have_low)) != 4) begin
          $display("BENCH FAIL stall: slot_ok %0b res_valid %0b held %0d",
                   slot_ok, res_valid, issued - received - int'(have_low));
          errors++;
        end
        ready_mode = ReadySingle;
        wait (received >= stall_first + stall_jobs);
        ready_mode = ReadyRandom;
      end
    join

    wait (received == job_count);
    repeat (4) begin
      next_cycle();
    end
    if (!empty || events != job_count || readouts != measured) begin
      $display("BENCH FAIL end: empty %0b events %0d readouts %0d of %0d", empty, events,
               readouts, measured);
      errors++;
    end

    // Longest read-out, and start to the next free slot of the first job
    $display("FIGURE measure_readout_cycles %0d", readout_cycles);
    $display("FIGURE measure_busy_cycles %0d", busy_cycles);

    // Reset with a record waiting: the output drops and SEQ restarts
    ready_mode = ReadyLow;
    short_rec = 1'b1;
    short_len = 10'd9;
    next_cycle();
    short_rec = 1'b0;
    repeat (3) begin
      next_cycle();
    end
    rst_n = 1'b0;
    #1;
    if (res_valid) begin
      $display("BENCH FAIL res_valid stays high in reset");
      errors++;
    end
    repeat (8) begin
      next_cycle();
    end
    rst_n = 1'b1;
    received = 0;
    job_count = 1;
    records[0] = {108'd0, 1'b1, 1'b0, 10'd5, 8'd0};
    next_cycle();
    short_rec = 1'b1;
    short_len = 10'd5;
    next_cycle();
    short_rec = 1'b0;
    ready_mode = ReadyRandom;
    wait (received == 1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (WatchdogCycles) begin
      @(posedge clk);
    end
    $display("BENCH FAIL watchdog, %0d of %0d records", received, job_count);
    $finish;
  end

endmodule
