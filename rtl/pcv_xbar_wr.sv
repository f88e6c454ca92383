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

  logic [LANES-1:0]      we0;
  logic [LANES-1:0]      we1;
  logic [LANES-1:0][2:0] index0;
  logic [LANES-1:0][2:0] index1;
  logic [7:0][3:0]       bank_hits;
  logic [3:0][3:0]       spec_hits;

  // Write requests of each lane
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      we0[l] = out_valid[l] && out_tag[l][TAG_WE0];
      we1[l] = out_valid[l] && out_tag[l][TAG_WE1];
      index0[l] = out_tag[l][TAG_IDX0 +: 3];
      index1[l] = out_tag[l][TAG_IDX1 +: 3];
      lane_write[l] = we0[l] || we1[l];
    end
  end

  // Each bank and spectrum memory takes the OR of the requests aimed at it,
  // one select term per lane output, so the select depth does not grow with
  // the lane count. At most one term is live (bank_write_once, spec_write_once).
  always_comb begin
    logic hit0;
    logic hit1;
    for (int b = 0; b < 8; b++) begin
      bank_en[b] = 1'b0;
      bank_addr[b] = '0;
      bank_wdata[b] = '0;
      bank_hits[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        hit0 = we0[l] && !out_tag[l][TAG_SPEC] && (index0[l] == 3'(b));
        hit1 = we1[l] && !out_tag[l][TAG_SPEC] && (index1[l] == 3'(b));
        bank_en[b] = bank_en[b] | hit0 | hit1;
        bank_addr[b] = bank_addr[b] | ({8{hit0}} & out_tag[l][TAG_WORD0 +: 8]) | ({8{hit1}} & out_tag[l][TAG_WORD1 +: 8]);
        bank_wdata[b] = bank_wdata[b] | ({32{hit0}} & out_x0[l]) | ({32{hit1}} & out_x1[l]);
        bank_hits[b] = bank_hits[b] + 4'(hit0) + 4'(hit1);
      end
    end
    for (int m = 0; m < 4; m++) begin
      spec_en[m] = 1'b0;
      spec_addr[m] = '0;
      spec_wdata[m] = '0;
      spec_hits[m] = '0;
      for (int l = 0; l < LANES; l++) begin
        hit0 = we0[l] && out_tag[l][TAG_SPEC] && (index0[l][1:0] == 2'(m));
        hit1 = we1[l] && out_tag[l][TAG_SPEC] && (index1[l][1:0] == 2'(m));
        spec_en[m] = spec_en[m] | hit0 | hit1;
        spec_addr[m] = spec_addr[m] | ({9{hit0}} & out_tag[l][TAG_WORD0 +: 9]) | ({9{hit1}} & out_tag[l][TAG_WORD1 +: 9]);
        spec_wdata[m] = spec_wdata[m] | ({32{hit0}} & out_x0[l]) | ({32{hit1}} & out_x1[l]);
        spec_hits[m] = spec_hits[m] + 4'(hit0) + 4'(hit1);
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
