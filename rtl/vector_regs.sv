module vector_regs #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    hist_valid,
  input  logic [3:0]              hist_idx,
  input  logic [127:0]            hist_data,
  input  logic                    hist_par,
  input  logic                    laml_valid,
  input  logic                    laml_par,
  input  logic [31:0]             laml_in,

  input  logic [LANES-1:0]        cap_u,
  input  logic [LANES-1:0]        cap_e,
  input  logic [LANES-1:0]        cap_k,
  input  logic [LANES-1:0]        cap_par,
  input  logic [LANES-1:0][3:0]   cap_idx,
  input  logic [LANES-1:0][63:0]  lane_out,

  input  logic [LANES-1:0][1:0]   b_src,
  input  logic [LANES-1:0]        b_par,
  input  logic [LANES-1:0][3:0]   b_idx,
  input  logic [LANES-1:0]        b_conj,
  output logic [LANES-1:0][63:0]  b_q,

  input  logic                    gain_par,
  input  logic [3:0]              gain_idx,
  output logic [63:0]             gain_x,
  output logic [63:0]             gain_u,
  output logic [1:0][31:0]        laml,
  output logic [15:0][63:0]       k_vec,
  output logic [1:0][1:0][63:0]   y_vec,
  output logic [1:0]              u_full,
  input  logic [1:0]              u_clear
);

  logic [1:0][15:0][63:0] x, u;
  logic [1:0][1:0][63:0]  e;
  logic [1:0][4:0]        u_count;

  // history words and lamL
  always_ff @(posedge clk) begin
    if (hist_valid && hist_idx == 4'd8) begin
      y_vec[hist_par][0] <= hist_data[63:0];
      y_vec[hist_par][1] <= hist_data[127:64];
    end else if (hist_valid) begin
      x[hist_par][{hist_idx[2:0], 1'b0}] <= hist_data[63:0];
      x[hist_par][{hist_idx[2:0], 1'b1}] <= hist_data[127:64];
    end
    if (laml_valid)
      laml[laml_par] <= laml_in;
  end

  // lane results: u_i and k_i come from lane i mod LANES only, e_d from lane (16 + d) mod LANES
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (cap_u[i % LANES] && cap_idx[i % LANES] == 4'(i))
        u[cap_par[i % LANES]][i] <= lane_out[i % LANES];
      if (cap_k[i % LANES] && cap_idx[i % LANES] == 4'(i))
        k_vec[i] <= lane_out[i % LANES];
    end
    for (int d = 0; d < 2; d++)
      if (cap_e[(16 + d) % LANES] && cap_idx[(16 + d) % LANES][0] == 1'(d))
        e[cap_par[(16 + d) % LANES]][d] <= lane_out[(16 + d) % LANES];
  end

  // u completion for the gain unit
  logic [1:0][4:0] u_next;

  always_comb
    for (int p = 0; p < 2; p++) begin
      u_next[p] = u_clear[p] ? 5'd0 : u_count[p];
      for (int l = 0; l < LANES; l++)
        if (cap_u[l] && cap_par[l] == 1'(p)) u_next[p] = u_next[p] + 5'd1;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) u_count <= '0;
    else u_count <= u_next;

  assign u_full[0] = u_count[0] == 5'd16;
  assign u_full[1] = u_count[1] == 5'd16;

  // operand b; lane l reads u_j only for j = l mod LANES
  localparam int U_SETS = (16 + LANES - 1) / LANES;

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++) begin
      logic [63:0] value, u_value;
      u_value = '0;
      for (int q = 0; q < U_SETS; q++)
        if (q * LANES + l < 16 && 4'(q) == 4'(b_idx[l] / 4'(LANES)))
          u_value = u[b_par[l]][q * LANES + l];
      case (b_src[l])
        2'd0:    value = x[b_par[l]][b_idx[l]];
        2'd1:    value = u_value;
        default: value = e[b_par[l]][b_idx[l][0]];
      endcase
      b_q[l] <= {value[63] ^ b_conj[l], value[62:0]};
    end

  for (genvar l = 0; l < LANES; l++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) b_src[l] != 2'd1 || 32'(b_idx[l]) % LANES == l)
      else $error("lane %0d reads u_%0d", l, b_idx[l]);
  end

  assign gain_x = x[gain_par][gain_idx];
  assign gain_u = u[gain_par][gain_idx];

endmodule
