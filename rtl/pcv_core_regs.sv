// ----------------------------------------------------------------------------
// pcv_core_regs.sv : core-side setup, counters and twiddle window
// ----------------------------------------------------------------------------

module pcv_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        table_rst_n,
  input  logic        scan_mode,

  // Access from the clock-domain bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [8:0]  access_addr,
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_strb,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_error,

  // Core state and events
  input  logic        core_enable,
  input  logic        core_drained,
  input  logic        ev_record,
  input  logic        ev_discard,
  input  logic [31:0] fit_start,
  input  logic [31:0] fit_rate,

  // Setup
  output logic        setup_swap_iq,
  output logic        setup_negate_q,
  output logic        setup_fixed_ref,
  output logic [31:0] setup_chirp_start,
  output logic [31:0] setup_chirp_rate,

  // Twiddle table port
  output logic        twl_en,
  output logic        twl_we,
  output logic [7:0]  twl_addr,
  output logic [31:0] twl_wdata,
  output logic [3:0]  twl_wmask,
  input  logic [31:0] twl_rdata
);

  // ==========================================================================
  // Decode and write rule
  // ==========================================================================

  logic sel_setup;
  logic sel_chirp_start;
  logic sel_chirp_rate;
  logic sel_record_count;
  logic sel_discard_count;
  logic sel_fit_start;
  logic sel_fit_rate;
  logic sel_twiddle;
  logic sel_known;
  logic sel_read_only;
  logic guarded;
  logic setup_open;
  logic refused;
  logic write_ok;

  assign sel_setup = (access_addr == 9'h008);
  assign sel_chirp_start = (access_addr == 9'h009);
  assign sel_chirp_rate = (access_addr == 9'h00A);
  assign sel_record_count = (access_addr == 9'h00C);
  assign sel_discard_count = (access_addr == 9'h00D);
  assign sel_fit_start = (access_addr == 9'h00E);
  assign sel_fit_rate = (access_addr == 9'h00F);
  assign sel_twiddle = access_addr[8];
  assign sel_known = sel_setup | sel_chirp_start | sel_chirp_rate | sel_record_count
                   | sel_discard_count | sel_fit_start | sel_fit_rate | sel_twiddle;

  assign sel_read_only = sel_record_count | sel_discard_count | sel_fit_start | sel_fit_rate;

  // Setup writes and every twiddle access need a disabled, drained core,
  // judged in the cycle the access arrives.
  assign guarded = sel_twiddle | (access_write & (sel_setup | sel_chirp_start | sel_chirp_rate));
  assign setup_open = ~core_enable & core_drained;
  assign refused = ~sel_known | (access_write & sel_read_only) | (guarded & ~setup_open);
  assign write_ok = access_valid & access_write & ~refused;

  // ==========================================================================
  // Setup registers
  // ==========================================================================

  logic [2:0]  setup_q;
  logic [31:0] chirp_start_q;
  logic [31:0] chirp_rate_q;
  logic        setup_write;
  logic        setup_clk;

  // The gate opens for every write that reaches the core, and the write rule
  // still decides in the registers. This keeps the enable one gate deep.
  assign setup_write = access_valid & access_write;

  pcv_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_write),
    .test_enable (scan_en),
    .gclk        (setup_clk)
  );

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_q <= 3'b000;
      chirp_start_q <= 32'h0;
      chirp_rate_q <= 32'h0;
    end else begin
      if (write_ok && sel_setup && access_strb[0]) begin
        setup_q <= access_wdata[2:0];
      end
      for (int b = 0; b < 4; b++) begin
        if (write_ok && sel_chirp_start && access_strb[b]) begin
          chirp_start_q[8*b +: 8] <= access_wdata[8*b +: 8];
        end
        if (write_ok && sel_chirp_rate && access_strb[b]) begin
          chirp_rate_q[8*b +: 8] <= access_wdata[8*b +: 8];
        end
      end
    end
  end

  assign setup_swap_iq = setup_q[0];
  assign setup_negate_q = setup_q[1];
  assign setup_fixed_ref = setup_q[2];
  assign setup_chirp_start = chirp_start_q;
  assign setup_chirp_rate = chirp_rate_q;

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic [31:0] record_count;
  logic [31:0] discard_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= 32'h0;
      discard_count <= 32'h0;
    end else begin
      if (ev_record) begin
        record_count <= record_count + 32'd1;
      end
      if (ev_discard) begin
        discard_count <= discard_count + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Twiddle port
  // ==========================================================================

  logic        twl_en_q;
  logic        twl_we_q;
  logic [7:0]  twl_addr_q;
  logic [31:0] twl_wdata_q;
  logic [3:0]  twl_wmask_q;
  logic        table_access;
  logic        table_read_wait;
  logic        table_read_ready;
  logic        table_port_clk;

  assign table_access = access_valid & sel_twiddle & ~refused;

  // The table outlives a core reset. Its port therefore takes the bridge's
  // core-side reset, which asserts at a clock edge, so that a write is never
  // cut off while the macro samples it.
  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      twl_en_q <= 1'b0;
      twl_we_q <= 1'b0;
    end else begin
      twl_en_q <= table_access;
      twl_we_q <= table_access & access_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_wait <= 1'b0;
      table_read_ready <= 1'b0;
    end else begin
      table_read_wait <= twl_en_q & ~twl_we_q;
      table_read_ready <= table_read_wait;
    end
  end

  // Address, data and mask load with every access, not only with a table
  // access: the write rule reads core state that a core reset clears at any
  // time, and must never split the address of the word that is written.
  pcv_clock_gate u_table_port_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gclk        (table_port_clk)
  );

  always_ff @(posedge table_port_clk) begin
    twl_addr_q <= access_addr[7:0];
    twl_wdata_q <= access_wdata;
    twl_wmask_q <= access_strb;
  end

  assign twl_en = twl_en_q;
  assign twl_we = twl_we_q;
  assign twl_addr = twl_addr_q;
  assign twl_wdata = twl_wdata_q;
  assign twl_wmask = twl_wmask_q;

  // ==========================================================================
  // Answer
  // ==========================================================================

  logic [31:0] read_value;
  logic        done_q;
  logic [31:0] rdata_q;
  logic        error_q;
  logic        answer_load;
  logic        answer_clk;

  always_comb begin
    read_value = 32'h0;
    if (sel_setup) begin
      read_value = {29'h0, setup_q};
    end
    if (sel_chirp_start) begin
      read_value = chirp_start_q;
    end
    if (sel_chirp_rate) begin
      read_value = chirp_rate_q;
    end
    if (sel_record_count) begin
      read_value = record_count;
    end
    if (sel_discard_count) begin
      read_value = discard_count;
    end
    if (sel_fit_start) begin
      read_value = fit_start;
    end
    if (sel_fit_rate) begin
      read_value = fit_rate;
    end
  end

  // Registers answer in the next cycle, a table write once it is issued and
  // a table read once the SRAM capture register holds the word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else if (access_valid && !table_access) begin
      done_q <= 1'b1;
    end else if (twl_en_q && twl_we_q) begin
      done_q <= 1'b1;
    end else if (table_read_ready) begin
      done_q <= 1'b1;
    end else begin
      done_q <= 1'b0;
    end
  end

  // Answer word
  // The enable also opens for a table access, in which the word holds. This
  // keeps the enable two gates deep instead of waiting for the write rule.
  assign answer_load = access_valid | (twl_en_q & twl_we_q) | table_read_ready;

  pcv_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (scan_en),
    .gclk        (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= 1'b0;
      rdata_q <= 32'h0;
    end else if (access_valid && !table_access) begin
      error_q <= refused;
      rdata_q <= (access_write || refused) ? 32'h0 : read_value;
    end else if (twl_en_q && twl_we_q) begin
      error_q <= 1'b0;
      rdata_q <= 32'h0;
    end else if (table_read_ready) begin
      error_q <= 1'b0;
      rdata_q <= twl_rdata;
    end
  end

  assign access_done = done_q;
  assign access_rdata = rdata_q;
  assign access_error = error_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  one_access_at_a_time : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(access_valid && (twl_en_q || table_read_wait || table_read_ready || done_q))
  );

  // Zero-delay simulation shows no setup fault, so a change away from the
  // rising edge is caught here: a line may change only in the time step of a
  // rising edge of clk. The bridge lines must not follow an APB reset between
  // edges. Time 0 is left out, where simulators start these blocks once. In
  // test mode the reset pins clear the bridge's core half and the table port
  // directly, so a change is allowed there while table_rst_n is low.
  // The time of the last edge is stored by the pass action of an assertion
  // that always holds, so that no system task stands outside an assertion.
  bit [63:0] edge_time;

  always @(posedge clk) begin
    edge_time_kept : assert (1'b1) edge_time = $realtobits($realtime);
  end

  always @(access_valid, access_write, access_addr, access_wdata, access_strb) begin
    access_at_clock_edge : assert final ($realtime == 0 || !rst_n || (scan_mode && !table_rst_n) ||
                                         $realtobits($realtime) == edge_time);
  end

  // The table outlives a core reset, so its load port keeps to the edge in
  // reset too
  always @(twl_en_q, twl_we_q, twl_addr_q, twl_wdata_q, twl_wmask_q) begin
    table_port_at_clock_edge : assert final ($realtime == 0 || (scan_mode && !table_rst_n) ||
                                             $realtobits($realtime) == edge_time);
  end

endmodule
