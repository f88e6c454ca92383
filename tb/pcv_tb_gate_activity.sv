// ----------------------------------------------------------------------------
// pcv_tb_gate_activity.sv : clock gate and unit enable activity counters
// ----------------------------------------------------------------------------

module pcv_tb_gate_activity (
  input logic clk,
  input logic enable
);

  longint cycles;
  longint low;

  initial begin
    cycles = 0;
    low = 0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable !== 1'b1) begin
      low <= low + 1;
    end
  end

  final begin
    $display("ACTIVITY %m low %0d of %0d", low, cycles);
  end

endmodule

// Every clock gate of the design
bind pcv_clock_gate pcv_tb_gate_activity u_activity (.clk(clk), .enable(enable));

// Unit activity that the gating plan starts from
bind pcv_bfly           pcv_tb_gate_activity u_plan_input (.clk(clk), .enable(in_valid));
bind pcv_round          pcv_tb_gate_activity u_plan_input (.clk(clk), .enable(in_valid));
bind pcv_cordic_rot     pcv_tb_gate_activity u_plan_busy  (.clk(clk), .enable(in_valid | (|stage_valid)));
bind pcv_cordic_vec     pcv_tb_gate_activity u_plan_busy  (.clk(clk), .enable(in_valid | (|stage_valid)));
bind pcv_measure_walk   pcv_tb_gate_activity u_plan_input (.clk(clk), .enable(in_valid));
bind pcv_measure_reduce pcv_tb_gate_activity u_plan_input (.clk(clk), .enable(in_valid));
bind pcv_refgen         pcv_tb_gate_activity u_plan_busy  (.clk(clk), .enable(busy));
bind pcv_seq            pcv_tb_gate_activity u_plan_issue (.clk(clk), .enable(|g_valid));
bind pcv_capture        pcv_tb_gate_activity u_plan_pulse (.clk(clk), .enable(pulse_active));
