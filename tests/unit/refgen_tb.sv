// ----------------------------------------------------------------------------
// refgen_tb.sv : reference builder unit testbench
// ----------------------------------------------------------------------------

module refgen_tb;

  localparam int MAX_WORDS = 16384;
  localparam int CYCLE_LIMIT = 2000;
  localparam int WATCHDOG = 8000;
  localparam int RESET_CASE = 5;
  localparam int RESET_AFTER = 300;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        start;
  logic        start_rec;
  logic [9:0]  start_len;
  logic        start_area;
  logic        setup_fixed_ref;
  logic [31:0] setup_chirp_start;
  logic [31:0] setup_chirp_rate;
  logic        rd_en;
  logic        rd_rec;
  logic [8:0]  rd_addr;
  logic [31:0] rd_data;
  logic        rec_done;
  logic        wr_en;
  logic [1:0]  wr_mem;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic        done;
  logic [15:0] wave_max;
  logic [31:0] fit_start;
  logic [31:0] fit_rate;
  logic        busy;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  pcv_refgen dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .start             (start),
    .start_rec         (start_rec),
    .start_len         (start_len),
    .start_area        (start_area),
    .setup_fixed_ref   (setup_fixed_ref),
    .setup_chirp_start (setup_chirp_start),
    .setup_chirp_rate  (setup_chirp_rate),
    .rd_en             (rd_en),
    .rd_rec            (rd_rec),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .rec_done          (rec_done),
    .wr_en             (wr_en),
    .wr_mem            (wr_mem),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .done              (done),
    .wave_max          (wave_max),
    .fit_start         (fit_start),
    .fit_rate          (fit_rate),
    .busy              (busy)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [79:0] vectors [MAX_WORDS];
  string       vector_file;
  int          errors;

  // Current case
  int          case_length;
  logic        case_fixed;
  logic        case_area;
  logic        case_rec;
  int          case_gap;
  logic [35:0] case_a_q;
  logic [31:0] case_b_q;
  logic [15:0] case_wave_max;
  int          case_base;
  logic        case_active;

  task automatic fail(input string text);
    errors++;
    $error("%s", text);
  endtask

  function automatic logic [31:0] sample_word(input int n);
    return vectors[case_base + n][31:0];
  endfunction

  function automatic logic [31:0] wave_word(input int n);
    return vectors[case_base + n][63:32];
  endfunction

  function automatic logic [15:0] phase_word(input int n);
    return vectors[case_base + n][79:64];
  endfunction

  function automatic logic [31:0] fill_word(input int memory, input int word);
    return 32'hA500_0000 | (memory << 16) | word;
  endfunction

  // ==========================================================================
  // Memories
  // ==========================================================================

  // Record port 1 returns data two cycles after the address, and garbage in
  // every other cycle, so a late or early sample is seen.
  logic [31:0] record_mem [2][512];
  logic [31:0] spectrum_mem [4][512];
  logic        read_pending;
  logic [31:0] read_word;

  always_ff @(posedge clk) begin
    read_pending <= rd_en;
    read_word <= record_mem[rd_rec][rd_addr];
    rd_data <= read_pending ? read_word : $urandom;
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  longint      cycle = 0;
  longint      start_cycle;
  longint      last_read_cycle;
  int          reads;
  int          writes;
  int          phases;
  int          rec_done_count;
  int          done_count;
  int          build_cycles;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n && case_active) begin

      // Record reads
      if (rd_en) begin
        if (rec_done_count != 0) begin
          fail("read after rec_done");
        end
        if (rd_addr != 9'(reads) || rd_rec != case_rec) begin
          fail($sformatf("read %0d: record %0d word %0d", reads, rd_rec, rd_addr));
        end
        if (reads >= (case_fixed ? 1 : case_length)) begin
          fail($sformatf("read %0d beyond the pulse", reads));
        end
        reads++;
        last_read_cycle = cycle;
      end

      if (rec_done) begin
        if (rec_done_count != 0 || cycle != last_read_cycle + 2 || reads != (case_fixed ? 1 : case_length)) begin
          fail($sformatf("rec_done at cycle %0d, last read at %0d, %0d reads", cycle, last_read_cycle, reads));
        end
        rec_done_count++;
      end

      // Phase stream
      if (dut.phase_valid) begin
        if (dut.phase != phase_word(phases)) begin
          fail($sformatf("phase %0d: %0d, expected %0d", phases, dut.phase, phase_word(phases)));
        end
        phases++;
      end

      // Waveform writes
      if (wr_en) begin
        if (writes >= case_length) begin
          fail($sformatf("write %0d beyond the pulse", writes));
        end else begin
          if (wr_mem != 2'(writes >> 7) || wr_addr != {case_area, 1'b0, 7'(writes)}) begin
            fail($sformatf("write %0d: memory %0d word %0h", writes, wr_mem, wr_addr));
          end
          if (wr_data != wave_word(writes)) begin
            fail($sformatf("sample %0d: %08h, expected %08h", writes, wr_data, wave_word(writes)));
          end
        end
        spectrum_mem[wr_mem][wr_addr] <= wr_data;
        writes++;
      end

      // Completion
      if (done) begin
        build_cycles = int'(cycle - start_cycle);
        if (writes != case_length || phases != (case_fixed ? 1 : case_length) || rec_done_count != 1) begin
          fail($sformatf("done after %0d writes, %0d phases, %0d rec_done", writes, phases, rec_done_count));
        end
        if (wave_max != case_wave_max) begin
          fail($sformatf("wave_max %0d, expected %0d", wave_max, case_wave_max));
        end
        if (fit_start != case_a_q[35:4] || fit_rate != case_b_q) begin
          fail($sformatf("fit_start %08h fit_rate %08h, expected %08h %08h", fit_start, fit_rate, case_a_q[35:4], case_b_q));
        end
        if (dut.a_q != case_a_q) begin
          fail($sformatf("a_q %09h, expected %09h", dut.a_q, case_a_q));
        end
        if (!busy) begin
          fail("busy low with done");
        end
        done_count++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Inputs change at the falling edge, where the registered outputs are stable

  task automatic clear_case();
    reads = 0;
    writes = 0;
    phases = 0;
    rec_done_count = 0;
    done_count = 0;
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic check_memory();
    for (int memory = 0; memory < 4; memory++) begin
      for (int word = 0; word < 512; word++) begin
        int  index;
        logic written;
        index = memory * 128 + (word & 127);
        written = (word[8] == case_area) && !word[7] && (index < case_length);
        if (written && spectrum_mem[memory][word] != wave_word(index)) begin
          fail($sformatf("spectrum %0d word %0h holds %08h", memory, word, spectrum_mem[memory][word]));
        end
        if (!written && spectrum_mem[memory][word] != fill_word(memory, word)) begin
          fail($sformatf("spectrum %0d word %0h overwritten", memory, word));
        end
      end
    end
  endtask

  initial begin
    int cases;
    int pointer;
    int worst_512;
    logic [79:0] header;

    errors = 0;
    worst_512 = 0;
    case_active = 1'b0;
    start = 1'b0;
    start_rec = 1'b0;
    start_len = '0;
    start_area = 1'b0;
    setup_fixed_ref = 1'b0;
    setup_chirp_start = '0;
    setup_chirp_rate = '0;
    rst_n = 1'b0;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/refgen/vectors.hex";
    end
    $readmemh(vector_file, vectors);
    cases = int'(vectors[0]);
    pointer = 1;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int number = 0; number < cases; number++) begin
      bit retry;
      header = vectors[pointer];
      case_length = int'(header[9:0]);
      case_fixed = header[16];
      case_area = header[17];
      case_rec = header[18];
      case_gap = int'(header[31:24]);
      setup_chirp_start = vectors[pointer + 1][31:0];
      setup_chirp_rate = vectors[pointer + 1][63:32];
      setup_fixed_ref = case_fixed;
      case_a_q = vectors[pointer + 2][35:0];
      case_b_q = vectors[pointer + 3][31:0];
      case_wave_max = vectors[pointer + 3][47:32];
      case_base = pointer + 4;
      pointer = case_base + case_length;

      // Fresh memories: the record beyond the pulse holds noise
      for (int word = 0; word < 512; word++) begin
        record_mem[case_rec][word] = (word < case_length) ? sample_word(word) : $urandom;
        record_mem[!case_rec][word] = $urandom;
        for (int memory = 0; memory < 4; memory++) begin
          spectrum_mem[memory][word] = fill_word(memory, word);
        end
      end

      retry = (number == RESET_CASE);
      do begin
        repeat (case_gap) @(negedge clk);
        if (busy) begin
          fail($sformatf("case %0d: busy before start", number));
        end
        clear_case();
        case_active = 1'b1;
        start = 1'b1;
        start_rec = case_rec;
        start_len = 10'(case_length);
        start_area = case_area;
        @(negedge clk);
        start_cycle = cycle;
        start = 1'b0;
        start_rec = 1'bx;
        start_len = 'x;
        start_area = 1'bx;

        // One build is cut short by a reset and then run again
        if (retry) begin
          repeat (RESET_AFTER) @(negedge clk);
          case_active = 1'b0;
          apply_reset();
          if (busy || wr_en || rd_en) begin
            fail("reset left the builder active");
          end
          for (int word = 0; word < 512; word++) begin
            for (int memory = 0; memory < 4; memory++) begin
              spectrum_mem[memory][word] = fill_word(memory, word);
            end
          end
          retry = 0;
          continue;
        end

        for (int waited = 0; done_count == 0; waited++) begin
          if (waited == WATCHDOG) begin
            fail($sformatf("case %0d: no done", number));
            break;
          end
          @(negedge clk);
        end
        case_active = 1'b0;
        break;
      end while (1);

      if (busy) begin
        fail($sformatf("case %0d: busy after done", number));
      end
      check_memory();
      if (case_length == 512 && !case_fixed && build_cycles > worst_512) begin
        worst_512 = build_cycles;
      end
      $display("case %0d: N %0d fixed %0d built in %0d cycles", number, case_length, case_fixed, build_cycles);
    end

    if (worst_512 >= CYCLE_LIMIT) begin
      fail($sformatf("a 512-sample build took %0d cycles", worst_512));
    end
    $display("FIGURE refgen_cycles_512 %0d", worst_512);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
