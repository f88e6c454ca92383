// ----------------------------------------------------------------------------
// bfly_tb.sv : butterfly lane testbench against generated vectors
// ----------------------------------------------------------------------------

module bfly_tb;

  localparam int TAG_W     = 13;
  localparam int VW        = 196;
  localparam int MAX_LINES = 8192;
  localparam int LATENCY   = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ==========================================================================
  // Lane
  // ==========================================================================

  logic             in_valid = 1'b0;
  logic [1:0]       in_mode = 2'd0;
  logic [1:0]       in_step = 2'd0;
  logic             in_negate = 1'b0;
  logic             in_conj = 1'b0;
  logic [31:0]      in_a = 32'd0;
  logic [31:0]      in_b = 32'd0;
  logic [31:0]      in_w = 32'd0;
  logic [TAG_W-1:0] in_tag = '0;
  logic             out_valid;
  logic [31:0]      out_x0;
  logic [31:0]      out_x1;
  logic [TAG_W-1:0] out_tag;
  logic             out_sat;
  logic [15:0]      out_max;

  pcv_bfly #(
    .TAG_W (TAG_W)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_mode   (in_mode),
    .in_step   (in_step),
    .in_negate (in_negate),
    .in_conj   (in_conj),
    .in_a      (in_a),
    .in_b      (in_b),
    .in_w      (in_w),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_x0    (out_x0),
    .out_x1    (out_x1),
    .out_tag   (out_tag),
    .out_sat   (out_sat),
    .out_max   (out_max)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  // Fields from bit 195 down: mode, step, negate, conj (a digit each), a, b,
  // w, x0, x1 (eight digits each), sat (one digit), max (four digits)
  logic [VW-1:0] vectors [MAX_LINES];
  logic [VW-1:0] corners [MAX_LINES];
  logic [VW-1:0] randoms [MAX_LINES];
  int            count = 0;
  int            errors = 0;
  int            checked = 0;
  int            saturated = 0;
  int            dropped = 0;
  int            pending[$];

  function automatic bit is_end(logic [VW-1:0] line);
    return $isunknown(line) || line[VW-1:VW-4] == 4'hf;
  endfunction

  task automatic append(ref logic [VW-1:0] source [MAX_LINES]);
    for (int i = 0; i < MAX_LINES && !is_end(source[i]); i++) begin
      vectors[count] = source[i];
      count++;
    end
  endtask

  // ==========================================================================
  // Checker
  // ==========================================================================

  logic [LATENCY:1] valid_history = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_history <= '0;
    end else begin
      valid_history <= {valid_history[LATENCY-1:1], in_valid};
    end
  end

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      int            index;
      logic [VW-1:0] line;
      logic [31:0]   x0;
      logic [31:0]   x1;
      logic          sat;
      logic [15:0]   max;

      if (pending.size() == 0) begin
        $display("MISMATCH out_valid with nothing in flight at %0t", $time);
        errors++;
      end else begin
        index = pending.pop_front();
        line = vectors[index];
        x0 = line[83:52];
        x1 = line[51:20];
        sat = line[16];
        max = line[15:0];
        if (out_x0 !== x0 || out_x1 !== x1 || out_sat !== sat || out_max !== max
            || out_tag !== TAG_W'(index)) begin
          if (errors < 10) begin
            $display("MISMATCH vector %0d %h: x0 %h/%h x1 %h/%h sat %b/%b max %h/%h tag %h/%h",
                     index, line, out_x0, x0, out_x1, x1, out_sat, sat, out_max, max,
                     out_tag, TAG_W'(index));
          end
          errors++;
        end
        checked++;
        saturated += int'(sat);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && out_valid !== valid_history[LATENCY]) begin
      $display("MISMATCH out_valid %b, expected %b at %0t", out_valid, valid_history[LATENCY], $time);
      errors++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change on the falling edge, away from the lane's sampling edge

  task automatic drive(int index);
    logic [VW-1:0] line;

    line = vectors[index];
    in_valid = 1'b1;
    in_mode = line[193:192];
    in_step = line[189:188];
    in_negate = line[184];
    in_conj = line[180];
    in_a = line[179:148];
    in_b = line[147:116];
    in_w = line[115:84];
    in_tag = TAG_W'(index);
    pending.push_back(index);
  endtask

  task automatic idle();
    in_valid = 1'b0;
    in_mode = 2'($urandom);
    in_step = 2'($urandom);
    in_negate = 1'($urandom);
    in_conj = 1'($urandom);
    in_a = $urandom;
    in_b = $urandom;
    in_w = $urandom;
    in_tag = TAG_W'($urandom);
  endtask

  initial begin
    int seed;
    int next;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    $readmemh("tests/cases/bfly/corners.hex", corners);
    $readmemh("tests/cases/bfly/random.hex", randoms);
    append(corners);
    append(randoms);
    $display("bfly_tb: %0d vectors, seed %0d", count, seed);
    if (count == 0) begin
      $display("BENCH FAIL no vectors");
      $fatal(1, "bfly_tb has no vectors");
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Corners back to back, then random vectors with gaps
    next = 0;
    while (next < count) begin
      @(negedge clk);
      if (next == count / 2) begin
        // Reset in mid-traffic: the lane drops what it holds
        idle();
        rst_n = 1'b0;
        @(negedge clk);
        dropped = pending.size();
        pending.delete();
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        drive(next);
        next++;
      end else if (next < 1400 || ($urandom % 4) != 0) begin
        drive(next);
        next++;
      end else begin
        idle();
      end
    end
    @(negedge clk);
    idle();
    repeat (LATENCY + 3) @(negedge clk);

    if (pending.size() != 0) begin
      $display("MISMATCH %0d results missing", pending.size());
      errors++;
    end
    $display("bfly_tb: %0d checked, %0d dropped by the reset, %0d saturated, %0d errors",
             checked, dropped, saturated, errors);
    if (errors != 0 || dropped == 0 || checked + dropped != count) begin
      $display("BENCH FAIL");
      $fatal(1, "bfly_tb failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "bfly_tb watchdog");
  end

endmodule
