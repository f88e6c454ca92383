// ----------------------------------------------------------------------------
// twiddle_tb.sv : twiddle unit testbench with the table SRAM
// ----------------------------------------------------------------------------

module twiddle_tb;

  localparam int LANES  = 4;
  localparam int CYCLES = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ==========================================================================
  // Twiddle unit and table
  // ==========================================================================

  logic                   rd_en = 1'b0;
  logic [7:0]             rd_addr0 = 8'd0;
  logic [7:0]             rd_addr1 = 8'd0;
  logic [LANES-1:0]       lane_port = '0;
  logic [LANES-1:0]       lane_rot = '0;
  logic [LANES-1:0]       lane_ref = '0;
  logic [LANES-1:0][31:0] ref_rdata = '0;
  logic [LANES-1:0][31:0] lane_w;
  logic                   twl_en = 1'b0;
  logic                   twl_we = 1'b0;
  logic [7:0]             twl_addr = 8'd0;
  logic [31:0]            twl_wdata = 32'd0;
  logic [3:0]             twl_wmask = 4'd0;
  logic [31:0]            twl_rdata;
  logic                   tw_p0_en;
  logic                   tw_p0_we;
  logic [3:0]             tw_p0_wmask;
  logic [7:0]             tw_p0_addr;
  logic [31:0]            tw_p0_wdata;
  logic [31:0]            tw_p0_rdata;
  logic                   tw_p1_en;
  logic [7:0]             tw_p1_addr;
  logic [31:0]            tw_p1_rdata;

  pcv_twiddle #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .rd_en       (rd_en),
    .rd_addr0    (rd_addr0),
    .rd_addr1    (rd_addr1),
    .lane_port   (lane_port),
    .lane_rot    (lane_rot),
    .lane_ref    (lane_ref),
    .ref_rdata   (ref_rdata),
    .lane_valid  (1'b1),
    .lane_w      (lane_w),
    .twl_en      (twl_en),
    .twl_we      (twl_we),
    .twl_addr    (twl_addr),
    .twl_wdata   (twl_wdata),
    .twl_wmask   (twl_wmask),
    .twl_rdata   (twl_rdata),
    .tw_p0_en    (tw_p0_en),
    .tw_p0_we    (tw_p0_we),
    .tw_p0_wmask (tw_p0_wmask),
    .tw_p0_addr  (tw_p0_addr),
    .tw_p0_wdata (tw_p0_wdata),
    .tw_p0_rdata (tw_p0_rdata),
    .tw_p1_en    (tw_p1_en),
    .tw_p1_addr  (tw_p1_addr),
    .tw_p1_rdata (tw_p1_rdata)
  );

  pcv_sram_256x32 u_table (
    .clk      (clk),
    .scan_mode(1'b0),
    .p0_en    (tw_p0_en),
    .p0_we    (tw_p0_we),
    .p0_wmask (tw_p0_wmask),
    .p0_addr  (tw_p0_addr),
    .p0_wdata (tw_p0_wdata),
    .p0_rdata (tw_p0_rdata),
    .p1_en    (tw_p1_en),
    .p1_addr  (tw_p1_addr),
    .p1_rdata (tw_p1_rdata)
  );

  // ==========================================================================
  // Reference
  // ==========================================================================

  logic [31:0] table_copy [256];
  int          errors = 0;
  int          checked = 0;

  function automatic logic [31:0] rotate(logic [31:0] entry);
    logic [15:0] cosine;

    cosine = entry[15:0];
    return {(cosine == 16'h8000) ? 16'h7fff : 16'(-cosine), entry[31:16]};
  endfunction

  function automatic logic [15:0] component();
    int value;

    value = int'($urandom % 65535) - 32767;
    return 16'(value);
  endfunction

  task automatic compare(string what, int index, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected) begin
      if (errors < 10) begin
        $display("MISMATCH %s %0d: %h, expected %h at %0t", what, index, seen, expected, $time);
      end
      errors++;
    end
    checked++;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change on the falling edge, away from the sampling edge
  logic [31:0] expected_w [CYCLES][LANES];
  logic [31:0] ref_word [CYCLES][LANES];
  logic        lane_checked [CYCLES][LANES];
  logic [7:0]  load_addr [4];
  logic        load_read [4];

  initial begin
    int seed;
    int half;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Full load with lane reads idle, rd_addr0 left moving
    for (int e = 0; e < 256; e++) begin
      table_copy[e] = {component(), component()};
      if (e % 61 == 7) begin
        table_copy[e][15:0] = 16'h8000;
      end
      @(negedge clk);
      twl_en = 1'b1;
      twl_we = 1'b1;
      twl_wmask = 4'hf;
      twl_addr = 8'(e);
      twl_wdata = table_copy[e];
      rd_addr0 = 8'($urandom);
    end

    // Half-word writes through the byte mask
    for (int n = 0; n < 40; n++) begin
      @(negedge clk);
      twl_addr = 8'($urandom);
      twl_wdata = $urandom;
      half = int'($urandom % 2);
      twl_wmask = (half == 1) ? 4'b1100 : 4'b0011;
      if (half == 1) begin
        table_copy[twl_addr][31:16] = twl_wdata[31:16];
      end else begin
        table_copy[twl_addr][15:0] = twl_wdata[15:0];
      end
    end

    // Read back through the load port, data two cycles after the address
    for (int n = 0; n < 4; n++) begin
      load_read[n] = 1'b0;
    end
    for (int n = 0; n < 300; n++) begin
      @(negedge clk);
      if (load_read[(n + 2) % 4]) begin
        compare("load read", int'(load_addr[(n + 2) % 4]), twl_rdata, table_copy[load_addr[(n + 2) % 4]]);
      end
      twl_we = 1'b0;
      twl_addr = (n < 256) ? 8'(n) : 8'($urandom);
      twl_wdata = $urandom;
      twl_wmask = 4'($urandom);
      load_addr[n % 4] = twl_addr;
      load_read[n % 4] = 1'b1;
    end
    @(negedge clk);
    twl_en = 1'b0;
    repeat (2) @(negedge clk);

    // Lane reads: port choice, rotation and the spectrum path
    for (int n = 0; n < CYCLES + 3; n++) begin
      if (n >= 3) begin
        for (int l = 0; l < LANES; l++) begin
          if (lane_checked[n-3][l]) begin
            compare("lane", l, lane_w[l], expected_w[n-3][l]);
          end
        end
      end
      if (n >= 2 && n < CYCLES + 2) begin
        for (int l = 0; l < LANES; l++) begin
          ref_rdata[l] = ref_word[n-2][l];
        end
      end
      if (n < CYCLES) begin
        rd_en = (n % 97) > 8;
        rd_addr0 = 8'($urandom);
        rd_addr1 = 8'($urandom);
        lane_port = LANES'($urandom);
        lane_rot = LANES'($urandom);
        lane_ref = rd_en ? LANES'($urandom) & LANES'($urandom) : '1;
        for (int l = 0; l < LANES; l++) begin
          ref_word[n][l] = $urandom;
          lane_checked[n][l] = 1'b1;
          if (lane_ref[l]) begin
            expected_w[n][l] = ref_word[n][l];
          end else begin
            expected_w[n][l] = table_copy[lane_port[l] ? rd_addr1 : rd_addr0];
            if (lane_rot[l]) begin
              expected_w[n][l] = rotate(expected_w[n][l]);
            end
          end
        end
      end else begin
        rd_en = 1'b0;
      end
      @(negedge clk);
    end

    $display("twiddle_tb: %0d checked, %0d errors", checked, errors);
    if (errors != 0 || checked != 300 - 2 + CYCLES * LANES) begin
      $display("BENCH FAIL");
      $fatal(1, "twiddle_tb failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "twiddle_tb watchdog");
  end

endmodule
