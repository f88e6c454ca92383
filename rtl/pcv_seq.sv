// ----------------------------------------------------------------------------
// pcv_seq.sv : transform sequencer, jobs, passes and addresses
// ----------------------------------------------------------------------------

module pcv_seq #(
  parameter int LANES = 4,
  parameter int TAG_W = 29
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Capture writer
  input  logic                        cap_done,
  input  logic                        cap_rec,
  input  logic [9:0]                  cap_len,
  input  logic                        cap_trunc,
  input  logic [15:0]                 cap_max,
  input  logic                        cap_idle,
  output logic [1:0]                  rec_free,

  // Reference builder
  output logic                        rg_start,
  output logic                        rg_rec,
  output logic [9:0]                  rg_len,
  output logic                        rg_area,
  input  logic                        rg_busy,
  input  logic                        rg_rec_done,
  input  logic                        rg_done,
  input  logic [15:0]                 rg_wave_max,

  // Measurement
  input  logic                        ms_slot_ok,
  output logic                        ms_reserve,
  output logic                        ms_start,
  output logic                        ms_frame,
  output logic [9:0]                  ms_len,
  output logic                        ms_trunc,
  output logic                        ms_sat,
  output logic [5:0]                  ms_exp,
  output logic                        ms_short,
  output logic [9:0]                  ms_short_len,
  input  logic                        ms_readout_done,
  input  logic                        ms_empty,
  output logic                        drained,

  // Port ownership
  output logic                        own_bank_measure,
  output logic [1:0]                  own_rec_lanes,
  output logic [1:0]                  own_rec_refgen,
  output logic                        own_spec_refgen,

  // Lane memory requests, cycle c
  output logic [7:0]                  bank_rd_en,
  output logic [7:0][7:0]             bank_rd_addr,
  output logic                        rec_rd_sel,
  output logic [1:0]                  rec_rd_en,
  output logic [1:0][8:0]             rec_rd_addr,
  output logic [3:0]                  spec_rd_en,
  output logic [3:0][8:0]             spec_rd_addr,
  output logic                        tw_rd_en,
  output logic [7:0]                  tw_rd_addr0,
  output logic [7:0]                  tw_rd_addr1,
  output logic [LANES-1:0]            lane_port,
  output logic [LANES-1:0]            lane_rot,
  output logic [LANES-1:0]            lane_ref,
  output logic [LANES-1:0]            lane_issue,

  // Read crossbar selects, cycle c+2
  output logic [LANES-1:0][3:0]       xr_a_src,
  output logic [LANES-1:0]            xr_a_zero,
  output logic [LANES-1:0][2:0]       xr_b_bank,
  output logic [LANES-1:0]            xr_b_zero,
  output logic                        xr_rec,
  output logic [LANES-1:0][1:0]       xr_ref_mem,

  // Lane controls, cycle c+3
  output logic [LANES-1:0]            ln_valid,
  output logic [1:0]                  ln_mode,
  output logic [1:0]                  ln_step,
  output logic [LANES-1:0]            ln_negate,
  output logic                        ln_conj,
  output logic [LANES-1:0][TAG_W-1:0] ln_tag,

  // Lane results, cycle c+8
  input  logic [LANES-1:0]            out_valid,
  input  logic [LANES-1:0][TAG_W-1:0] out_tag,
  input  logic [LANES-1:0]            out_sat,
  input  logic [LANES-1:0][15:0]      out_max
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  localparam logic [2:0] PASS_P0  = 3'd0;
  localparam logic [2:0] PASS_R0  = 3'd1;
  localparam logic [2:0] PASS_FWD = 3'd2;
  localparam logic [2:0] PASS_R9  = 3'd3;
  localparam logic [2:0] PASS_MUL = 3'd4;
  localparam logic [2:0] PASS_INV = 3'd5;
  localparam logic [2:0] PASS_NONE = 3'd7;

  localparam logic [2:0] PH_FWD  = 3'd0;
  localparam logic [2:0] PH_MUL  = 3'd1;
  localparam logic [2:0] PH_WINV = 3'd2;
  localparam logic [2:0] PH_INV  = 3'd3;
  localparam logic [2:0] PH_WRO  = 3'd4;
  localparam logic [2:0] PH_RO   = 3'd5;

  localparam logic [1:0] SRC_BANK = 2'd0;
  localparam logic [1:0] SRC_REC  = 2'd1;
  localparam logic [1:0] SRC_SPEC = 2'd2;

  localparam logic [1:0] MODE_FWD = 2'd0;
  localparam logic [1:0] MODE_INV = 2'd1;
  localparam logic [1:0] MODE_MUL = 2'd2;

  // Tag fields
  localparam int TAG_WE0   = 0;
  localparam int TAG_WE1   = 1;
  localparam int TAG_SPEC  = 2;
  localparam int TAG_IDX0  = 3;
  localparam int TAG_WORD0 = 6;
  localparam int TAG_IDX1  = 15;
  localparam int TAG_WORD1 = 18;
  localparam int TAG_FRAME = 27;
  localparam int TAG_PULSE = 28;

  // Drain lengths, counted from the last issue at the counter
  localparam logic [3:0] DRAIN_BANK = 4'd7;
  localparam logic [3:0] DRAIN_SPEC = 4'd10;

  localparam logic [8:0] END_HALF = (LANES == 4) ? 9'd127 : 9'd255;
  localparam logic [8:0] END_MUL  = (LANES == 4) ? 9'd255 : 9'd511;

  // --------------------------------------------------------------------------
  // Address functions
  // --------------------------------------------------------------------------

  function automatic logic [2:0] bank_of(input logic [9:0] address);
    bank_of = address[2:0] ^ address[5:3] ^ address[8:6] ^ {2'b00, address[9]};
  endfunction

  // Only bits 15:13 of a maximum decide the step
  function automatic logic [1:0] max_flags(input logic [2:0] top);
    max_flags = {|top[2:1], |top[2:0]};
  endfunction

  function automatic logic [1:0] step_of(input logic [1:0] flags);
    if (flags[1]) begin
      step_of = 2'd2;
    end else if (flags[0]) begin
      step_of = 2'd1;
    end else begin
      step_of = 2'd0;
    end
  endfunction

  // Group of eight addresses differing in three consecutive bits, butterfly k
  function automatic logic [9:0] group_address(input logic [6:0] group,
                                               input logic [3:0] pair_bit,
                                               input logic [1:0] k);
    logic [2:0] field;
    logic [3:0] low;
    if (pair_bit >= 4'd2) begin
      low = pair_bit - 4'd2;
      field = {1'b0, k[1], k[0]};
    end else if (pair_bit == 4'd1) begin
      low = 4'd0;
      field = {k[1], 1'b0, k[0]};
    end else begin
      low = 4'd0;
      field = {k[1], k[0], 1'b0};
    end
    case (low)
      4'd0:    group_address = {group, field};
      4'd1:    group_address = {group[6:1], field, group[0]};
      4'd2:    group_address = {group[6:2], field, group[1:0]};
      4'd3:    group_address = {group[6:3], field, group[2:0]};
      4'd4:    group_address = {group[6:4], field, group[3:0]};
      4'd5:    group_address = {group[6:5], field, group[4:0]};
      4'd6:    group_address = {group[6], field, group[5:0]};
      default: group_address = {field, group};
    endcase
  endfunction

  // Twiddle exponent (a mod 2^pb) * 2^(9-pb), common to both transforms
  function automatic logic [8:0] exponent_of(input logic [8:0] address, input logic [3:0] pair_bit);
    case (pair_bit)
      4'd0:    exponent_of = 9'd0;
      4'd1:    exponent_of = {address[0], 8'd0};
      4'd2:    exponent_of = {address[1:0], 7'd0};
      4'd3:    exponent_of = {address[2:0], 6'd0};
      4'd4:    exponent_of = {address[3:0], 5'd0};
      4'd5:    exponent_of = {address[4:0], 4'd0};
      4'd6:    exponent_of = {address[5:0], 3'd0};
      4'd7:    exponent_of = {address[6:0], 2'd0};
      4'd8:    exponent_of = {address[7:0], 1'd0};
      default: exponent_of = address[8:0];
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Record slots
  logic [1:0]       slot_full;
  logic [1:0]       slot_short;
  logic [1:0][9:0]  slot_len;
  logic [1:0]       slot_trunc;
  logic [1:0][1:0]  slot_cap_hi;
  logic [1:0][2:0]  slot_pidx;
  logic [1:0]       slot_rg_taken;
  logic [1:0]       slot_rg_read;
  logic [1:0]       slot_wave_ok;
  logic [1:0][1:0]  slot_wave_hi;
  logic [1:0]       slot_r_taken;
  logic [1:0]       slot_p_taken;

  // Frames
  logic [1:0]       fr_busy;
  logic [1:0]       fr_ref;
  logic [1:0]       fr_slot;
  logic [1:0][9:0]  fr_len;
  logic [1:0]       fr_trunc;
  logic [1:0][2:0]  fr_pidx;
  logic [1:0][2:0]  fr_phase;
  logic [1:0][3:0]  fr_stage;
  logic [1:0][3:0]  fr_drain;
  logic [1:0][1:0]  fr_base_hi;
  logic [1:0][1:0]  fr_acc_hi;
  logic [1:0][1:0]  fr_step;
  logic [1:0][5:0]  fr_exp;
  logic [1:0]       fr_sat;

  // Jobs and shared resources
  logic             rg_active;
  logic             rg_cur;
  logic             rg_ptr;
  logic             job_slot;
  logic             job_pulse;
  logic [2:0]       ifft_ptr;
  logic [2:0]       cap_count;
  logic [1:0]       area_free;
  logic [1:0]       spec_ready;
  logic [1:0]       holdoff;
  logic             last_frame;

  // Issue counter
  logic             act;
  logic             act_frame;
  logic [2:0]       act_pass;
  logic [3:0]       act_pair;
  logic [8:0]       act_cnt;
  logic [8:0]       act_end;
  logic [9:0]       act_len;
  logic             act_slot;
  logic             act_pulse;

  // --------------------------------------------------------------------------
  // Frame readiness and pass selection
  // --------------------------------------------------------------------------

  logic [1:0]       ro_active_f;
  logic [1:0]       ro_pending_f;
  logic             ro_active;
  logic             ro_pending;
  logic             bank_ok;
  logic [1:0][2:0]  fr_pass;
  logic [1:0][3:0]  fr_pair;
  logic [1:0]       fr_ready;
  logic [1:0]       hold_p0;
  logic [1:0]       ref9_draining;
  logic             ref9_busy;
  logic             act_last;
  logic             pick_any;
  logic             pick_frame;
  logic [2:0]       pick_pass;

  assign act_last = act && (act_cnt == act_end);

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      ro_active_f[f] = fr_busy[f] && (fr_phase[f] == PH_RO);
      ro_pending_f[f] = fr_busy[f] && (fr_phase[f] == PH_WRO);
      ref9_draining[f] = fr_busy[f] && fr_ref[f] && (fr_phase[f] == PH_FWD) && (fr_stage[f] == 4'd9) && (fr_drain[f] != 4'd0);
    end
  end

  assign ro_active = |ro_active_f;
  assign ro_pending = |ro_pending_f;
  assign bank_ok = !ro_active && !ro_pending;
  assign ref9_busy = (act && (act_pass == PASS_R9)) || (|ref9_draining);

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      fr_pass[f] = PASS_NONE;
      fr_pair[f] = 4'd0;
      case (fr_phase[f])
        PH_FWD: begin
          fr_pair[f] = 4'd9 - fr_stage[f];
          if (fr_stage[f] == 4'd0) begin
            fr_pass[f] = fr_ref[f] ? PASS_R0 : PASS_P0;
          end else if (fr_ref[f] && (fr_stage[f] == 4'd9)) begin
            fr_pass[f] = PASS_R9;
          end else begin
            fr_pass[f] = PASS_FWD;
          end
        end
        PH_MUL: begin
          fr_pass[f] = PASS_MUL;
        end
        PH_INV: begin
          fr_pass[f] = PASS_INV;
          fr_pair[f] = fr_stage[f];
        end
        default: begin
          fr_pass[f] = PASS_NONE;
        end
      endcase
    end
  end

  // Stage 0 of a pulse FFT reads no bank, so it is kept for the read-out of the pulse before
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      hold_p0[f] = fr_busy[1 - f] && !fr_ref[1 - f] && (fr_phase[1 - f] != PH_RO);
    end
  end

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      fr_ready[f] = 1'b0;
      if (fr_busy[f] && (fr_drain[f] == 4'd0) && !(act && (act_frame == 1'(f)))) begin
        case (fr_pass[f])
          PASS_P0:  fr_ready[f] = !hold_p0[f];
          PASS_R0:  fr_ready[f] = 1'b1;
          PASS_FWD: fr_ready[f] = bank_ok;
          PASS_R9:  fr_ready[f] = bank_ok && !rg_active && !rg_busy;
          PASS_MUL: fr_ready[f] = bank_ok && spec_ready[fr_slot[f]];
          PASS_INV: fr_ready[f] = bank_ok;
          default:  fr_ready[f] = 1'b0;
        endcase
      end
    end
  end

  // Alternate frames when both are ready, so one frame's drain hides behind the other's stage
  assign pick_any = (!act || act_last) && (|fr_ready);
  assign pick_frame = (&fr_ready) ? !last_frame : fr_ready[1];
  assign pick_pass = fr_pass[pick_frame];

  // --------------------------------------------------------------------------
  // Job decisions
  // --------------------------------------------------------------------------

  logic             rg_skip;
  logic             rg_go;
  logic             job_skip;
  logic             job_ref_go;
  logic             job_pulse_go;
  logic             free_frame;
  logic             any_free;
  logic [1:0]       grant_f;
  logic             grant_any;
  logic             grant_frame;
  logic [1:0]       short_k;
  logic             short_any;
  logic             short_slot;
  logic             ro_frame;
  logic             lanes_bank_busy;
  logic             ms_go;
  logic [1:0]       release_k;

  assign rg_skip = slot_full[rg_ptr] && !slot_rg_taken[rg_ptr] && slot_short[rg_ptr];
  assign rg_go = slot_full[rg_ptr] && !slot_rg_taken[rg_ptr] && !slot_short[rg_ptr]
                 && !rg_active && !rg_busy && area_free[rg_ptr] && !ref9_busy
                 && !(pick_any && (pick_pass == PASS_R9));

  assign any_free = !fr_busy[0] || !fr_busy[1];
  assign free_frame = fr_busy[0];

  assign job_skip = !job_pulse && slot_full[job_slot] && !slot_r_taken[job_slot] && slot_short[job_slot];
  assign job_ref_go = !job_pulse && slot_full[job_slot] && !slot_r_taken[job_slot] && !slot_short[job_slot]
                      && slot_wave_ok[job_slot] && any_free;
  assign job_pulse_go = job_pulse && slot_rg_read[job_slot] && !slot_p_taken[job_slot] && any_free;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      grant_f[f] = fr_busy[f] && (fr_phase[f] == PH_WINV) && (fr_pidx[f] == ifft_ptr);
    end
    for (int k = 0; k < 2; k++) begin
      short_k[k] = slot_full[k] && slot_short[k] && slot_r_taken[k] && slot_rg_taken[k] && (slot_pidx[k] == ifft_ptr);
    end
  end

  assign grant_any = (|grant_f) && ms_slot_ok && (holdoff == 2'd0);
  assign grant_frame = grant_f[1];
  assign short_any = (|short_k) && ms_slot_ok && (holdoff == 2'd0);
  assign short_slot = short_k[1];

  // The read-out starts only when no lane read of bank port 1 is left in the pipeline
  logic             g_bank_any;
  logic             p_bank_any;

  assign lanes_bank_busy = (act && (act_pass != PASS_P0) && (act_pass != PASS_R0)) || g_bank_any || p_bank_any;
  assign ro_frame = ro_pending_f[1];
  assign ms_go = ro_pending && !lanes_bank_busy;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      release_k[k] = short_any && (short_slot == 1'(k));
    end
    for (int f = 0; f < 2; f++) begin
      if (fr_busy[f] && !fr_ref[f] && (fr_phase[f] == PH_FWD) && (fr_stage[f] == 4'd0) && (fr_drain[f] == 4'd1)) begin
        release_k[fr_slot[f]] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control state
  // --------------------------------------------------------------------------

  logic             q2_first;
  logic             q2_frame;
  logic             q2_pulse;
  logic             q2_stage0;
  logic             q2_any;
  logic [1:0]       q2_base_hi;
  logic [1:0]       step_now;

  logic [1:0][1:0] out_hi;
  logic [1:0]      out_sat_any;

  always_comb begin
    out_hi = '0;
    out_sat_any = '0;
    for (int l = 0; l < LANES; l++) begin
      if (out_valid[l]) begin
        out_hi[out_tag[l][TAG_FRAME]] = out_hi[out_tag[l][TAG_FRAME]] | max_flags(out_max[l][15:13]);
        out_sat_any[out_tag[l][TAG_FRAME]] = out_sat_any[out_tag[l][TAG_FRAME]] | (out_tag[l][TAG_PULSE] & out_sat[l]);
      end
    end
  end

  assign q2_base_hi = q2_stage0 ? fr_base_hi[q2_frame] : fr_acc_hi[q2_frame];
  assign step_now = step_of(q2_base_hi);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      slot_short <= '0;
      slot_len <= '0;
      slot_trunc <= '0;
      slot_cap_hi <= '0;
      slot_pidx <= '0;
      slot_rg_taken <= '0;
      slot_rg_read <= '0;
      slot_wave_ok <= '0;
      slot_wave_hi <= '0;
      slot_r_taken <= '0;
      slot_p_taken <= '0;
      fr_busy <= '0;
      fr_ref <= '0;
      fr_slot <= '0;
      fr_len <= '0;
      fr_trunc <= '0;
      fr_pidx <= '0;
      fr_phase <= '0;
      fr_stage <= '0;
      fr_drain <= '0;
      fr_base_hi <= '0;
      fr_acc_hi <= '0;
      fr_step <= '0;
      fr_exp <= '0;
      fr_sat <= '0;
      rg_active <= 1'b0;
      rg_cur <= 1'b0;
      rg_ptr <= 1'b0;
      job_slot <= 1'b0;
      job_pulse <= 1'b0;
      ifft_ptr <= '0;
      cap_count <= '0;
      area_free <= 2'b11;
      spec_ready <= 2'b00;
      holdoff <= '0;
      last_frame <= 1'b1;
      rec_free <= 2'b11;
      rg_start <= 1'b0;
      rg_rec <= 1'b0;
      rg_len <= '0;
      rg_area <= 1'b0;
      ms_reserve <= 1'b0;
      ms_start <= 1'b0;
      ms_frame <= 1'b0;
      ms_len <= '0;
      ms_trunc <= 1'b0;
      ms_sat <= 1'b0;
      ms_exp <= '0;
      ms_short <= 1'b0;
      ms_short_len <= '0;
      drained <= 1'b0;
      act <= 1'b0;
      act_frame <= 1'b0;
      act_pass <= PASS_NONE;
      act_pair <= '0;
      act_cnt <= '0;
      act_end <= '0;
      act_len <= '0;
      act_slot <= 1'b0;
      act_pulse <= 1'b0;
    end else begin
      rg_start <= 1'b0;
      ms_reserve <= 1'b0;
      ms_start <= 1'b0;
      ms_short <= 1'b0;
      drained <= cap_idle && !(|slot_full) && !(|fr_busy) && !rg_active && !rg_busy && ms_empty;

      if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end

      // Pulse arrival
      if (cap_done) begin
        slot_full[cap_rec] <= 1'b1;
        slot_short[cap_rec] <= (cap_len < 10'd16);
        slot_len[cap_rec] <= cap_len;
        slot_trunc[cap_rec] <= cap_trunc;
        slot_cap_hi[cap_rec] <= max_flags(cap_max[15:13]);
        slot_pidx[cap_rec] <= cap_count;
        cap_count <= cap_count + 3'd1;
        rec_free[cap_rec] <= 1'b0;
      end

      // Reference builder
      if (rg_skip) begin
        slot_rg_taken[rg_ptr] <= 1'b1;
        rg_ptr <= !rg_ptr;
      end
      if (rg_go) begin
        slot_rg_taken[rg_ptr] <= 1'b1;
        rg_ptr <= !rg_ptr;
        rg_active <= 1'b1;
        rg_cur <= rg_ptr;
        area_free[rg_ptr] <= 1'b0;
        spec_ready[rg_ptr] <= 1'b0;
        rg_start <= 1'b1;
        rg_rec <= rg_ptr;
        rg_len <= slot_len[rg_ptr];
        rg_area <= rg_ptr;
      end
      if (rg_rec_done) begin
        slot_rg_read[rg_cur] <= 1'b1;
      end
      if (rg_done) begin
        slot_wave_ok[rg_cur] <= 1'b1;
        slot_wave_hi[rg_cur] <= max_flags(rg_wave_max[15:13]);
        rg_active <= 1'b0;
      end

      // Frame hand-out, in the order reference FFT n, pulse FFT n, reference FFT n+1
      if (job_skip) begin
        slot_r_taken[job_slot] <= 1'b1;
        slot_p_taken[job_slot] <= 1'b1;
        job_slot <= !job_slot;
      end
      if (job_ref_go || job_pulse_go) begin
        fr_busy[free_frame] <= 1'b1;
        fr_ref[free_frame] <= job_ref_go;
        fr_slot[free_frame] <= job_slot;
        fr_len[free_frame] <= slot_len[job_slot];
        fr_trunc[free_frame] <= slot_trunc[job_slot];
        fr_pidx[free_frame] <= slot_pidx[job_slot];
        fr_phase[free_frame] <= PH_FWD;
        fr_stage[free_frame] <= 4'd0;
        fr_drain[free_frame] <= 4'd0;
        fr_base_hi[free_frame] <= job_ref_go ? slot_wave_hi[job_slot] : slot_cap_hi[job_slot];
        fr_exp[free_frame] <= '0;
        fr_sat[free_frame] <= 1'b0;
      end
      if (job_ref_go) begin
        slot_r_taken[job_slot] <= 1'b1;
        job_pulse <= 1'b1;
      end
      if (job_pulse_go) begin
        slot_p_taken[job_slot] <= 1'b1;
        job_pulse <= 1'b0;
        job_slot <= !job_slot;
      end

      // Pass ends and drains
      for (int f = 0; f < 2; f++) begin
        if (fr_drain[f] != 4'd0) begin
          fr_drain[f] <= fr_drain[f] - 4'd1;
        end
        if (fr_drain[f] == 4'd1) begin
          case (fr_phase[f])
            PH_FWD: begin
              if (fr_stage[f] == 4'd9) begin
                if (fr_ref[f]) begin
                  fr_busy[f] <= 1'b0;
                  spec_ready[fr_slot[f]] <= 1'b1;
                end else begin
                  fr_phase[f] <= PH_MUL;
                end
              end else begin
                fr_stage[f] <= fr_stage[f] + 4'd1;
              end
            end
            PH_MUL: begin
              fr_phase[f] <= PH_WINV;
              area_free[fr_slot[f]] <= 1'b1;
            end
            PH_INV: begin
              if (fr_stage[f] == 4'd9) begin
                fr_phase[f] <= PH_WRO;
              end else begin
                fr_stage[f] <= fr_stage[f] + 4'd1;
              end
            end
            default: begin
              fr_phase[f] <= fr_phase[f];
            end
          endcase
        end
      end
      if (act_last) begin
        fr_drain[act_frame] <= (act_pass == PASS_R9) ? DRAIN_SPEC : DRAIN_BANK;
      end

      // Record release
      for (int k = 0; k < 2; k++) begin
        if (release_k[k]) begin
          slot_full[k] <= 1'b0;
          slot_rg_taken[k] <= 1'b0;
          slot_rg_read[k] <= 1'b0;
          slot_wave_ok[k] <= 1'b0;
          slot_r_taken[k] <= 1'b0;
          slot_p_taken[k] <= 1'b0;
          rec_free[k] <= 1'b1;
        end
      end

      // Inverse FFT grant and short records, in pulse order
      if (grant_any) begin
        fr_phase[grant_frame] <= PH_INV;
        fr_stage[grant_frame] <= 4'd0;
        ms_reserve <= 1'b1;
        ifft_ptr <= ifft_ptr + 3'd1;
        holdoff <= 2'd3;
      end
      if (short_any) begin
        ms_short <= 1'b1;
        ms_short_len <= slot_len[short_slot];
        ifft_ptr <= ifft_ptr + 3'd1;
        holdoff <= 2'd3;
      end

      // Read-out
      if (ms_go) begin
        fr_phase[ro_frame] <= PH_RO;
        ms_start <= 1'b1;
        ms_frame <= ro_frame;
        ms_len <= fr_len[ro_frame];
        ms_trunc <= fr_trunc[ro_frame];
        ms_sat <= fr_sat[ro_frame];
        ms_exp <= fr_exp[ro_frame];
      end
      if (ms_readout_done) begin
        for (int f = 0; f < 2; f++) begin
          if (ro_active_f[f]) begin
            fr_busy[f] <= 1'b0;
            fr_phase[f] <= PH_FWD;
          end
        end
      end

      // Block floating point
      for (int f = 0; f < 2; f++) begin
        fr_acc_hi[f] <= fr_acc_hi[f] | out_hi[f];
        if (out_sat_any[f]) begin
          fr_sat[f] <= 1'b1;
        end
      end
      if (q2_first && q2_any) begin
        fr_step[q2_frame] <= step_now;
        fr_acc_hi[q2_frame] <= 2'b00;
        if (q2_pulse) begin
          fr_exp[q2_frame] <= fr_exp[q2_frame] + {4'd0, step_now};
        end
      end

      // Issue counter
      if (act && !act_last) begin
        act_cnt <= act_cnt + 9'd1;
      end else if (pick_any) begin
        act <= 1'b1;
        act_frame <= pick_frame;
        act_pass <= pick_pass;
        act_pair <= fr_pair[pick_frame];
        act_cnt <= '0;
        act_len <= fr_len[pick_frame];
        act_slot <= fr_slot[pick_frame];
        act_pulse <= !fr_ref[pick_frame];
        last_frame <= pick_frame;
        case (pick_pass)
          PASS_P0:  act_end <= 9'd255;
          PASS_R9:  act_end <= 9'd255;
          PASS_MUL: act_end <= END_MUL;
          default:  act_end <= END_HALF;
        endcase
      end else begin
        act <= 1'b0;
        act_pass <= PASS_NONE;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Address generation (counter cycle)
  // --------------------------------------------------------------------------

  logic [LANES-1:0]       gn_valid;
  logic [LANES-1:0][9:0]  gn_a;
  logic [LANES-1:0][9:0]  gn_b;
  logic [LANES-1:0]       gn_a_bank;
  logic [LANES-1:0]       gn_b_bank;
  logic [LANES-1:0][1:0]  gn_a_kind;
  logic [LANES-1:0]       gn_a_zero;
  logic [LANES-1:0]       gn_mem_rd;
  logic [LANES-1:0][1:0]  gn_mem;
  logic [LANES-1:0][8:0]  gn_mem_word;
  logic [LANES-1:0][8:0]  gn_e;
  logic [LANES-1:0]       gn_we1;

  always_comb begin
    logic [1:0] k;
    logic [6:0] group;
    logic [8:0] j;
    logic [9:0] position;
    logic [1:0] part;
    logic [6:0] sample;
    for (int l = 0; l < LANES; l++) begin
      gn_valid[l] = 1'b0;
      gn_a[l] = '0;
      gn_b[l] = '0;
      gn_a_bank[l] = 1'b0;
      gn_b_bank[l] = 1'b0;
      gn_a_kind[l] = SRC_BANK;
      gn_a_zero[l] = 1'b0;
      gn_mem_rd[l] = 1'b0;
      gn_mem[l] = '0;
      gn_mem_word[l] = '0;
      gn_e[l] = '0;
      gn_we1[l] = 1'b0;
      k = '0;
      group = '0;
      j = '0;
      position = '0;
      part = '0;
      sample = '0;
      case (act_pass)

        // Record to frame, samples i and i+2 through record ports 0 and 1
        PASS_P0: begin
          if (l < 2) begin
            j = {act_cnt[7:1], 1'(l), act_cnt[0]};
            gn_valid[l] = act;
            gn_a[l] = {1'b0, j};
            gn_b[l] = {1'b1, j};
            gn_a_kind[l] = SRC_REC;
            gn_a_zero[l] = ({1'b0, j} >= act_len);
            gn_e[l] = j;
            gn_we1[l] = 1'b1;
          end
        end

        // Waveform to frame, samples i + 128 m from spectrum memory m
        PASS_R0: begin
          if (LANES == 4) begin
            part = 2'(l);
            sample = act_cnt[6:0];
          end else begin
            part = {act_cnt[0], 1'(l)};
            sample = act_cnt[7:1];
          end
          j = {part, sample};
          gn_valid[l] = act;
          gn_a[l] = {1'b0, j};
          gn_b[l] = {1'b1, j};
          gn_a_kind[l] = SRC_SPEC;
          gn_a_zero[l] = ({1'b0, j} >= act_len);
          gn_mem_rd[l] = act && !gn_a_zero[l];
          gn_mem[l] = part;
          gn_mem_word[l] = {act_slot, 1'b0, sample};
          gn_e[l] = j;
          gn_we1[l] = 1'b1;
        end

        // Consecutive positions, L a cycle
        PASS_MUL: begin
          if (LANES == 4) begin
            position = {act_cnt[7:0], 2'(l)};
          end else begin
            position = {act_cnt[8:0], 1'(l)};
          end
          gn_valid[l] = act;
          gn_a[l] = position;
          gn_a_bank[l] = act;
          gn_mem_rd[l] = act;
          gn_mem[l] = position[1:0];
          gn_mem_word[l] = {act_slot, position[9:2]};
        end

        // Groups of eight addresses, one butterfly per lane
        default: begin
          if ((LANES == 4) && (act_pass != PASS_R9)) begin
            group = act_cnt[6:0];
            k = 2'(l);
            gn_valid[l] = act;
          end else begin
            group = act_cnt[7:1];
            k = {act_cnt[0], l[0]};
            gn_valid[l] = act && (l < 2);
          end
          gn_a[l] = group_address(group, act_pair, k);
          gn_b[l] = gn_a[l] | (10'd1 << act_pair);
          gn_a_bank[l] = gn_valid[l];
          gn_b_bank[l] = gn_valid[l];
          gn_e[l] = exponent_of(gn_a[l][8:0], act_pair);
          gn_we1[l] = 1'b1;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Generation registers
  // --------------------------------------------------------------------------

  logic [LANES-1:0]       g_valid;
  logic [LANES-1:0][9:0]  g_a;
  logic [LANES-1:0][9:0]  g_b;
  logic [LANES-1:0]       g_a_bank;
  logic [LANES-1:0]       g_b_bank;
  logic [LANES-1:0][1:0]  g_a_kind;
  logic [LANES-1:0]       g_a_zero;
  logic [LANES-1:0]       g_mem_rd;
  logic [LANES-1:0][1:0]  g_mem;
  logic [LANES-1:0][8:0]  g_mem_word;
  logic [LANES-1:0][8:0]  g_e;
  logic [LANES-1:0]       g_we1;
  logic [2:0]             g_pass;
  logic                   g_frame;
  logic                   g_slot;
  logic                   g_first;
  logic                   g_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_valid <= '0;
      g_a <= '0;
      g_b <= '0;
      g_a_bank <= '0;
      g_b_bank <= '0;
      g_a_kind <= '0;
      g_a_zero <= '0;
      g_mem_rd <= '0;
      g_mem <= '0;
      g_mem_word <= '0;
      g_e <= '0;
      g_we1 <= '0;
      g_pass <= PASS_NONE;
      g_frame <= 1'b0;
      g_slot <= 1'b0;
      g_first <= 1'b0;
      g_pulse <= 1'b0;
    end else begin
      g_valid <= gn_valid;
      g_a <= gn_a;
      g_b <= gn_b;
      g_a_bank <= gn_a_bank;
      g_b_bank <= gn_b_bank;
      g_a_kind <= gn_a_kind;
      g_a_zero <= gn_a_zero;
      g_mem_rd <= gn_mem_rd;
      g_mem <= gn_mem;
      g_mem_word <= gn_mem_word;
      g_e <= gn_e;
      g_we1 <= gn_we1;
      g_pass <= act ? act_pass : PASS_NONE;
      g_frame <= act_frame;
      g_slot <= act_slot;
      g_first <= act && (act_cnt == 9'd0);
      g_pulse <= act_pulse && (act_pass != PASS_R0) && (act_pass != PASS_R9);
    end
  end

  assign g_bank_any = |(g_valid & (g_a_bank | g_b_bank));

  // --------------------------------------------------------------------------
  // Bank mapping (cycle before the memory pins)
  // --------------------------------------------------------------------------

  logic [7:0]                  mn_bank_en;
  logic [7:0][7:0]             mn_bank_addr;
  logic [7:0][2:0]             mn_bank_hits;
  logic [1:0]                  mn_rec_en;
  logic [1:0][8:0]             mn_rec_addr;
  logic [3:0]                  mn_spec_en;
  logic [3:0][8:0]             mn_spec_addr;
  logic [3:0][2:0]             mn_spec_hits;
  logic [LANES-1:0][2:0]       mn_bank_a;
  logic [LANES-1:0][2:0]       mn_bank_b;
  logic [LANES-1:0][3:0]       mn_a_src;
  logic [LANES-1:0][TAG_W-1:0] mn_tag;
  logic                        mn_spec_dest;

  assign mn_spec_dest = (g_pass == PASS_R9);

  always_comb begin
    logic [2:0] index0;
    logic [2:0] index1;
    logic [8:0] word0;
    logic [8:0] word1;
    mn_bank_en = '0;
    mn_bank_addr = '0;
    mn_bank_hits = '0;
    mn_spec_en = '0;
    mn_spec_addr = '0;
    mn_spec_hits = '0;
    for (int l = 0; l < LANES; l++) begin
      mn_bank_a[l] = bank_of(g_a[l]);
      mn_bank_b[l] = bank_of(g_b[l]);
      if (g_valid[l] && g_a_bank[l]) begin
        mn_bank_en[mn_bank_a[l]] = 1'b1;
        mn_bank_addr[mn_bank_a[l]] = mn_bank_addr[mn_bank_a[l]] | {g_frame, g_a[l][9:3]};
        mn_bank_hits[mn_bank_a[l]] = mn_bank_hits[mn_bank_a[l]] + 3'd1;
      end
      if (g_valid[l] && g_b_bank[l]) begin
        mn_bank_en[mn_bank_b[l]] = 1'b1;
        mn_bank_addr[mn_bank_b[l]] = mn_bank_addr[mn_bank_b[l]] | {g_frame, g_b[l][9:3]};
        mn_bank_hits[mn_bank_b[l]] = mn_bank_hits[mn_bank_b[l]] + 3'd1;
      end
      if (g_mem_rd[l]) begin
        mn_spec_en[g_mem[l]] = 1'b1;
        mn_spec_addr[g_mem[l]] = mn_spec_addr[g_mem[l]] | g_mem_word[l];
        mn_spec_hits[g_mem[l]] = mn_spec_hits[g_mem[l]] + 3'd1;
      end

      // Read crossbar source
      case (g_a_kind[l])
        SRC_REC:  mn_a_src[l] = {3'b100, l[0]};
        SRC_SPEC: mn_a_src[l] = {2'b11, g_mem[l]};
        default:  mn_a_src[l] = {1'b0, mn_bank_a[l]};
      endcase

      // Write targets
      if (mn_spec_dest) begin
        index0 = {1'b0, g_a[l][1:0]};
        index1 = {1'b0, g_b[l][1:0]};
        word0 = {g_slot, g_a[l][9:2]};
        word1 = {g_slot, g_b[l][9:2]};
      end else begin
        index0 = mn_bank_a[l];
        index1 = mn_bank_b[l];
        word0 = {1'b0, g_frame, g_a[l][9:3]};
        word1 = {1'b0, g_frame, g_b[l][9:3]};
      end
      mn_tag[l] = '0;
      mn_tag[l][TAG_WE0] = g_valid[l];
      mn_tag[l][TAG_WE1] = g_valid[l] && g_we1[l];
      mn_tag[l][TAG_SPEC] = mn_spec_dest;
      mn_tag[l][TAG_IDX0 +: 3] = index0;
      mn_tag[l][TAG_WORD0 +: 9] = word0;
      mn_tag[l][TAG_IDX1 +: 3] = index1;
      mn_tag[l][TAG_WORD1 +: 9] = word1;
      mn_tag[l][TAG_FRAME] = g_frame;
      mn_tag[l][TAG_PULSE] = g_pulse;
    end
    mn_rec_en[0] = g_valid[0] && (g_a_kind[0] == SRC_REC) && !g_a_zero[0];
    mn_rec_en[1] = g_valid[1] && (g_a_kind[1] == SRC_REC) && !g_a_zero[1];
    mn_rec_addr[0] = g_a[0][8:0];
    mn_rec_addr[1] = g_a[1][8:0];
  end

  // --------------------------------------------------------------------------
  // Memory pin registers, cycle c
  // --------------------------------------------------------------------------

  logic [LANES-1:0]            p_valid;
  logic [LANES-1:0][3:0]       p_a_src;
  logic [LANES-1:0]            p_a_zero;
  logic [LANES-1:0][2:0]       p_b_bank;
  logic [LANES-1:0]            p_b_zero;
  logic [LANES-1:0][1:0]       p_ref_mem;
  logic [LANES-1:0]            p_negate;
  logic [LANES-1:0][TAG_W-1:0] p_tag;
  logic [2:0]                  p_pass;
  logic                        p_frame;
  logic                        p_first;
  logic                        p_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rd_en <= '0;
      bank_rd_addr <= '0;
      rec_rd_sel <= 1'b0;
      rec_rd_en <= '0;
      rec_rd_addr <= '0;
      spec_rd_en <= '0;
      spec_rd_addr <= '0;
      tw_rd_en <= 1'b0;
      tw_rd_addr0 <= '0;
      tw_rd_addr1 <= '0;
      lane_port <= '0;
      lane_rot <= '0;
      lane_ref <= '0;
      p_valid <= '0;
      p_a_src <= '0;
      p_a_zero <= '0;
      p_b_bank <= '0;
      p_b_zero <= '0;
      p_ref_mem <= '0;
      p_negate <= '0;
      p_tag <= '0;
      p_pass <= PASS_NONE;
      p_frame <= 1'b0;
      p_first <= 1'b0;
      p_pulse <= 1'b0;
    end else begin
      bank_rd_en <= mn_bank_en;
      bank_rd_addr <= mn_bank_addr;
      rec_rd_sel <= g_slot;
      rec_rd_en <= mn_rec_en;
      rec_rd_addr <= mn_rec_addr;
      spec_rd_en <= mn_spec_en;
      spec_rd_addr <= mn_spec_addr;
      tw_rd_en <= (|g_valid) && (g_pass != PASS_MUL);
      tw_rd_addr0 <= g_e[0][7:0];
      tw_rd_addr1 <= g_e[1][7:0];
      for (int l = 0; l < LANES; l++) begin
        lane_port[l] <= l[0];
        lane_rot[l] <= g_e[l][8];
        lane_ref[l] <= (g_pass == PASS_MUL);
        p_a_src[l] <= mn_a_src[l];
        p_a_zero[l] <= g_a_zero[l];
        p_b_bank[l] <= mn_bank_b[l];
        p_b_zero[l] <= !g_b_bank[l];
        p_ref_mem[l] <= g_mem[l];
        p_negate[l] <= (g_pass == PASS_MUL) && g_a[l][9];
      end
      p_valid <= g_valid;
      p_tag <= mn_tag;
      p_pass <= g_pass;
      p_frame <= g_frame;
      p_first <= g_first;
      p_pulse <= g_pulse;
    end
  end

  assign p_bank_any = |bank_rd_en;
  assign lane_issue = p_valid;

  // --------------------------------------------------------------------------
  // Lane control pipeline, cycles c+1 to c+3
  // --------------------------------------------------------------------------

  logic [LANES-1:0]            q1_valid;
  logic [LANES-1:0][3:0]       q1_a_src;
  logic [LANES-1:0]            q1_a_zero;
  logic [LANES-1:0][2:0]       q1_b_bank;
  logic [LANES-1:0]            q1_b_zero;
  logic [LANES-1:0][1:0]       q1_ref_mem;
  logic [LANES-1:0]            q1_negate;
  logic [LANES-1:0][TAG_W-1:0] q1_tag;
  logic [2:0]                  q1_pass;
  logic                        q1_frame;
  logic                        q1_first;
  logic                        q1_pulse;
  logic                        q1_rec;
  logic [LANES-1:0]            q2_valid;
  logic [LANES-1:0]            q2_negate;
  logic [LANES-1:0][TAG_W-1:0] q2_tag;
  logic [2:0]                  q2_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q1_valid <= '0;
      q1_a_src <= '0;
      q1_a_zero <= '0;
      q1_b_bank <= '0;
      q1_b_zero <= '0;
      q1_ref_mem <= '0;
      q1_negate <= '0;
      q1_tag <= '0;
      q1_pass <= PASS_NONE;
      q1_frame <= 1'b0;
      q1_first <= 1'b0;
      q1_pulse <= 1'b0;
      q1_rec <= 1'b0;
      q2_valid <= '0;
      xr_a_src <= '0;
      xr_a_zero <= '0;
      xr_b_bank <= '0;
      xr_b_zero <= '0;
      xr_ref_mem <= '0;
      xr_rec <= 1'b0;
      q2_negate <= '0;
      q2_tag <= '0;
      q2_pass <= PASS_NONE;
      q2_frame <= 1'b0;
      q2_first <= 1'b0;
      q2_pulse <= 1'b0;
      q2_stage0 <= 1'b0;
      ln_valid <= '0;
      ln_mode <= MODE_FWD;
      ln_step <= '0;
      ln_negate <= '0;
      ln_conj <= 1'b0;
      ln_tag <= '0;
    end else begin
      q1_valid <= p_valid;
      q1_a_src <= p_a_src;
      q1_a_zero <= p_a_zero;
      q1_b_bank <= p_b_bank;
      q1_b_zero <= p_b_zero;
      q1_ref_mem <= p_ref_mem;
      q1_negate <= p_negate;
      q1_tag <= p_tag;
      q1_pass <= p_pass;
      q1_frame <= p_frame;
      q1_first <= p_first;
      q1_pulse <= p_pulse;
      q1_rec <= rec_rd_sel;

      q2_valid <= q1_valid;
      xr_a_src <= q1_a_src;
      xr_a_zero <= q1_a_zero;
      xr_b_bank <= q1_b_bank;
      xr_b_zero <= q1_b_zero;
      xr_ref_mem <= q1_ref_mem;
      xr_rec <= q1_rec;
      q2_negate <= q1_negate;
      q2_tag <= q1_tag;
      q2_pass <= q1_pass;
      q2_frame <= q1_frame;
      q2_first <= q1_first;
      q2_pulse <= q1_pulse;
      q2_stage0 <= (q1_pass == PASS_P0) || (q1_pass == PASS_R0);

      ln_valid <= q2_valid;
      ln_step <= q2_first ? step_now : fr_step[q2_frame];
      ln_negate <= q2_negate;
      ln_tag <= q2_tag;
      case (q2_pass)
        PASS_MUL: begin
          ln_mode <= MODE_MUL;
          ln_conj <= 1'b1;
        end
        PASS_INV: begin
          ln_mode <= MODE_INV;
          ln_conj <= 1'b1;
        end
        default: begin
          ln_mode <= MODE_FWD;
          ln_conj <= 1'b0;
        end
      endcase
    end
  end

  assign q2_any = |q2_valid;

  // --------------------------------------------------------------------------
  // Ownership
  // --------------------------------------------------------------------------

  always_comb begin
    own_rec_lanes = '0;
    for (int f = 0; f < 2; f++) begin
      if (fr_busy[f] && !fr_ref[f] && (fr_phase[f] == PH_FWD) && (fr_stage[f] == 4'd0)) begin
        own_rec_lanes[fr_slot[f]] = 1'b1;
      end
    end
    own_rec_refgen = '0;
    own_rec_refgen[rg_cur] = rg_active && !slot_rg_read[rg_cur];
  end

  assign own_bank_measure = ro_active;
  assign own_spec_refgen = rg_active;

  // Low bits of the maxima
  logic unused_max_bits;
  assign unused_max_bits = ^{cap_max[12:0], rg_wave_max[12:0]};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Assertions are enabled one cycle after reset
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end


  for (genvar b = 0; b < 8; b++) begin : g_bank_check
    bank_read_once : assert property (@(posedge clk) disable iff (!rst_n || !checking) mn_bank_hits[b] <= 3'd1);
  end

  for (genvar m = 0; m < 4; m++) begin : g_spec_check
    spec_read_once : assert property (@(posedge clk) disable iff (!rst_n || !checking) mn_spec_hits[m] <= 3'd1);
  end

  // Lanes l and l+2 share one twiddle table read
  for (genvar l = 2; l < LANES; l++) begin : g_twiddle_check
    twiddle_pair : assert property (@(posedge clk) disable iff (!rst_n || !checking)
      (g_valid[l] && (g_pass != PASS_MUL)) |-> (g_e[l][7:0] == g_e[l % 2][7:0]));
  end

  frames_in_turn : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !(fr_busy[0] && fr_busy[1] && fr_ref[0] && fr_ref[1]));

  logic [LANES-1:0] out_same_frame;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      out_same_frame[l] = out_valid[l] && (out_tag[l][TAG_FRAME] == q2_frame);
    end
  end

  // The step of a pass is taken only after every result of the pass before has arrived
  step_after_drain : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    (q2_first && q2_any) |-> !(|out_same_frame));

  reserve_when_free : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    !(grant_any && short_any));

  readout_quiet : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    ro_active |-> !p_bank_any);

  refgen_after_stage9 : assert property (@(posedge clk) disable iff (!rst_n || !checking)
    rg_go |-> !ref9_busy);

endmodule
