module fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // stage 1: exponent sum and two half products
  logic [23:0] a_sig;
  logic [23:0] b_sig;

  assign a_sig = {(a[30:23] != 8'd0), a[22:0]};
  assign b_sig = {(b[30:23] != 8'd0), b[22:0]};

  logic [35:0] s1_low;
  logic [35:0] s1_high;
  logic [9:0]  s1_exp;
  logic        s1_sign;
  logic        s1_zero;

  always_ff @(posedge clk) begin
    s1_low <= a_sig * b_sig[11:0];
    s1_high <= a_sig * b_sig[23:12];
    s1_exp <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    s1_sign <= a[31] ^ b[31];
    s1_zero <= (a[30:23] == 8'd0) | (b[30:23] == 8'd0);
  end

  // stage 2: full product and normalization by one place
  logic [47:0] product;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;

  assign product = {s1_high, 12'd0} + {12'd0, s1_low};
  assign fraction = product[47] ? product[46:24] : product[45:23];
  assign guard = product[47] ? product[23] : product[22];
  assign sticky = product[47] ? (|product[22:0]) : (|product[21:0]);

  logic [22:0] s2_fraction;
  logic        s2_guard;
  logic        s2_sticky;
  logic [9:0]  s2_exp;
  logic        s2_sign;
  logic        s2_zero;

  always_ff @(posedge clk) begin
    s2_fraction <= fraction;
    s2_guard <= guard;
    s2_sticky <= sticky;
    s2_exp <= s1_exp + {9'd0, product[47]};
    s2_sign <= s1_sign;
    s2_zero <= s1_zero;
  end

  // stage 3: round, flush or saturate
  logic        round_up;
  logic [32:0] packed_sum;
  logic [9:0]  exp_final;
  logic [31:0] result;

  assign round_up = s2_guard & (s2_sticky | s2_fraction[0]);
  assign packed_sum = {s2_exp, s2_fraction} + {32'd0, round_up};
  assign exp_final = packed_sum[32:23];

  always_comb begin
    if (s2_zero || exp_final[9] || exp_final == 10'd0) begin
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
