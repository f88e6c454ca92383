// ----------------------------------------------------------------------------
// pcv_cdc_bridge.sv : register access and event crossing, apb_clk to core_clk
// ----------------------------------------------------------------------------

module pcv_cdc_bridge (
  // Resets: raw pins for the bridge, synchronized ones for the level paths
  input  logic        core_pin_rst_n,
  input  logic        apb_pin_rst_n,
  input  logic        scan_mode,

  // apb_clk side
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        answer_rst_n,
  output logic        bridge_ready,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [8:0]  request_addr,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_strb,
  output logic        response_valid,
  output logic [31:0] response_rdata,
  output logic        response_error,
  input  logic        ctrl_enable,
  output logic        status_enabled,
  output logic        status_drained,
  output logic        record_pulse,
  output logic        discard_pulse,

  // core_clk side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [8:0]  access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strb,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error,
  output logic        core_enable,
  input  logic        core_drained,
  input  logic        ev_record,
  input  logic        ev_discard
);

  // ==========================================================================
  // Bridge reset
  // ==========================================================================

  // Either pin reset clears both halves of every handshake. Each half enters
  // and leaves reset at its own clock edges, because the other half's domain
  // may keep running and samples these flops without a synchronizer.
  logic pin_rst_n;
  logic apb_bridge_rst_n;
  logic core_bridge_rst_n;

  assign pin_rst_n = core_pin_rst_n & apb_pin_rst_n;

  assign answer_rst_n = apb_bridge_rst_n;

  pcv_bridge_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (pin_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_bridge_rst_n)
  );

  pcv_bridge_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (pin_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_bridge_rst_n)
  );

  // The twiddle table's load port shares the core half's reset, so that a
  // table write is issued whole or not at all.
  assign access_rst_n = core_bridge_rst_n;

  // The register side sees the bridge ready two apb_clk cycles after the apb
  // half leaves reset, so that the core half, on the faster clock, has left
  // it too before the first request.
  pcv_sync #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (apb_bridge_rst_n),
    .q     (bridge_ready)
  );

  // ==========================================================================
  // Request, apb_clk side
  // ==========================================================================

  logic        request_toggle;
  logic        request_hold_write;
  logic [8:0]  request_hold_addr;
  logic [31:0] request_hold_wdata;
  logic [3:0]  request_hold_strb;
  logic        ack_synced;
  logic        ack_seen;
  logic        ack_event;
  logic        outstanding;
  logic        response_valid_q;
  logic [31:0] response_rdata_q;
  logic        response_error_q;
  logic        answer_toggle;
  logic [31:0] answer_rdata;
  logic        answer_error;

  assign outstanding = request_toggle ^ ack_seen;

  always_ff @(posedge apb_clk or negedge apb_bridge_rst_n) begin
    if (!apb_bridge_rst_n) begin
      request_toggle <= 1'b0;
    end else if (request_valid && !outstanding) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Request data is held from the toggle until the acknowledge returns, so
  // the core side samples it without a synchronizer (qualified crossing).
  // It has no reset, so that a reset never changes it under the core side.
  always_ff @(posedge apb_clk) begin
    if (request_valid && !outstanding) begin
      request_hold_write <= request_write;
      request_hold_addr <= request_addr;
      request_hold_wdata <= request_wdata;
      request_hold_strb <= request_strb;
    end
  end

  pcv_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_bridge_rst_n),
    .d     (answer_toggle),
    .q     (ack_synced)
  );

  assign ack_event = ack_synced ^ ack_seen;

  // Answer data is held by the core side from its toggle until the next
  // request, and is loaded here only on the synchronized acknowledge.
  always_ff @(posedge apb_clk or negedge apb_bridge_rst_n) begin
    if (!apb_bridge_rst_n) begin
      ack_seen <= 1'b0;
      response_valid_q <= 1'b0;
      response_rdata_q <= 32'h0;
      response_error_q <= 1'b0;
    end else begin
      ack_seen <= ack_synced;
      response_valid_q <= ack_event;
      if (ack_event) begin
        response_rdata_q <= answer_rdata;
        response_error_q <= answer_error;
      end
    end
  end

  assign response_valid = response_valid_q;
  assign response_rdata = response_rdata_q;
  assign response_error = response_error_q;

  // ==========================================================================
  // Request, core_clk side
  // ==========================================================================

  logic        request_synced;
  logic        request_seen;
  logic        request_event;
  logic        access_valid_q;
  logic        access_write_q;
  logic [8:0]  access_addr_q;
  logic [31:0] access_wdata_q;
  logic [3:0]  access_strb_q;
  logic        core_busy;

  pcv_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_bridge_rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  assign request_event = request_synced ^ request_seen;

  // Qualified crossing: the request hold registers are stable here
  always_ff @(posedge core_clk or negedge core_bridge_rst_n) begin
    if (!core_bridge_rst_n) begin
      request_seen <= 1'b0;
      access_valid_q <= 1'b0;
      access_write_q <= 1'b0;
      access_addr_q <= 9'h0;
      access_wdata_q <= 32'h0;
      access_strb_q <= 4'h0;
    end else begin
      request_seen <= request_synced;
      access_valid_q <= request_event;
      if (request_event) begin
        access_write_q <= request_hold_write;
        access_addr_q <= request_hold_addr;
        access_wdata_q <= request_hold_wdata;
        access_strb_q <= request_hold_strb;
      end
    end
  end

  assign access_valid = access_valid_q;
  assign access_write = access_write_q;
  assign access_addr = access_addr_q;
  assign access_wdata = access_wdata_q;
  assign access_strb = access_strb_q;

  // Answer hold
  // The register block does not see the bridge reset, so a completion left
  // over from an access that a reset cut off is dropped here.
  always_ff @(posedge core_clk or negedge core_bridge_rst_n) begin
    if (!core_bridge_rst_n) begin
      core_busy <= 1'b0;
      answer_toggle <= 1'b0;
    end else if (access_valid_q) begin
      core_busy <= 1'b1;
    end else if (access_done && core_busy) begin
      core_busy <= 1'b0;
      answer_toggle <= ~answer_toggle;
    end
  end

  // Answer data has no reset, for the same reason as the request data
  always_ff @(posedge core_clk) begin
    if (access_done && core_busy && !access_valid_q) begin
      answer_rdata <= access_rdata;
      answer_error <= access_error;
    end
  end

  // ==========================================================================
  // Events, core_clk to apb_clk
  // ==========================================================================

  // Each event toggles a line that the apb side acknowledges. Events that
  // arrive before the acknowledge are merged into one, which is enough for a
  // sticky status bit and never loses the last event.
  logic [1:0] event_in;
  logic [1:0] event_toggle;
  logic [1:0] event_pending;
  logic [1:0] event_ack;
  logic [1:0] event_launch;
  logic [1:0] event_synced;
  logic [1:0] event_seen;
  logic [1:0] event_pulse;

  assign event_in = {ev_discard, ev_record};
  assign event_launch = ~(event_toggle ^ event_ack) & (event_in | event_pending);

  always_ff @(posedge core_clk or negedge core_bridge_rst_n) begin
    if (!core_bridge_rst_n) begin
      event_toggle <= 2'b00;
      event_pending <= 2'b00;
    end else begin
      event_toggle <= event_toggle ^ event_launch;
      event_pending <= (event_pending | event_in) & ~event_launch;
    end
  end

  pcv_sync #(
    .WIDTH (2)
  ) u_event_sync (
    .clk   (apb_clk),
    .rst_n (apb_bridge_rst_n),
    .d     (event_toggle),
    .q     (event_synced)
  );

  always_ff @(posedge apb_clk or negedge apb_bridge_rst_n) begin
    if (!apb_bridge_rst_n) begin
      event_seen <= 2'b00;
      event_pulse <= 2'b00;
    end else begin
      event_seen <= event_synced;
      event_pulse <= event_synced ^ event_seen;
    end
  end

  pcv_sync #(
    .WIDTH (2)
  ) u_event_ack_sync (
    .clk   (core_clk),
    .rst_n (core_bridge_rst_n),
    .d     (event_seen),
    .q     (event_ack)
  );

  assign record_pulse = event_pulse[0];
  assign discard_pulse = event_pulse[1];

  // ==========================================================================
  // Level synchronizers
  // ==========================================================================

  logic drained_q;

  pcv_sync #(
    .WIDTH (1)
  ) u_enable_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ctrl_enable),
    .q     (core_enable)
  );

  // Registered so that the apb side samples a single flop
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drained_q <= 1'b0;
    end else begin
      drained_q <= core_drained;
    end
  end

  pcv_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     ({drained_q, core_enable}),
    .q     ({status_drained, status_enabled})
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The bridge halves reach reset only at a clock edge, so the pins disable
  // the checks from the start of a reset.
  one_request_at_a_time : assert property (
    @(posedge apb_clk) disable iff (!pin_rst_n || !apb_bridge_rst_n)
    !(request_valid && outstanding)
  );

  request_held_until_ack : assert property (
    @(posedge apb_clk) disable iff (!pin_rst_n || !apb_bridge_rst_n)
    !(outstanding && $past(outstanding))
    || ({request_hold_write, request_hold_addr, request_hold_wdata, request_hold_strb}
        == $past({request_hold_write, request_hold_addr, request_hold_wdata, request_hold_strb}))
  );

endmodule
