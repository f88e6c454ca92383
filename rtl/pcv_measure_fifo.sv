// ----------------------------------------------------------------------------
// pcv_measure_fifo.sv : four-record result FIFO and 64-bit output
// ----------------------------------------------------------------------------

module pcv_measure_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [127:0] push_record,
  output logic         full,
  output logic         drained,
  output logic [63:0]  res_data,
  output logic         res_valid,
  output logic         res_last,
  input  logic         res_ready,
  output logic         ev_record
);

  // Record slots
  logic [3:0][127:0] slot_q;
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [2:0]        count;
  logic              beat;
  logic              slot0_clk;
  logic              slot1_clk;
  logic              slot2_clk;
  logic              slot3_clk;

  // One clock per slot
  pcv_clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (push & (write_pointer == 2'd0)),
    .test_enable (scan_en),
    .gclk        (slot0_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot_q[0] <= push_record;
  end

  pcv_clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (push & (write_pointer == 2'd1)),
    .test_enable (scan_en),
    .gclk        (slot1_clk)
  );

  always_ff @(posedge slot1_clk) begin
    slot_q[1] <= push_record;
  end

  pcv_clock_gate u_slot2_gate (
    .clk         (clk),
    .enable      (push & (write_pointer == 2'd2)),
    .test_enable (scan_en),
    .gclk        (slot2_clk)
  );

  always_ff @(posedge slot2_clk) begin
    slot_q[2] <= push_record;
  end

  pcv_clock_gate u_slot3_gate (
    .clk         (clk),
    .enable      (push & (write_pointer == 2'd3)),
    .test_enable (scan_en),
    .gclk        (slot3_clk)
  );

  always_ff @(posedge slot3_clk) begin
    slot_q[3] <= push_record;
  end

  // Output register
  // Only the load enable depends on res_ready. The next beat is selected from
  // registers alone, to keep the input path short.
  logic         have_beat;
  logic [127:0] read_record;
  logic [63:0]  next_beat;
  logic         load;
  logic         pop;
  logic         output_clk;

  // The slot is selected by a case because the slots are written on clocks of
  // their own, and lint rejects a variable index into them.
  always_comb begin
    case (read_pointer)
      2'd0: read_record = slot_q[0];
      2'd1: read_record = slot_q[1];
      2'd2: read_record = slot_q[2];
      default: read_record = slot_q[3];
    endcase
  end

  assign have_beat = (count != 3'd0);
  assign next_beat = beat ? read_record[127:64] : read_record[63:0];
  assign load = have_beat & (~res_valid | res_ready);
  assign pop = load & beat;

  // Count steps are formed ahead, so res_ready only selects one
  logic [2:0] count_up;
  logic [2:0] count_down;

  assign count_up = count + 3'd1;
  assign count_down = count - 3'd1;

  // Output clock. Its enable leaves out res_ready, which arrives late from the
  // port, so load still selects between the new beat and the held one.
  pcv_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (have_beat),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (load) begin
      res_data <= next_beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      ev_record <= 1'b0;
      beat <= 1'b0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      ev_record <= res_valid & res_ready & res_last;
      if (load) begin
        res_valid <= 1'b1;
        res_last <= beat;
        beat <= ~beat;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (pop && !push) begin
        count <= count_down;
      end else if (push && !pop) begin
        count <= count_up;
      end
    end
  end

  assign full = (count == 3'd4);
  assign drained = (count == 3'd0) & ~res_valid;

  // Checks
  no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
    push |-> !full
  );

  count_bound : assert property (
    @(posedge clk) disable iff (!rst_n)
    count <= 3'd4
  );

  hold_while_stalled : assert property (
    @(posedge clk) disable iff (!rst_n)
    (res_valid && !res_ready) |=> res_valid && $stable(res_data) && $stable(res_last)
  );

endmodule
