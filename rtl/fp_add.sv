module fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // stage 1: order operands by magnitude and align the smaller one
  logic        a_zero;
  logic        b_zero;
  logic [30:0] a_mag;
  logic [30:0] b_mag;
  logic        swap;
  logic [30:0] big_mag;
  logic [30:0] small_mag;
  logic [7:0]  diff_ab;
  logic [7:0]  diff_ba;
  logic [7:0]  diff;
  logic [4:0]  shift;
  logic [26:0] small_ext;
  logic [26:0] small_shifted;
  logic        sticky;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_mag = a_zero ? 31'd0 : a[30:0];
  assign b_mag = b_zero ? 31'd0 : b[30:0];
  assign swap = (b_mag > a_mag);
  assign big_mag = swap ? b_mag : a_mag;
  assign small_mag = swap ? a_mag : b_mag;

  assign diff_ab = a_mag[30:23] - b_mag[30:23];
  assign diff_ba = b_mag[30:23] - a_mag[30:23];
  assign diff = swap ? diff_ba : diff_ab;
  assign shift = (diff > 8'd27) ? 5'd27 : diff[4:0];

  // shifted-out bits are or-ed into the last place; bits are lost only when the exponents differ by two or
  // more, the sum then needs at most one left shift, and that keeps the rounding exact
  assign small_ext = {(small_mag[30:23] != 8'd0), small_mag[22:0], 3'b000};
  assign small_shifted = small_ext >> shift;
  assign sticky = |(small_ext & ~(27'h7FFFFFF << shift));

  logic [23:0] s1_big_sig;
  logic [7:0]  s1_big_exp;
  logic [26:0] s1_small;
  logic        s1_sign;
  logic        s1_subtract;

  always_ff @(posedge clk) begin
    s1_big_sig <= {(big_mag[30:23] != 8'd0), big_mag[22:0]};
    s1_big_exp <= big_mag[30:23];
    s1_small <= {small_shifted[26:1], small_shifted[0] | sticky};
    s1_sign <= swap ? b[31] : a[31];
    s1_subtract <= a[31] ^ b[31];
  end

  // stage 2: add or subtract, count leading zeros
  logic [27:0] sum;
  logic [4:0]  lead;

  assign sum = s1_subtract ? ({1'b0, s1_big_sig, 3'b000} - {1'b0, s1_small}) : ({1'b0, s1_big_sig, 3'b000} + {1'b0, s1_small});

  always_comb begin
    lead = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (sum[i]) begin
        lead = 5'(27 - i);
      end
    end
  end

  logic [27:0] s2_sum;
  logic [4:0]  s2_lead;
  logic [7:0]  s2_exp;
  logic        s2_sign;

  always_ff @(posedge clk) begin
    s2_sum <= sum;
    s2_lead <= lead;
    s2_exp <= s1_big_exp;
    s2_sign <= s1_sign;
  end

  // stage 3: normalize, round, flush or saturate
  logic [26:0] norm;
  logic        guard;
  logic        rest;
  logic        round_up;
  logic [9:0]  exp_norm;
  logic [32:0] packed_sum;
  logic [9:0]  exp_final;
  logic [31:0] result;

  assign norm = 27'(s2_sum << s2_lead);
  assign guard = norm[3];
  assign rest = |norm[2:0];
  assign round_up = guard & (rest | norm[4]);
  assign exp_norm = {2'b00, s2_exp} + 10'd1 - {5'd0, s2_lead};
  assign packed_sum = {exp_norm, norm[26:4]} + {32'd0, round_up};
  assign exp_final = packed_sum[32:23];

  always_comb begin
    if (s2_sum == 28'd0 || exp_final[9] || exp_final == 10'd0) begin
      result = 32'h0000_0000;
    end else if (exp_final > 10'd254) begin
      result = {s2_sign, 31'h7F7F_FFFF};
    end else begin
      result = {s2_sign, packed_sum[30:0]};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
