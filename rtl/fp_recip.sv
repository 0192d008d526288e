module fp_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] a,
  output logic        busy,
  output logic        done,
  output logic [31:0] y
);

  localparam int unsigned STEPS = 13;

  // control
  logic [3:0] count;
  logic       last;

  assign last = (count == 4'(STEPS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= 4'd0;
    end else begin
      done <= busy & last;
      if (start && !busy) begin
        busy <= 1'b1;
        count <= 4'd0;
      end else if (busy) begin
        busy <= !last;
        count <= count + 4'd1;
      end
    end
  end

  // restoring division of 1.0 by the significand, two quotient bits a cycle
  logic [23:0] divisor;
  logic [23:0] remainder;
  logic [25:0] quotient;
  logic [7:0]  exponent;
  logic        sign;
  logic        zero;

  logic [24:0] first_double;
  logic [24:0] first_diff;
  logic        first_bit;
  logic [23:0] first_rem;
  logic [24:0] second_double;
  logic [24:0] second_diff;
  logic        second_bit;
  logic [23:0] second_rem;

  assign first_double = {remainder, 1'b0};
  assign first_diff = first_double - {1'b0, divisor};
  assign first_bit = !first_diff[24];
  assign first_rem = first_bit ? first_diff[23:0] : first_double[23:0];
  assign second_double = {first_rem, 1'b0};
  assign second_diff = second_double - {1'b0, divisor};
  assign second_bit = !second_diff[24];
  assign second_rem = second_bit ? second_diff[23:0] : second_double[23:0];

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      divisor <= {1'b1, a[22:0]};
      remainder <= 24'h40_0000;
      exponent <= a[30:23];
      sign <= a[31];
      zero <= (a[30:23] == 8'd0);
    end else if (busy && !last) begin
      remainder <= second_rem;
      quotient <= {quotient[23:0], first_bit, second_bit};
    end
  end

  // round and pack; the quotient is 1.0 only for a significand of exactly 1.0
  logic        unit;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic [9:0]  exp_norm;
  logic        round_up;
  logic [32:0] packed_sum;
  logic [9:0]  exp_final;
  logic [31:0] result;

  assign unit = quotient[25];
  assign fraction = unit ? quotient[24:2] : quotient[23:1];
  assign guard = unit ? quotient[1] : quotient[0];
  assign sticky = (unit & quotient[0]) | (remainder != 24'd0);
  assign exp_norm = (unit ? 10'd254 : 10'd253) - {2'b00, exponent};
  assign round_up = guard & (sticky | fraction[0]);
  assign packed_sum = {exp_norm, fraction} + {32'd0, round_up};
  assign exp_final = packed_sum[32:23];

  always_comb begin
    if (zero) begin
      result = 32'h7F7F_FFFF;
    end else if (exp_final[9] || exp_final == 10'd0) begin
      result = 32'h0000_0000;
    end else begin
      result = {sign, packed_sum[30:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (busy && last) begin
      y <= result;
    end
  end

endmodule
