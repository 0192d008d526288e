module fp_to_q15 (
  input  logic [31:0] a,
  output logic [15:0] y
);

  logic [7:0]  exponent;
  logic [4:0]  shift;
  logic [41:0] shifted;
  logic        round_up;
  logic [16:0] magnitude;
  logic        overflow;
  logic        underflow;

  // v * 32768 is the significand shifted right by 8 + (127 - exponent)
  assign exponent = a[30:23];
  assign overflow = (exponent >= 8'd127);
  assign underflow = (exponent < 8'd109);
  assign shift = 5'(8'd127 - exponent);
  assign shifted = {1'b1, a[22:0], 18'd0} >> shift;
  assign round_up = shifted[25] & ((|shifted[24:0]) | shifted[26]);
  assign magnitude = {1'b0, shifted[41:26]} + {16'd0, round_up};

  always_comb begin
    if (underflow) begin
      y = 16'h0000;
    end else if (a[31]) begin
      if (overflow || magnitude > 17'd32768) begin
        y = 16'h8000;
      end else begin
        y = 16'(17'd0 - magnitude);
      end
    end else begin
      if (overflow || magnitude > 17'd32767) begin
        y = 16'h7FFF;
      end else begin
        y = magnitude[15:0];
      end
    end
  end

endmodule
