// ----------------------------------------------------------------------------
// tb_pcv_reset_sync.sv : unit testbench for the reset synchronizer
// ----------------------------------------------------------------------------

module tb_pcv_reset_sync;

  logic clk = 1'b0;
  logic rst_n_in;
  logic scan_mode = 1'b0;
  logic rst_n_out;
  int   errors = 0;

  pcv_reset_sync dut (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_out)
  );

  always #5 clk = ~clk;

  task automatic expect_out(input logic value, input string what);
    if (rst_n_out !== value) begin
      $error("%s: rst_n_out %b, expected %b", what, rst_n_out, value);
      errors++;
    end
  endtask

  initial begin
    rst_n_in = 1'b0;
    #1 expect_out(1'b0, "power-up");

    // Release on the second rising edge
    @(negedge clk) rst_n_in = 1'b1;
    @(posedge clk) #1 expect_out(1'b0, "first edge after release");
    @(posedge clk) #1 expect_out(1'b1, "second edge after release");

    // Assertion without a clock edge
    @(negedge clk) #1 rst_n_in = 1'b0;
    #0.5 expect_out(1'b0, "asynchronous assertion");

    // A pulse shorter than a cycle still holds the output for two edges
    #1 rst_n_in = 1'b1;
    @(posedge clk) #1 expect_out(1'b0, "short pulse, first edge");
    @(posedge clk) #1 expect_out(1'b1, "short pulse, second edge");

    // Scan mode passes the pin straight through
    scan_mode = 1'b1;
    #1 rst_n_in = 1'b0;
    #0.5 expect_out(1'b0, "scan mode, pin low");
    #1 rst_n_in = 1'b1;
    #0.5 expect_out(1'b1, "scan mode, pin high");

    if (errors == 0) begin
      $display("TEST PASS tb_pcv_reset_sync");
    end else begin
      $fatal(1, "TEST FAIL tb_pcv_reset_sync: %0d errors", errors);
    end
    $finish;
  end

endmodule
