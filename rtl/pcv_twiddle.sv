// ----------------------------------------------------------------------------
// pcv_twiddle.sv : twiddle table ports and per-lane twiddle selection
// ----------------------------------------------------------------------------

module pcv_twiddle #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   rd_en,
  input  logic [7:0]             rd_addr0,
  input  logic [7:0]             rd_addr1,
  input  logic [LANES-1:0]       lane_port,
  input  logic [LANES-1:0]       lane_rot,
  input  logic [LANES-1:0]       lane_ref,
  input  logic [LANES-1:0][31:0] ref_rdata,
  input  logic                   lane_valid,
  output logic [LANES-1:0][31:0] lane_w,
  input  logic                   twl_en,
  input  logic                   twl_we,
  input  logic [7:0]             twl_addr,
  input  logic [31:0]            twl_wdata,
  input  logic [3:0]             twl_wmask,
  output logic [31:0]            twl_rdata,
  output logic                   tw_p0_en,
  output logic                   tw_p0_we,
  output logic [3:0]             tw_p0_wmask,
  output logic [7:0]             tw_p0_addr,
  output logic [31:0]            tw_p0_wdata,
  input  logic [31:0]            tw_p0_rdata,
  output logic                   tw_p1_en,
  output logic [7:0]             tw_p1_addr,
  input  logic [31:0]            tw_p1_rdata
);

  // Table ports, load port first
  assign tw_p0_en = twl_en | rd_en;
  assign tw_p0_we = twl_en & twl_we;
  assign tw_p0_wmask = twl_wmask;
  assign tw_p0_addr = twl_en ? twl_addr : rd_addr0;
  assign tw_p0_wdata = twl_wdata;
  assign tw_p1_en = rd_en;
  assign tw_p1_addr = rd_addr1;

  assign twl_rdata = tw_p0_rdata;

  // Lane controls wait for the table data
  logic [LANES-1:0] port_s1;
  logic [LANES-1:0] rot_s1;
  logic [LANES-1:0] ref_s1;
  logic [LANES-1:0] port_s2;
  logic [LANES-1:0] rot_s2;
  logic [LANES-1:0] ref_s2;

  always_ff @(posedge clk) begin
    port_s1 <= lane_port;
    rot_s1 <= lane_rot;
    ref_s1 <= lane_ref;
    port_s2 <= port_s1;
    rot_s2 <= rot_s1;
    ref_s2 <= ref_s1;
  end

  // W^(e+256) = -j W^e, so (c, s) becomes (s, sat16(-c))
  logic [1:0][31:0] table_word;
  logic [1:0][31:0] rotated_word;

  assign table_word[0] = tw_p0_rdata;
  assign table_word[1] = tw_p1_rdata;

  for (genvar p = 0; p < 2; p++) begin : port
    logic [15:0] cosine;
    logic [15:0] negated;

    assign cosine = table_word[p][15:0];
    assign negated = (cosine == 16'h8000) ? 16'h7fff : 16'(-cosine);
    assign rotated_word[p] = {negated, table_word[p][31:16]};
  end

  // Lane twiddle registers
  // A lane takes its twiddle only under in_valid, which is set in the cycle
  // after its own read valid, and lane_valid is the OR of those.
  logic lane_clk;

  pcv_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : lane
    always_ff @(posedge lane_clk) begin
      if (ref_s2[l]) begin
        lane_w[l] <= ref_rdata[l];
      end else if (rot_s2[l]) begin
        lane_w[l] <= rotated_word[port_s2[l]];
      end else begin
        lane_w[l] <= table_word[port_s2[l]];
      end
    end
  end

  // A table load never meets a lane read
  load_while_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(twl_en && rd_en)
  );

endmodule
