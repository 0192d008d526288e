module band_sequencer
  import schedule_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [31:0]             cfg_lambda,
  input  logic [31:0]             cfg_floor,
  input  logic [31:0]             cfg_band_reset,
  output logic [31:0]             lambda,
  output logic [31:0]             floor,

  input  logic                    band_avail,
  output logic                    hist_req,
  output logic                    frame_start,
  input  logic                    hist_valid,
  input  logic [3:0]              hist_idx,
  output logic                    fetch_par,
  output logic                    pw_start,
  input  logic                    pw_done,

  output logic                    sinv_start,
  input  logic                    gain_done,
  input  logic                    gain_par,

  input  logic [3:0]              out_free,
  output logic                    frame_done,
  output logic                    busy,
  output logic                    hold_any,

  // bank requests, each for the sram cycle after the one shown
  output logic [LANES-1:0]        rd_px_valid,
  output logic [LANES-1:0][3:0]   rd_px_bank,
  output logic [LANES-1:0][8:0]   rd_px_addr,
  output logic [LANES-1:0]        rd_pre_valid,
  output logic [LANES-1:0][3:0]   rd_pre_bank,
  output logic [LANES-1:0][8:0]   rd_pre_addr,
  output logic [LANES-1:0]        wr_valid,
  output logic [LANES-1:0][3:0]   wr_bank,
  output logic [LANES-1:0][8:0]   wr_addr,

  // operand selects, each for the register loaded at the end of this cycle
  output logic [LANES-1:0][1:0]   a_src,
  output logic [LANES-1:0][3:0]   a_bank,
  output logic [LANES-1:0][3:0]   a_idx,
  output logic [LANES-1:0]        a_neg_re,
  output logic [LANES-1:0]        a_neg_im,
  output logic [LANES-1:0]        a_ovr,
  output logic [LANES-1:0]        a_one,
  output logic [LANES-1:0][1:0]   b_src,
  output logic [LANES-1:0]        b_par,
  output logic [LANES-1:0][3:0]   b_idx,
  output logic [LANES-1:0]        b_conj,
  output logic [LANES-1:0][1:0]   pre_src,
  output logic [LANES-1:0][3:0]   pre_bank,
  output logic [LANES-1:0]        pre_par,
  output logic [LANES-1:0]        pre_idx,
  output logic [LANES-1:0]        pre_ovr,
  output logic [LANES-1:0]        pre_one,
  output logic [LANES-1:0][1:0]   sc_src,
  output logic [LANES-1:0]        sc_par,

  // lane issue
  output logic [LANES-1:0]        issue_valid,
  output logic [LANES-1:0]        issue_first,
  output logic [LANES-1:0]        issue_last,
  output logic [LANES-1:0]        issue_diag,

  // lane results
  input  logic [LANES-1:0]        lane_out_valid,
  input  logic [LANES-1:0][31:0]  lane_out_re,
  output logic [LANES-1:0]        cap_u,
  output logic [LANES-1:0]        cap_e,
  output logic [LANES-1:0]        cap_k,
  output logic [LANES-1:0]        cap_z,
  output logic [LANES-1:0]        cap_par,
  output logic [LANES-1:0][3:0]   cap_idx
);

  localparam int SLOT  = LANES == 2 ? SLOT_L2  : LANES == 3 ? SLOT_L3  : SLOT_L4;
  localparam int LAST  = LANES == 2 ? LAST_L2  : LANES == 3 ? LAST_L3  : LAST_L4;
  localparam int DRAIN = LANES == 2 ? DRAIN_L2 : LANES == 3 ? DRAIN_L3 : DRAIN_L4;
  localparam int DEPTH = 18;
  localparam logic [31:0] HOLD_LEVEL = 32'h49000000;  // 2^19

  typedef struct packed {
    logic       valid;
    logic [2:0] kind;
    logic [3:0] i;
    logic [3:0] j;
    logic [4:0] band;
    logic       rp;
    logic       unity;
    logic [3:0] bank;
    logic [3:0] word;
  } op_t;

  typedef struct packed {
    logic        px_on;
    logic        upd_on;
    logic [4:0]  px_band;
    logic [4:0]  upd_band;
    logic        rp_px;
    logic        rp_upd;
    logic [15:0] hold;
  } ctx_t;

  // schedule table
  logic [7:0]           step;
  logic [OP_W*LANES-1:0] rom;
  logic [OP_W*LANES-1:0] row_q;
  ctx_t                 ctx, ctx_q;

  generate
    if (LANES == 2) begin : g_table2
      assign rom = TABLE_L2[step];
    end else if (LANES == 3) begin : g_table3
      assign rom = TABLE_L3[step];
    end else begin : g_table4
      assign rom = TABLE_L4[step];
    end
  endgenerate

  function automatic logic [7:0] pmap(input logic [3:0] lo, input logic [3:0] hi);
    if (LANES == 2) return PMAP_L2[{lo, hi}];
    else if (LANES == 3) return PMAP_L3[{lo, hi}];
    else return PMAP_L4[{lo, hi}];
  endfunction

  // every flag resets to 0 (settled is the inverse of reset-pending), so the reset also takes
  // effect in a two-state simulation where the gated clock is stopped during reset
  // frame and slot state
  logic        frame_active, started, running;
  logic [5:0]  slot;
  logic [5:0]  gap;
  logic [5:0]  next_slot;
  logic        slot_end, next_ready, slot_start, pipes_busy;
  logic [31:0] settled;
  logic [15:0] hold_flags [32];
  logic [1:0]  loaded, buf_used;

  // history fetch state
  logic [5:0]  fetch_band;
  logic        fetch_busy, pw_seen, fetch_go;
  logic [3:0]  words;

  assign next_slot  = started ? slot + 6'd1 : 6'd0;
  assign slot_end   = running && step == ((slot == 6'd32) ? 8'(LAST - 1) : 8'(SLOT - 1));
  assign next_ready = (next_slot > 6'd31 || loaded[next_slot[0]]) && out_free >= 4'd4 && next_slot <= 6'd32;
  // a slot either follows its predecessor directly or waits until all of that slot's bank
  // accesses are done, because the bank schedule is proven for those two cases only
  assign slot_start = frame_active && next_ready
                    && (slot_end || (!running && (!started || gap >= 6'(DRAIN))));

  always_comb begin
    ctx.px_on    = next_slot <= 6'd31;
    ctx.upd_on   = next_slot >= 6'd1;
    ctx.px_band  = next_slot[4:0];
    ctx.upd_band = 5'(next_slot - 6'd1);
    ctx.rp_px    = !settled[next_slot[4:0]];
    ctx.rp_upd   = !settled[5'(next_slot - 6'd1)];
    ctx.hold     = ctx.rp_upd ? 16'h0 : hold_flags[5'(next_slot - 6'd1)];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step    <= '0;
      running <= 1'b0;
      started <= 1'b0;
      slot    <= '0;
      gap     <= '0;
      row_q   <= '0;
      ctx_q   <= '0;
    end else begin
      if (slot_start) begin
        step    <= '0;
        running <= 1'b1;
        started <= 1'b1;
        slot    <= next_slot;
        ctx_q   <= ctx;
      end else if (slot_end) begin
        running <= 1'b0;
        gap     <= '0;
      end else if (running) begin
        step <= step + 8'd1;
      end else if (gap != '1) begin
        gap <= gap + 6'd1;
      end
      if (frame_done) begin
        started <= 1'b0;
        slot    <= '0;
      end
      row_q <= running ? rom : '0;
    end

  // the context register follows the row it belongs to
  ctx_t ctx_row;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) ctx_row <= '0;
    else ctx_row <= ctx_q;

  // stage 1 decode of the table row
  op_t d1 [LANES];
  op_t pipe [LANES][2:DEPTH];

  always_comb
    for (int l = 0; l < LANES; l++) begin
      logic [10:0] op;
      logic [3:0]  lo, hi;
      logic [7:0]  m;
      logic        px;
      op = row_q[OP_W*l +: OP_W];
      px = op[10:8] == OP_PX || op[10:8] == OP_EX;
      lo = op[7:4] < op[3:0] ? op[7:4] : op[3:0];
      hi = op[7:4] < op[3:0] ? op[3:0] : op[7:4];
      m  = pmap(lo, hi);
      d1[l].valid = op[10:8] != OP_NONE && (px ? ctx_row.px_on : ctx_row.upd_on);
      d1[l].kind  = d1[l].valid ? op[10:8] : OP_NONE;
      d1[l].i     = op[7:4];
      d1[l].j     = op[3:0];
      d1[l].band  = px ? ctx_row.px_band : ctx_row.upd_band;
      d1[l].rp    = px ? ctx_row.rp_px : ctx_row.rp_upd;
      d1[l].unity = ctx_row.hold[op[7:4]] | ctx_row.hold[op[3:0]];
      if (op[10:8] == OP_EX || op[10:8] == OP_G) begin
        d1[l].bank = 4'd9 + {3'd0, op[4]};
        d1[l].word = op[3:0];
      end else begin
        d1[l].bank = m[7:4];
        d1[l].word = m[3:0];
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++)
        for (int s = 2; s <= DEPTH; s++)
          pipe[l][s] <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        pipe[l][2] <= d1[l];
        for (int s = 3; s <= DEPTH; s++)
          pipe[l][s] <= pipe[l][s-1];
      end
    end

  always_comb begin
    pipes_busy = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (d1[l].valid) pipes_busy = 1'b1;
      for (int s = 2; s <= DEPTH; s++)
        if (pipe[l][s].valid) pipes_busy = 1'b1;
    end
  end

  // per lane controls
  always_comb
    for (int l = 0; l < LANES; l++) begin
      op_t o;

      // sram read of a P x or error operand
      o = d1[l];
      rd_px_valid[l] = o.valid && (o.kind == OP_PX || o.kind == OP_EX);
      rd_px_bank[l]  = o.bank;
      rd_px_addr[l]  = {o.band, o.word};

      // operand a and b
      o = pipe[l][4];
      a_bank[l]   = o.bank;
      a_idx[l]    = o.kind == OP_P ? o.i : o.j;
      a_neg_re[l] = o.kind == OP_EX || o.kind == OP_P;
      a_neg_im[l] = (o.kind == OP_PX && o.i > o.j) || o.kind == OP_P;
      a_ovr[l]    = o.rp;
      a_one[l]    = o.kind == OP_PX && o.i == o.j;
      case (o.kind)
        OP_PX, OP_EX: a_src[l] = 2'd0;
        OP_G, OP_P:   a_src[l] = 2'd1;
        default:      a_src[l] = 2'd2;
      endcase
      b_par[l]  = o.band[0];
      b_conj[l] = o.kind == OP_G || o.kind == OP_P;
      case (o.kind)
        OP_PX, OP_EX: begin b_src[l] = 2'd0; b_idx[l] = o.j; end
        OP_K:         begin b_src[l] = 2'd1; b_idx[l] = o.i; end
        OP_P:         begin b_src[l] = 2'd1; b_idx[l] = o.j; end
        default:      begin b_src[l] = 2'd2; b_idx[l] = o.i; end
      endcase

      // issue
      o = pipe[l][5];
      issue_valid[l] = o.valid;
      issue_first[l] = (o.kind == OP_PX || o.kind == OP_EX) ? o.j == 4'd0 : 1'b1;
      issue_last[l]  = (o.kind == OP_PX || o.kind == OP_EX) ? o.j == 4'd15 : 1'b1;
      issue_diag[l]  = o.kind == OP_P && o.i == o.j;

      // sram read of a preload
      o = pipe[l][7];
      rd_pre_valid[l] = o.valid && (o.kind == OP_P || o.kind == OP_G);
      rd_pre_bank[l]  = o.bank;
      rd_pre_addr[l]  = {o.band, o.word};

      // preload
      o = pipe[l][10];
      pre_bank[l] = o.bank;
      pre_par[l]  = o.band[0];
      pre_idx[l]  = o.i[0];
      pre_ovr[l]  = o.rp;
      pre_one[l]  = o.kind == OP_P && o.i == o.j;
      case (o.kind)
        OP_EX:      pre_src[l] = 2'd2;
        OP_P, OP_G: pre_src[l] = 2'd1;
        default:    pre_src[l] = 2'd0;
      endcase

      // scale
      o = pipe[l][13];
      sc_par[l] = o.band[0];
      case (o.kind)
        OP_K:    sc_src[l] = 2'd2;
        OP_Z:    sc_src[l] = 2'd3;
        OP_P:    sc_src[l] = o.unity ? 2'd0 : 2'd1;
        default: sc_src[l] = 2'd0;
      endcase

      // result
      o = pipe[l][DEPTH];
      cap_u[l]    = o.valid && o.kind == OP_PX && o.j == 4'd15;
      cap_e[l]    = o.valid && o.kind == OP_EX && o.j == 4'd15;
      cap_k[l]    = o.valid && o.kind == OP_K;
      cap_z[l]    = o.valid && o.kind == OP_Z;
      cap_par[l]  = o.band[0];
      cap_idx[l]  = o.i;
      wr_valid[l] = o.valid && (o.kind == OP_P || o.kind == OP_G);
      wr_bank[l]  = o.bank;
      wr_addr[l]  = {o.band, o.word};
    end

  // history fetch, one band ahead of the schedule
  assign fetch_go = !fetch_busy && !hist_req && band_avail && !buf_used[fetch_band[0]]
                  && (frame_active ? fetch_band <= 6'd31 : !frame_done);

  // the configuration registers release their band resets on this edge, which takes the snapshot
  assign frame_start = fetch_go && !frame_active;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hist_req     <= 1'b0;
      fetch_busy   <= 1'b0;
      fetch_band   <= '0;
      fetch_par    <= 1'b0;
      words        <= '0;
      pw_seen      <= 1'b0;
      loaded       <= '0;
      buf_used     <= '0;
      frame_active <= 1'b0;
      frame_done   <= 1'b0;
      sinv_start   <= 1'b0;
      settled      <= '0;
      lambda       <= '0;
      floor        <= '0;
      hold_any     <= 1'b0;
    end else begin
      hist_req   <= fetch_go;
      sinv_start <= fetch_go && !frame_active;
      frame_done <= 1'b0;

      if (fetch_go) begin
        fetch_busy           <= 1'b1;
        fetch_par            <= fetch_band[0];
        buf_used[fetch_band[0]] <= 1'b1;
        if (!frame_active) begin
          // frame start: configuration snapshot
          frame_active <= 1'b1;
          lambda       <= cfg_lambda;
          floor        <= cfg_floor;
          settled      <= settled & ~cfg_band_reset;
        end
      end

      if (hist_valid) words <= words + 4'd1;
      if (pw_done) pw_seen <= 1'b1;
      if (fetch_busy && words == 4'd9 && pw_seen) begin
        fetch_busy        <= 1'b0;
        words             <= '0;
        pw_seen           <= 1'b0;
        loaded[fetch_par] <= 1'b1;
        fetch_band        <= fetch_band + 6'd1;
      end

      if (gain_done) buf_used[gain_par] <= 1'b0;

      if (slot_start) begin
        if (next_slot <= 6'd31) loaded[next_slot[0]] <= 1'b0;
        if (next_slot >= 6'd1) settled[5'(next_slot - 6'd1)] <= 1'b1;
      end

      if (frame_active && started && slot == 6'd32 && !running && !pipes_busy && !frame_done) begin
        frame_done   <= 1'b1;
        frame_active <= 1'b0;
        fetch_band   <= '0;
        hold_any     <= 1'b0;
        for (int b = 0; b < 32; b++)
          if (hold_flags[b] != 16'h0) hold_any <= 1'b1;
      end
    end

  // row hold flags, from the diagonal writes of each update
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int b = 0; b < 32; b++)
        hold_flags[b] <= '0;
    end else begin
      for (int l = 0; l < LANES; l++)
        if (pipe[l][DEPTH].valid && pipe[l][DEPTH].kind == OP_P && pipe[l][DEPTH].i == pipe[l][DEPTH].j)
          hold_flags[pipe[l][DEPTH].band][pipe[l][DEPTH].i] <= lane_out_re[l] >= HOLD_LEVEL;
    end

  assign pw_start = hist_valid && hist_idx == 4'd8;
  assign busy = frame_active | frame_done;

  // checks
  logic [10:0][3:0] bank_uses;

  always_comb
    for (int b = 0; b < 11; b++) begin
      bank_uses[b] = '0;
      for (int l = 0; l < LANES; l++)
        bank_uses[b] = bank_uses[b] + 4'(rd_px_valid[l] && rd_px_bank[l] == 4'(b))
                     + 4'(rd_pre_valid[l] && rd_pre_bank[l] == 4'(b)) + 4'(wr_valid[l] && wr_bank[l] == 4'(b));
    end

  for (genvar b = 0; b < 11; b++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (!rst_n) bank_uses[b] <= 4'd1)
      else $error("bank %0d requested %0d times in one cycle", b, bank_uses[b]);
  end

  // the lanes have no reset, so results of operations issued before a reset still come out
  logic [4:0] since_reset;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) since_reset <= '0;
    else if (since_reset != 5'd31) since_reset <= since_reset + 5'd1;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     (since_reset != 5'd31 && !(cap_u[l] | cap_e[l] | cap_k[l] | cap_z[l] | wr_valid[l]))
                     || lane_out_valid[l] == (cap_u[l] | cap_e[l] | cap_k[l] | cap_z[l] | wr_valid[l]))
      else $error("lane %0d result out of step with the schedule", l);
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(hist_valid && !fetch_busy))
    else $error("history word without a request");

endmodule
