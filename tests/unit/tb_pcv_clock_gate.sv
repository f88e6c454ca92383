// ----------------------------------------------------------------------------
// tb_pcv_clock_gate.sv : unit testbench for the clock gate
// ----------------------------------------------------------------------------

module tb_pcv_clock_gate;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gclk;
  int   pulses = 0;
  int   errors = 0;

  pcv_clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always #5 clk = ~clk;

  always @(posedge gclk) begin
    pulses++;
  end

  // gclk may only be high while clk is high
  always @(gclk) begin
    if (gclk === 1'b1 && clk !== 1'b1) begin
      $error("gclk high while clk is low");
      errors++;
    end
  end

  task automatic count_edges(input int edges, input int expected, input string what);
    pulses = 0;
    repeat (edges) @(negedge clk);
    if (pulses != expected) begin
      $error("%s: %0d gated edges, expected %0d", what, pulses, expected);
      errors++;
    end
  endtask

  initial begin
    @(negedge clk);
    count_edges(4, 0, "closed");

    enable = 1'b1;
    count_edges(4, 4, "enable");

    // An enable pulse while clk is high passes no edge
    enable = 1'b0;
    @(negedge clk);
    pulses = 0;
    @(posedge clk) #1 enable = 1'b1;
    #2 enable = 1'b0;
    @(negedge clk);
    if (pulses != 0) begin
      $error("enable change while clk high passed an edge");
      errors++;
    end
    count_edges(3, 0, "enable dropped");

    test_enable = 1'b1;
    count_edges(4, 4, "test enable");
    test_enable = 1'b0;
    count_edges(4, 0, "closed again");

    if (errors == 0) begin
      $display("TEST PASS tb_pcv_clock_gate");
    end else begin
      $fatal(1, "TEST FAIL tb_pcv_clock_gate: %0d errors", errors);
    end
    $finish;
  end

endmodule
