module gain_unit (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        u_full,
  output logic [1:0]        u_clear,
  output logic              read_par,
  output logic [3:0]        read_idx,
  input  logic [63:0]       x_value,
  input  logic [63:0]       u_value,
  input  logic [1:0][31:0]  laml,

  input  logic              sinv_start,
  input  logic [31:0]       lambda,

  output logic              recip_start,
  output logic [31:0]       recip_a,
  input  logic              recip_done,
  input  logic [31:0]       recip_y,

  output logic [31:0]       sinv,
  output logic [1:0][31:0]  r,
  output logic [1:0][31:0]  w,
  output logic [1:0]        r_valid,
  output logic [1:0]        w_valid,
  output logic              done,
  output logic              done_par
);

  logic        active, par, expect_par, sinv_wait, recip_wait, w_run;
  logic [5:0]  cyc;
  logic [31:0] mul1_a, mul1_b, mul2_a, mul2_b, mul1_y, mul2_y, t_y;
  logic [31:0] red_a, red_b, red_y, red_hold, s01;
  logic [3:0][31:0] t_first;
  logic [2:0]  w_count;
  logic        start;

  assign start    = !active && u_full[expect_par];
  assign read_par = par;
  assign read_idx = cyc[3:0];

  always_comb begin
    u_clear = '0;
    u_clear[expect_par] = start;
  end

  // sequence of one band
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active     <= 1'b0;
      par        <= 1'b0;
      expect_par <= 1'b0;
      cyc        <= '0;
      recip_wait <= 1'b0;
      sinv_wait  <= 1'b0;
      w_run      <= 1'b0;
      w_count    <= '0;
      done       <= 1'b0;
      done_par   <= 1'b0;
      r_valid    <= '0;
      w_valid    <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active     <= 1'b1;
        par        <= expect_par;
        expect_par <= !expect_par;
        cyc        <= '0;
        r_valid[expect_par] <= 1'b0;
        w_valid[expect_par] <= 1'b0;
      end else if (active && cyc != 6'd63) begin
        cyc <= cyc + 6'd1;
      end
      if (active && cyc == 6'd38) recip_wait <= 1'b1;
      if (sinv_start) sinv_wait <= 1'b1;
      if (recip_done && recip_wait) begin
        recip_wait   <= 1'b0;
        r_valid[par] <= 1'b1;
        w_run        <= 1'b1;
        w_count      <= '0;
      end
      if (recip_done && sinv_wait) sinv_wait <= 1'b0;
      if (w_run) begin
        w_count <= w_count + 3'd1;
        if (w_count == 3'd4) begin
          w_run        <= 1'b0;
          w_valid[par] <= 1'b1;
          active       <= 1'b0;
          done         <= 1'b1;
          done_par     <= par;
        end
      end
    end

  always_ff @(posedge clk) begin
    if (recip_done && recip_wait) r[par] <= recip_y;
    if (recip_done && sinv_wait) sinv <= recip_y;
    if (w_run && w_count == 3'd4) w[par] <= mul1_y;
  end

  // multipliers: x_i times u_i, then lamL times r
  always_ff @(posedge clk) begin
    if (w_run && w_count == 3'd0) begin
      mul1_a <= laml[par];
      mul1_b <= r[par];
    end else begin
      mul1_a <= x_value[31:0];
      mul1_b <= u_value[31:0];
    end
    mul2_a <= x_value[63:32];
    mul2_b <= u_value[63:32];
  end

  fp_mul u_mul1 (.clk, .a(mul1_a), .b(mul1_b), .y(mul1_y));
  fp_mul u_mul2 (.clk, .a(mul2_a), .b(mul2_b), .y(mul2_y));
  fp_add u_tadd (.clk, .a(mul1_y), .b(mul2_y), .y(t_y));

  // reduction: four interleaved partial sums, then (p0 + p1) + (p2 + p3), then lamL + max(rex, 0);
  // the operands are registered, so a partial sum returns just in time for its next term
  logic [31:0] red_a_next, red_b_next;

  always_comb begin
    red_a_next = red_y;
    red_b_next = t_y;
    if (cyc >= 6'd11 && cyc <= 6'd14) red_a_next = t_first[2'(cyc + 6'd1)];
    case (cyc)
      6'd24, 6'd26: red_a_next = red_hold;
      6'd30: red_a_next = s01;
      6'd34: begin
        red_a_next = laml[par];
        red_b_next = red_y[31] ? 32'h0 : red_y;
      end
      default: ;
    endcase
    if (cyc == 6'd24 || cyc == 6'd26 || cyc == 6'd30) red_b_next = red_y;
  end

  always_ff @(posedge clk) begin
    red_hold <= red_y;
    red_a    <= red_a_next;
    red_b    <= red_b_next;
    if (cyc >= 6'd7 && cyc <= 6'd10) t_first[2'(cyc + 6'd1)] <= t_y;
    if (cyc == 6'd28) s01 <= red_y;
  end

  fp_add u_radd (.clk, .a(red_a), .b(red_b), .y(red_y));

  // reciprocal of a, or of lambda once a frame
  assign recip_start = (active && cyc == 6'd38) || sinv_start;
  assign recip_a     = sinv_start ? lambda : red_y;

  // a >= lamL > 0, compared as positive floats
  assert property (@(posedge clk) disable iff (!rst_n) !(active && cyc == 6'd38)
                   || (!red_y[31] && !laml[par][31] && laml[par][30:23] != 8'd0 && red_y[30:0] >= laml[par][30:0]))
    else $error("gain: a %h below lamL %h", red_y, laml[par]);

  assert property (@(posedge clk) disable iff (!rst_n) !(sinv_start && (recip_wait || sinv_wait || (active && cyc == 6'd38))))
    else $error("gain: reciprocal requested twice");

endmodule
