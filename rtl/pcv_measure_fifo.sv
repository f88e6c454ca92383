// ----------------------------------------------------------------------------
// pcv_measure_fifo.sv : four-record result FIFO and 64-bit output
// ----------------------------------------------------------------------------

module pcv_measure_fifo (
  input  logic         clk,
  input  logic         rst_n,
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

  always_ff @(posedge clk) begin
    if (push) begin
      slot_q[write_pointer] <= push_record;
    end
  end

  // Output register
  // Only the load enable depends on res_ready. The next beat is selected from
  // registers alone, to keep the input path short.
  logic        have_beat;
  logic [63:0] next_beat;
  logic        load;
  logic        pop;

  assign have_beat = (count != 3'd0);
  assign next_beat = beat ? slot_q[read_pointer][127:64] : slot_q[read_pointer][63:0];
  assign load = have_beat & (~res_valid | res_ready);
  assign pop = load & beat;

  // Count steps are formed ahead, so res_ready only selects one
  logic [2:0] count_up;
  logic [2:0] count_down;

  assign count_up = count + 3'd1;
  assign count_down = count - 3'd1;

  always_ff @(posedge clk) begin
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
