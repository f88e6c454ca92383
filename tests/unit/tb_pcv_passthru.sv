// ----------------------------------------------------------------------------
// tb_pcv_passthru.sv : unit testbench for the pass-through stages
// ----------------------------------------------------------------------------

module tb_pcv_passthru;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en = 1'b0;
  logic         in_valid = 1'b0;
  logic [7:0]   in_side = 8'h0;
  logic [255:0] in_data = 256'h0;
  logic         out_valid;
  logic [7:0]   out_side;
  logic [255:0] out_data;
  int           errors = 0;
  int           beats = 0;

  pcv_passthru dut (
    .clk       (clk),
    .pin_rst_n (rst_n),
    .scan_en   (scan_en),
    .scan_mode (1'b0),
    .in_valid  (in_valid),
    .in_side   (in_side),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_side  (out_side),
    .out_data  (out_data)
  );

  always #4.715 clk = ~clk;

  // ==========================================================================
  // Reference: the input two edges earlier
  // ==========================================================================

  logic         ref_valid [0:1];
  logic [7:0]   ref_side [0:1];
  logic [255:0] ref_data [0:1];
  logic [7:0]   held_side;
  logic [255:0] held_data;
  bit           checking = 1'b0;

  task automatic drive_random(input int valid_percent);
    in_valid = ($urandom_range(99) < valid_percent);
    in_side = 8'($urandom);
    for (int w = 0; w < 8; w++) begin
      in_data[32*w +: 32] = $urandom;
    end
  endtask

  // Check just before each edge, then shift the reference
  always @(posedge clk) begin
    if (checking) begin
      if (out_valid !== ref_valid[1]) begin
        $error("out_valid %b, expected %b", out_valid, ref_valid[1]);
        errors++;
      end
      if (ref_valid[1] && (out_side !== ref_side[1] || out_data !== ref_data[1])) begin
        $error("beat data differs");
        errors++;
      end
      if (!ref_valid[1] && (out_side !== held_side || out_data !== held_data)) begin
        $error("data changed without valid");
        errors++;
      end
      if (ref_valid[1]) begin
        held_side = ref_side[1];
        held_data = ref_data[1];
        beats++;
      end
    end
    ref_valid[1] = ref_valid[0];
    ref_side[1] = ref_side[0];
    ref_data[1] = ref_data[0];
    ref_valid[0] = in_valid && dut.stage1_rst_n;
    ref_side[0] = in_side;
    ref_data[0] = in_data;
  end

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b1;
    #1;
    if (out_valid !== 1'b0) begin
      $error("out_valid not 0 in reset");
      errors++;
    end

    // Valid stays 0 through reset even with valid input
    repeat (4) @(posedge clk);
    if (out_valid !== 1'b0) begin
      $error("out_valid rose in reset");
      errors++;
    end

    // Both stages leave reset on the second edge after the pin
    #1 rst_n = 1'b1;
    in_valid = 1'b0;
    repeat (2) @(posedge clk);
    if (out_valid !== 1'b0) begin
      $error("out_valid rose before the stages left reset");
      errors++;
    end

    // One valid beat so that the held value is known
    #1 drive_random(100);
    @(posedge clk);
    #1 drive_random(0);
    repeat (2) @(posedge clk);
    held_side = out_side;
    held_data = out_data;
    checking = 1'b1;

    // Random traffic, then full rate, then scan_en open
    for (int cycle = 0; cycle < 2000; cycle++) begin
      #1 drive_random(cycle < 1000 ? 40 : 100);
      scan_en = (cycle >= 1500);
      @(posedge clk);
    end

    // Reset in mid-traffic clears valid at once
    #1 drive_random(100);
    #2 rst_n = 1'b0;
    checking = 1'b0;
    #1;
    if (out_valid !== 1'b0) begin
      $error("out_valid not cleared by reset");
      errors++;
    end

    if (beats < 1000) begin
      $error("only %0d beats checked", beats);
      errors++;
    end
    if (errors == 0) begin
      $display("TEST PASS tb_pcv_passthru (%0d beats)", beats);
    end else begin
      $fatal(1, "TEST FAIL tb_pcv_passthru: %0d errors", errors);
    end
    $finish;
  end

endmodule
