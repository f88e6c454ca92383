// ----------------------------------------------------------------------------
// pcv_sram_256x32.sv : 256x32 dual-port SRAM with read capture
// ----------------------------------------------------------------------------

module pcv_sram_256x32 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic        p0_select;
  logic        p1_select;
  logic        p0_csb;
  logic        p1_csb;
  logic        p0_web;
  logic [31:0] p0_dout;
  logic [31:0] p1_dout;
  logic        p0_read_pending;
  logic        p1_read_pending;

  // Macro controls, deselected in scan mode
  assign p0_select = p0_en & ~scan_mode;
  assign p1_select = p1_en & ~scan_mode;
  assign p0_csb = ~p0_select;
  assign p1_csb = ~p1_select;
  assign p0_web = ~p0_we;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (p0_csb),
    .web0   (p0_web),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_dout),
    .clk1   (clk),
    .csb1   (p1_csb),
    .addr1  (p1_addr),
    .dout1  (p1_dout)
  );

  // Read capture
  // The macro drives dout after the falling edge and holds it only until the
  // next rising edge. Each port loads its register in the cycle after a read and
  // keeps the word until the next read.
  always_ff @(posedge clk) begin
    p0_read_pending <= p0_select & ~p0_we;
    p1_read_pending <= p1_select;
  end

  always_ff @(posedge clk) begin
    if (p0_read_pending) begin
      p0_rdata <= p0_dout;
    end
    if (p1_read_pending) begin
      p1_rdata <= p1_dout;
    end
  end

  // Port 1 must never read the word that port 0 writes in the same cycle
  no_read_during_write : assert property (
    @(posedge clk) disable iff (scan_mode)
    !(p0_en && p0_we && p1_en && (p0_addr == p1_addr))
  );

endmodule
