// ----------------------------------------------------------------------------
// pcv_apb.sv : APB4 slave, local registers and interrupt
// ----------------------------------------------------------------------------

module pcv_apb #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // APB4
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // Remote access through the clock-domain bridge
  input  logic        bridge_ready,
  output logic        request_valid,
  output logic        request_write,
  output logic [8:0]  request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strb,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic        response_error,

  // Control and status
  output logic        ctrl_enable,
  input  logic        status_enabled,
  input  logic        status_drained,
  input  logic        record_pulse,
  input  logic        discard_pulse,

  // Test mode and the bridge's apb half reset, read by the assertions only
  input  logic        scan_mode,
  input  logic        answer_rst_n
);

  localparam logic [31:0] BlockId = 32'h5043_5600 + 32'(LANES);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [9:0]  word;
  logic        sel_ctrl;
  logic        sel_status;
  logic        sel_irq_status;
  logic        sel_irq_enable;
  logic        sel_id;
  logic        sel_local;
  logic        sel_remote_reg;
  logic        sel_twiddle;
  logic        sel_remote;
  logic        read_only_write;
  logic        unused_inputs;

  assign word = paddr[11:2];
  assign sel_ctrl = (word == 10'h000);
  assign sel_status = (word == 10'h001);
  assign sel_irq_status = (word == 10'h002);
  assign sel_irq_enable = (word == 10'h003);
  assign sel_id = (word == 10'h004);
  assign sel_local = sel_ctrl | sel_status | sel_irq_status | sel_irq_enable | sel_id;

  // 0x020 to 0x03C except 0x02C, and the twiddle window 0x400 to 0x7FC
  assign sel_remote_reg = (word[9:3] == 7'h01) & (word[2:0] != 3'd3);
  assign sel_twiddle = (paddr[11:10] == 2'b01);
  assign sel_remote = sel_remote_reg | sel_twiddle;

  // STATUS, ID and the remote counters and fit, 0x030 to 0x03C
  assign read_only_write = pwrite & (sel_status | sel_id | (word[9:2] == 8'h03));

  // pprot and the byte offset carry no meaning here
  assign unused_inputs = ^{pprot, paddr[1:0]};

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  logic        active;
  logic        waiting;
  logic        start;
  logic        complete;
  logic        remote_go;
  logic [31:0] local_rdata;
  logic [31:0] prdata_q;
  logic        pready_q;
  logic        pslverr_q;
  logic        irq_q;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic        ctrl_enable_q;

  // A transfer starts at its first cycle with psel seen, which is the setup
  // phase except after a reset that the master did not see.
  assign start = psel & ~active;
  assign complete = active & psel & penable & pready_q;
  assign remote_go = start & sel_remote & ~read_only_write & bridge_ready;

  always_comb begin
    local_rdata = 32'h0;
    if (!pwrite) begin
      if (sel_ctrl) begin
        local_rdata = {31'h0, ctrl_enable_q};
      end
      if (sel_status) begin
        local_rdata = {29'h0, bridge_ready, status_drained, status_enabled};
      end
      if (sel_irq_status) begin
        local_rdata = {30'h0, irq_status};
      end
      if (sel_irq_enable) begin
        local_rdata = {30'h0, irq_enable};
      end
      if (sel_id) begin
        local_rdata = BlockId;
      end
    end
  end

  // Response registers
  // Local and refused transfers answer at the end of the setup phase, so the
  // access phase has no wait state and every APB output leaves a flop. A remote
  // transfer waits for the bridge, or ends with PSLVERR once the bridge is
  // seen in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      waiting <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'h0;
    end else if (start) begin
      active <= 1'b1;
      waiting <= remote_go;
      pready_q <= ~remote_go;
      pslverr_q <= ~remote_go & (~sel_local | read_only_write);
      prdata_q <= local_rdata;
    end else if (waiting && response_valid) begin
      waiting <= 1'b0;
      pready_q <= 1'b1;
      pslverr_q <= response_error;
      prdata_q <= response_rdata;
    end else if (waiting && !bridge_ready) begin
      waiting <= 1'b0;
      pready_q <= 1'b1;
      pslverr_q <= 1'b1;
      prdata_q <= 32'h0;
    end else if (complete) begin
      active <= 1'b0;
      pready_q <= 1'b0;
    end
  end

  assign prdata = prdata_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q;

  // Request to the bridge, taken at the end of the setup phase
  assign request_valid = remote_go;
  assign request_write = pwrite;
  assign request_addr = {sel_twiddle, paddr[9:2]};
  assign request_wdata = pwdata;
  assign request_strb = pstrb;

  // ==========================================================================
  // Local registers
  // ==========================================================================

  logic       write_low_byte;
  logic [1:0] irq_clear;

  assign write_low_byte = complete & pwrite & pstrb[0];
  assign irq_clear = (write_low_byte & sel_irq_status) ? pwdata[1:0] : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable_q <= 1'b0;
      irq_enable <= 2'b00;
      irq_status <= 2'b00;
      irq_q <= 1'b0;
    end else begin
      if (write_low_byte && sel_ctrl) begin
        ctrl_enable_q <= pwdata[0];
      end
      if (write_low_byte && sel_irq_enable) begin
        irq_enable <= pwdata[1:0];
      end
      // A new event wins over a clear in the same cycle
      irq_status <= (irq_status & ~irq_clear) | {discard_pulse, record_pulse};
      irq_q <= |(irq_status & irq_enable);
    end
  end

  assign ctrl_enable = ctrl_enable_q;
  assign irq = irq_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  response_only_when_waiting : assert property (
    @(posedge clk) disable iff (!rst_n)
    !response_valid || waiting
  );

  // The bridge's answer and event lines must not follow a core reset between
  // edges. Zero-delay simulation shows no setup fault, so a change is caught
  // here unless it comes in the time step of a rising edge of clk. In test
  // mode the reset pins clear the bridge's apb half directly, so a change is
  // allowed there while that half is in reset. The edge time is stored by an
  // assertion that always holds, as in pcv_core_regs.
  bit [63:0] edge_time;

  always @(posedge clk) begin
    edge_time_kept : assert (1'b1) edge_time = $realtobits($realtime);
  end

  always @(response_valid, response_rdata, response_error, record_pulse, discard_pulse) begin
    response_at_clock_edge : assert final ($realtime == 0 || !rst_n || (scan_mode && !answer_rst_n) ||
                                           $realtobits($realtime) == edge_time);
  end

endmodule
