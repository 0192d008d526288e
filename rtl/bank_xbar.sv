module bank_xbar #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [LANES-1:0]        rd_px_valid,
  input  logic [LANES-1:0][3:0]   rd_px_bank,
  input  logic [LANES-1:0][8:0]   rd_px_addr,
  input  logic [LANES-1:0]        rd_pre_valid,
  input  logic [LANES-1:0][3:0]   rd_pre_bank,
  input  logic [LANES-1:0][8:0]   rd_pre_addr,
  input  logic [LANES-1:0]        wr_valid,
  input  logic [LANES-1:0][3:0]   wr_bank,
  input  logic [LANES-1:0][8:0]   wr_addr,
  input  logic [LANES-1:0][63:0]  lane_out,

  output logic [10:0]             bank_en,
  output logic [10:0]             bank_we,
  output logic [10:0][8:0]        bank_addr,
  output logic [10:0][63:0]       bank_wdata,
  input  logic [10:0][63:0]       bank_rdata,

  input  logic [LANES-1:0][1:0]   a_src,
  input  logic [LANES-1:0][3:0]   a_bank,
  input  logic [LANES-1:0][3:0]   a_idx,
  input  logic [LANES-1:0]        a_neg_re,
  input  logic [LANES-1:0]        a_neg_im,
  input  logic [LANES-1:0]        a_ovr,
  input  logic [LANES-1:0]        a_one,
  input  logic [15:0][63:0]       k_vec,
  output logic [LANES-1:0][63:0]  a_q,

  input  logic [LANES-1:0][1:0]   pre_src,
  input  logic [LANES-1:0][3:0]   pre_bank,
  input  logic [LANES-1:0]        pre_par,
  input  logic [LANES-1:0]        pre_idx,
  input  logic [LANES-1:0]        pre_ovr,
  input  logic [LANES-1:0]        pre_one,
  input  logic [1:0][1:0][63:0]   y_vec,
  output logic [LANES-1:0][63:0]  pre_q
);

  localparam logic [63:0] ONE = 64'h00000000_3F800000;

  // write side and bank ports, one request per bank and cycle
  logic [10:0]       en_d, we_d;
  logic [10:0][8:0]  addr_d;
  logic [10:0][63:0] wdata_d;

  always_comb
    for (int b = 0; b < 11; b++) begin
      en_d[b]    = 1'b0;
      we_d[b]    = 1'b0;
      addr_d[b]  = '0;
      wdata_d[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (rd_px_valid[l] && rd_px_bank[l] == 4'(b)) begin
          en_d[b]   = 1'b1;
          addr_d[b] = addr_d[b] | rd_px_addr[l];
        end
        if (rd_pre_valid[l] && rd_pre_bank[l] == 4'(b)) begin
          en_d[b]   = 1'b1;
          addr_d[b] = addr_d[b] | rd_pre_addr[l];
        end
        if (wr_valid[l] && wr_bank[l] == 4'(b)) begin
          en_d[b]    = 1'b1;
          we_d[b]    = 1'b1;
          addr_d[b]  = addr_d[b] | wr_addr[l];
          wdata_d[b] = wdata_d[b] | lane_out[l];
        end
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bank_en <= '0;
      bank_we <= '0;
    end else begin
      bank_en <= en_d;
      bank_we <= we_d;
    end

  always_ff @(posedge clk) begin
    bank_addr  <= addr_d;
    bank_wdata <= wdata_d;
  end

  // read side: operand a and preload of every lane
  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++) begin
      logic [63:0] value;
      case (a_src[l])
        2'd0:    value = bank_rdata[a_bank[l]];
        2'd1:    value = k_vec[a_idx[l]];
        default: value = ONE;
      endcase
      if (a_src[l] == 2'd0 && a_ovr[l])
        a_q[l] <= a_one[l] ? ONE : 64'h0;
      else
        a_q[l] <= {value[63] ^ a_neg_im[l], value[62:32], value[31] ^ a_neg_re[l], value[30:0]};

      case (pre_src[l])
        2'd1:    value = pre_ovr[l] ? (pre_one[l] ? ONE : 64'h0) : bank_rdata[pre_bank[l]];
        2'd2:    value = y_vec[pre_par[l]][pre_idx[l]];
        default: value = 64'h0;
      endcase
      pre_q[l] <= value;
    end

endmodule
