module band_core #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  cfg_lambda,
  input  logic [31:0]  cfg_floor,
  input  logic [31:0]  cfg_band_reset,

  input  logic         band_avail,
  output logic         hist_req,
  output logic         frame_start,
  input  logic         hist_valid,
  input  logic [3:0]   hist_idx,
  input  logic [127:0] hist_data,

  output logic         z_valid,
  output logic [63:0]  z_data,
  input  logic [3:0]   out_free,

  output logic         frame_done,
  output logic         busy,
  output logic         hold_any
);

  localparam logic [31:0] ONE = 32'h3F800000;

  logic [31:0] lambda, floor;
  logic        fetch_par, pw_start, pw_done, sinv_start, gain_done, gain_par;
  logic [31:0] laml_new;

  logic [LANES-1:0]       rd_px_valid, rd_pre_valid, wr_valid;
  logic [LANES-1:0][3:0]  rd_px_bank, rd_pre_bank, wr_bank;
  logic [LANES-1:0][8:0]  rd_px_addr, rd_pre_addr, wr_addr;
  logic [LANES-1:0][1:0]  a_src, b_src, pre_src, sc_src;
  logic [LANES-1:0][3:0]  a_bank, a_idx, b_idx, pre_bank, cap_idx;
  logic [LANES-1:0]       a_neg_re, a_neg_im, a_ovr, a_one, b_par, b_conj;
  logic [LANES-1:0]       pre_par, pre_idx, pre_ovr, pre_one, sc_par;
  logic [LANES-1:0]       issue_valid, issue_first, issue_last, issue_diag;
  logic [LANES-1:0]       lane_valid, cap_u, cap_e, cap_k, cap_z, cap_par;
  logic [LANES-1:0][63:0] lane_out, a_q, b_q, pre_q;
  logic [LANES-1:0][31:0] lane_out_re, scale_q;

  logic [10:0]            bank_en, bank_we;
  logic [10:0][8:0]       bank_addr;
  logic [10:0][63:0]      bank_wdata, bank_rdata;

  logic [15:0][63:0]      k_vec;
  logic [1:0][1:0][63:0]  y_vec;
  logic [1:0][31:0]       laml, r, w;
  logic [1:0]             u_full, u_clear, r_valid, w_valid;
  logic                   read_par;
  logic [3:0]             read_idx;
  logic [63:0]            gain_x, gain_u;
  logic [31:0]            sinv, recip_a, recip_y;
  logic                   recip_start, recip_busy, recip_done;

  // sequencer
  band_sequencer #(.LANES(LANES)) u_sequencer (
    .clk, .rst_n,
    .cfg_lambda, .cfg_floor, .cfg_band_reset,
    .lambda, .floor,
    .band_avail, .hist_req, .frame_start, .hist_valid, .hist_idx,
    .fetch_par, .pw_start, .pw_done,
    .sinv_start, .gain_done, .gain_par,
    .out_free, .frame_done, .busy, .hold_any,
    .rd_px_valid, .rd_px_bank, .rd_px_addr,
    .rd_pre_valid, .rd_pre_bank, .rd_pre_addr,
    .wr_valid, .wr_bank, .wr_addr,
    .a_src, .a_bank, .a_idx, .a_neg_re, .a_neg_im, .a_ovr, .a_one,
    .b_src, .b_par, .b_idx, .b_conj,
    .pre_src, .pre_bank, .pre_par, .pre_idx, .pre_ovr, .pre_one,
    .sc_src, .sc_par,
    .issue_valid, .issue_first, .issue_last, .issue_diag,
    .lane_out_valid(lane_valid), .lane_out_re,
    .cap_u, .cap_e, .cap_k, .cap_z, .cap_par, .cap_idx
  );

  // per-band vectors
  vector_regs #(.LANES(LANES)) u_vectors (
    .clk, .rst_n,
    .hist_valid, .hist_idx, .hist_data, .hist_par(fetch_par),
    .laml_valid(pw_done), .laml_par(fetch_par), .laml_in(laml_new),
    .cap_u, .cap_e, .cap_k, .cap_par, .cap_idx, .lane_out,
    .b_src, .b_par, .b_idx, .b_conj, .b_q,
    .gain_par(read_par), .gain_idx(read_idx), .gain_x, .gain_u,
    .laml, .k_vec, .y_vec, .u_full, .u_clear
  );

  power_weight u_power (
    .clk, .rst_n,
    // y is read from the vector registers, written in the cycle of start
    .start(pw_start), .y_word(y_vec[fetch_par]), .lambda, .floor,
    .done(pw_done), .laml(laml_new)
  );

  // gain path and reciprocal
  gain_unit u_gain (
    .clk, .rst_n,
    .u_full, .u_clear, .read_par, .read_idx, .x_value(gain_x), .u_value(gain_u), .laml,
    .sinv_start, .lambda,
    .recip_start, .recip_a, .recip_done, .recip_y,
    .sinv, .r, .w, .r_valid, .w_valid,
    .done(gain_done), .done_par(gain_par)
  );

  fp_recip u_recip (
    .clk, .rst_n,
    .start(recip_start), .a(recip_a),
    .busy(recip_busy), .done(recip_done), .y(recip_y)
  );

  // crossbar and banks
  bank_xbar #(.LANES(LANES)) u_xbar (
    .clk, .rst_n,
    .rd_px_valid, .rd_px_bank, .rd_px_addr,
    .rd_pre_valid, .rd_pre_bank, .rd_pre_addr,
    .wr_valid, .wr_bank, .wr_addr, .lane_out,
    .bank_en, .bank_we, .bank_addr, .bank_wdata, .bank_rdata,
    .a_src, .a_bank, .a_idx, .a_neg_re, .a_neg_im, .a_ovr, .a_one, .k_vec, .a_q,
    .pre_src, .pre_bank, .pre_par, .pre_idx, .pre_ovr, .pre_one, .y_vec, .pre_q
  );

  sram_512x64 u_pbank_0 (.clk, .en(bank_en[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata(bank_wdata[0]), .rdata(bank_rdata[0]));
  sram_512x64 u_pbank_1 (.clk, .en(bank_en[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata(bank_wdata[1]), .rdata(bank_rdata[1]));
  sram_512x64 u_pbank_2 (.clk, .en(bank_en[2]), .we(bank_we[2]), .addr(bank_addr[2]), .wdata(bank_wdata[2]), .rdata(bank_rdata[2]));
  sram_512x64 u_pbank_3 (.clk, .en(bank_en[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata(bank_wdata[3]), .rdata(bank_rdata[3]));
  sram_512x64 u_pbank_4 (.clk, .en(bank_en[4]), .we(bank_we[4]), .addr(bank_addr[4]), .wdata(bank_wdata[4]), .rdata(bank_rdata[4]));
  sram_512x64 u_pbank_5 (.clk, .en(bank_en[5]), .we(bank_we[5]), .addr(bank_addr[5]), .wdata(bank_wdata[5]), .rdata(bank_rdata[5]));
  sram_512x64 u_pbank_6 (.clk, .en(bank_en[6]), .we(bank_we[6]), .addr(bank_addr[6]), .wdata(bank_wdata[6]), .rdata(bank_rdata[6]));
  sram_512x64 u_pbank_7 (.clk, .en(bank_en[7]), .we(bank_we[7]), .addr(bank_addr[7]), .wdata(bank_wdata[7]), .rdata(bank_rdata[7]));
  sram_512x64 u_pbank_8 (.clk, .en(bank_en[8]), .we(bank_we[8]), .addr(bank_addr[8]), .wdata(bank_wdata[8]), .rdata(bank_rdata[8]));
  sram_512x64 u_gbank_0 (.clk, .en(bank_en[9]), .we(bank_we[9]), .addr(bank_addr[9]), .wdata(bank_wdata[9]), .rdata(bank_rdata[9]));
  sram_512x64 u_gbank_1 (.clk, .en(bank_en[10]), .we(bank_we[10]), .addr(bank_addr[10]), .wdata(bank_wdata[10]), .rdata(bank_rdata[10]));

  // scale operand: 1.0, 1/lambda, r or w
  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++)
      case (sc_src[l])
        2'd0: scale_q[l] <= ONE;
        2'd1: scale_q[l] <= sinv;
        2'd2: scale_q[l] <= r[sc_par[l]];
        default: scale_q[l] <= w[sc_par[l]];
      endcase

  // lanes
  generate
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      mac_lane u_lane (
        .clk,
        .in_valid(issue_valid[l]),
        .a_re(a_q[l][31:0]), .a_im(a_q[l][63:32]),
        .b_re(b_q[l][31:0]), .b_im(b_q[l][63:32]),
        .acc_first(issue_first[l]), .acc_last(issue_last[l]), .diag(issue_diag[l]),
        .preload_re(pre_q[l][31:0]), .preload_im(pre_q[l][63:32]),
        .scale(scale_q[l]),
        .out_valid(lane_valid[l]),
        .out_re(lane_out[l][31:0]), .out_im(lane_out[l][63:32])
      );
      assign lane_out_re[l] = lane_out[l][31:0];
    end
  endgenerate

  // output words, at most one a cycle by schedule
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) z_valid <= 1'b0;
    else z_valid <= |cap_z;

  always_ff @(posedge clk) begin
    logic [63:0] word;
    word = '0;
    for (int l = 0; l < LANES; l++)
      if (cap_z[l]) word = word | lane_out[l];
    z_data <= word;
  end

  // checks
  for (genvar l = 0; l < LANES; l++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) sc_src[l] != 2'd2 || r_valid[sc_par[l]])
      else $error("lane %0d: r not ready for k", l);
    assert property (@(posedge clk) disable iff (!rst_n) sc_src[l] != 2'd3 || w_valid[sc_par[l]])
      else $error("lane %0d: w not ready for z", l);
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(recip_start && recip_busy))
    else $error("reciprocal started while busy");

endmodule
