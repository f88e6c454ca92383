// ----------------------------------------------------------------------------
// tb_pcv_sync.sv : unit testbench for the two-flop synchronizer
// ----------------------------------------------------------------------------

module tb_pcv_sync;

  logic       clk = 1'b0;
  logic       rst_n;
  logic [2:0] d = 3'b000;
  logic [2:0] q;
  logic [2:0] sampled;
  int         errors = 0;

  pcv_sync #(
    .WIDTH (3)
  ) dut (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  always #5 clk = ~clk;

  initial begin
    rst_n = 1'b0;
    #1;
    if (q !== 3'b000) begin
      $error("q not cleared by reset: %b", q);
      errors++;
    end

    // d set after edge n is sampled at n+1 and reaches q at n+2
    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;
    sampled = 3'b000;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge clk);
      #1;
      if (q !== sampled) begin
        $error("cycle %0d: q %b, expected %b", cycle, q, sampled);
        errors++;
      end
      sampled = d;
      d = 3'($urandom);
    end

    // Asynchronous clear
    #2 rst_n = 1'b0;
    #1;
    if (q !== 3'b000) begin
      $error("q not cleared asynchronously: %b", q);
      errors++;
    end

    if (errors == 0) begin
      $display("TEST PASS tb_pcv_sync");
    end else begin
      $fatal(1, "TEST FAIL tb_pcv_sync: %0d errors", errors);
    end
    $finish;
  end

endmodule
