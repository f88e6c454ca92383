// ----------------------------------------------------------------------------
// pcv_bridge_reset_sync.sv : bridge reset, both edges synchronized
// ----------------------------------------------------------------------------

module pcv_bridge_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic synced;

  // No asynchronous clear: the reset reaches this domain only at its own
  // clock edges, on assertion as on release, so the clock must run in reset.
  pcv_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n_in),
    .q     (synced)
  );

  // In scan mode the pin reset drives the logic directly, so the tester controls it
  assign rst_n_out = scan_mode ? rst_n_in : synced;

endmodule
