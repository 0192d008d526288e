module fp_max (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // zero and subnormal compare as +0, ties keep a
  logic        a_zero;
  logic        b_zero;
  logic        a_negative;
  logic        b_negative;
  logic        b_above;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_negative = a[31] & !a_zero;
  assign b_negative = b[31] & !b_zero;

  always_comb begin
    if (a_negative != b_negative) begin
      b_above = a_negative;
    end else if (a_negative) begin
      b_above = (b[30:0] < a[30:0]);
    end else begin
      b_above = !b_zero && (a_zero || b[30:0] > a[30:0]);
    end
  end

  assign y = b_above ? b : a;

endmodule
