// ----------------------------------------------------------------------------
// pcv_xbar_wr.sv : write crossbar from the lanes to banks and spectra
// ----------------------------------------------------------------------------

module pcv_xbar_wr #(
  parameter int LANES = 4,
  parameter int TAG_W = 29
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Lane results, cycle c+8
  input  logic [LANES-1:0]            out_valid,
  input  logic [LANES-1:0][31:0]      out_x0,
  input  logic [LANES-1:0][31:0]      out_x1,
  input  logic [LANES-1:0][TAG_W-1:0] out_tag,

  // Bank port 0
  output logic [7:0]                  bank_en,
  output logic [7:0][7:0]             bank_addr,
  output logic [7:0][31:0]            bank_wdata,

  // Spectrum port 0, lane side
  output logic [3:0]                  spec_en,
  output logic [3:0][8:0]             spec_addr,
  output logic [3:0][31:0]            spec_wdata,

  // Writes per lane, for the latency check
  output logic [LANES-1:0]            lane_write
);

  localparam int TAG_WE0   = 0;
  localparam int TAG_WE1   = 1;
  localparam int TAG_SPEC  = 2;
  localparam int TAG_IDX0  = 3;
  localparam int TAG_WORD0 = 6;
  localparam int TAG_IDX1  = 15;
  localparam int TAG_WORD1 = 18;

  logic [7:0][3:0] bank_hits;
  logic [3:0][3:0] spec_hits;

  always_comb begin
    logic       we0;
    logic       we1;
    logic [2:0] index0;
    logic [2:0] index1;
    bank_en = '0;
    bank_addr = '0;
    bank_wdata = '0;
    spec_en = '0;
    spec_addr = '0;
    spec_wdata = '0;
    bank_hits = '0;
    spec_hits = '0;
    for (int l = 0; l < LANES; l++) begin
      we0 = out_valid[l] && out_tag[l][TAG_WE0];
      we1 = out_valid[l] && out_tag[l][TAG_WE1];
      index0 = out_tag[l][TAG_IDX0 +: 3];
      index1 = out_tag[l][TAG_IDX1 +: 3];
      lane_write[l] = we0 || we1;

      // Banks
      if (we0 && !out_tag[l][TAG_SPEC]) begin
        bank_en[index0] = 1'b1;
        bank_addr[index0] = bank_addr[index0] | out_tag[l][TAG_WORD0 +: 8];
        bank_wdata[index0] = bank_wdata[index0] | out_x0[l];
        bank_hits[index0] = bank_hits[index0] + 4'd1;
      end
      if (we1 && !out_tag[l][TAG_SPEC]) begin
        bank_en[index1] = 1'b1;
        bank_addr[index1] = bank_addr[index1] | out_tag[l][TAG_WORD1 +: 8];
        bank_wdata[index1] = bank_wdata[index1] | out_x1[l];
        bank_hits[index1] = bank_hits[index1] + 4'd1;
      end

      // Spectrum memories
      if (we0 && out_tag[l][TAG_SPEC]) begin
        spec_en[index0[1:0]] = 1'b1;
        spec_addr[index0[1:0]] = spec_addr[index0[1:0]] | out_tag[l][TAG_WORD0 +: 9];
        spec_wdata[index0[1:0]] = spec_wdata[index0[1:0]] | out_x0[l];
        spec_hits[index0[1:0]] = spec_hits[index0[1:0]] + 4'd1;
      end
      if (we1 && out_tag[l][TAG_SPEC]) begin
        spec_en[index1[1:0]] = 1'b1;
        spec_addr[index1[1:0]] = spec_addr[index1[1:0]] | out_tag[l][TAG_WORD1 +: 9];
        spec_wdata[index1[1:0]] = spec_wdata[index1[1:0]] | out_x1[l];
        spec_hits[index1[1:0]] = spec_hits[index1[1:0]] + 4'd1;
      end
    end
  end

  // Assertions are enabled one cycle after reset
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // One writer per bank and per spectrum memory
  for (genvar b = 0; b < 8; b++) begin : g_bank_check
    bank_write_once : assert property (@(posedge clk) disable iff (!rst_n || !checking) bank_hits[b] <= 4'd1);
  end

  for (genvar m = 0; m < 4; m++) begin : g_spec_check
    spec_write_once : assert property (@(posedge clk) disable iff (!rst_n || !checking) spec_hits[m] <= 4'd1);
  end

endmodule
