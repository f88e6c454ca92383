// ----------------------------------------------------------------------------
// tb_pcv_sram.sv : unit testbench for both SRAM wrappers
// ----------------------------------------------------------------------------

module tb_pcv_sram;

  logic clk = 1'b0;
  logic scan_mode = 1'b0;
  int   errors = 0;

  always #4.715 clk = ~clk;

  // ==========================================================================
  // Wrappers
  // ==========================================================================

  logic        p0_en = 1'b0;
  logic        p0_we = 1'b0;
  logic [3:0]  p0_wmask = 4'hF;
  logic [8:0]  p0_addr = 9'h0;
  logic [31:0] p0_wdata = 32'h0;
  logic        p1_en = 1'b0;
  logic [8:0]  p1_addr = 9'h0;
  logic [31:0] small_p0_rdata;
  logic [31:0] small_p1_rdata;
  logic [31:0] large_p0_rdata;
  logic [31:0] large_p1_rdata;

  pcv_sram_256x32 u_small (
    .clk       (clk),
    .scan_mode (scan_mode),
    .p0_en     (p0_en),
    .p0_we     (p0_we),
    .p0_wmask  (p0_wmask),
    .p0_addr   (p0_addr[7:0]),
    .p0_wdata  (p0_wdata),
    .p0_rdata  (small_p0_rdata),
    .p1_en     (p1_en),
    .p1_addr   (p1_addr[7:0]),
    .p1_rdata  (small_p1_rdata)
  );

  pcv_sram_512x32 u_large (
    .clk       (clk),
    .scan_mode (scan_mode),
    .p0_en     (p0_en),
    .p0_we     (p0_we),
    .p0_wmask  (p0_wmask),
    .p0_addr   (p0_addr),
    .p0_wdata  (p0_wdata),
    .p0_rdata  (large_p0_rdata),
    .p1_en     (p1_en),
    .p1_addr   (p1_addr),
    .p1_rdata  (large_p1_rdata)
  );

  defparam u_small.u_macro.VERBOSE = 0;
  defparam u_large.u_macro.VERBOSE = 0;

  // ==========================================================================
  // Reference contents and checks
  // ==========================================================================

  logic [31:0] small_mem [0:255];
  logic [31:0] large_mem [0:511];

  task automatic check(input logic [31:0] got, input logic [31:0] expected, input string what);
    if (got !== expected) begin
      $error("%s: %h, expected %h", what, got, expected);
      errors++;
    end
  endtask

  // Inputs change one time unit after the rising edge
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic write_word(input logic [8:0] addr, input logic [31:0] data, input logic [3:0] mask);
    p0_en = 1'b1;
    p0_we = 1'b1;
    p0_addr = addr;
    p0_wdata = data;
    p0_wmask = mask;
    next_cycle();
    p0_en = 1'b0;
    p0_we = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (mask[b]) begin
        small_mem[addr[7:0]][8*b +: 8] = data[8*b +: 8];
        large_mem[addr][8*b +: 8] = data[8*b +: 8];
      end
    end
  endtask

  initial begin
    next_cycle();

    // Fill both memories
    for (int a = 0; a < 512; a++) begin
      write_word(9'(a), $urandom, 4'hF);
    end

    // Read latency: issued in cycle c, new data from cycle c+2, held after
    for (int trial = 0; trial < 200; trial++) begin
      logic [8:0]  addr0;
      logic [8:0]  addr1;
      logic [31:0] old_small0;
      logic [31:0] old_large1;
      addr0 = 9'($urandom);
      addr1 = 9'($urandom);
      old_small0 = small_p0_rdata;
      old_large1 = large_p1_rdata;
      p0_en = 1'b1;
      p0_addr = addr0;
      p1_en = 1'b1;
      p1_addr = addr1;
      next_cycle();
      p0_en = 1'b0;
      p1_en = 1'b0;
      p0_addr = 9'($urandom);
      p1_addr = 9'($urandom);
      check(small_p0_rdata, old_small0, "c+1 small p0 still old");
      check(large_p1_rdata, old_large1, "c+1 large p1 still old");
      next_cycle();
      check(small_p0_rdata, small_mem[addr0[7:0]], "c+2 small p0");
      check(small_p1_rdata, small_mem[addr1[7:0]], "c+2 small p1");
      check(large_p0_rdata, large_mem[addr0], "c+2 large p0");
      check(large_p1_rdata, large_mem[addr1], "c+2 large p1");

      // A write on port 0 is not a read and leaves the held word alone
      write_word(9'($urandom), $urandom, 4'($urandom));
      repeat (2) next_cycle();
      check(small_p0_rdata, small_mem[addr0[7:0]], "held small p0");
      check(large_p0_rdata, large_mem[addr0], "held large p0");
      check(large_p1_rdata, large_mem[addr1], "held large p1");
    end

    // Back-to-back reads on port 1
    p1_en = 1'b1;
    p1_addr = 9'd10;
    next_cycle();
    p1_addr = 9'd11;
    next_cycle();
    p1_en = 1'b0;
    check(large_p1_rdata, large_mem[10], "stream word 10");
    next_cycle();
    check(large_p1_rdata, large_mem[11], "stream word 11");

    // Scan mode deselects the macros
    scan_mode = 1'b1;
    p0_en = 1'b1;
    p0_we = 1'b1;
    p0_addr = 9'd7;
    p0_wdata = ~large_mem[7];
    p0_wmask = 4'hF;
    next_cycle();
    p0_en = 1'b0;
    p0_we = 1'b0;
    scan_mode = 1'b0;
    p0_en = 1'b1;
    p0_addr = 9'd7;
    next_cycle();
    p0_en = 1'b0;
    next_cycle();
    check(small_p0_rdata, small_mem[7], "no write in scan mode, small");
    check(large_p0_rdata, large_mem[7], "no write in scan mode, large");

    if (errors == 0) begin
      $display("TEST PASS tb_pcv_sram");
    end else begin
      $fatal(1, "TEST FAIL tb_pcv_sram: %0d errors", errors);
    end
    $finish;
  end

endmodule
