module fp_from_q15 (
  input  logic [15:0] a,
  output logic [31:0] y
);

  logic [15:0] magnitude;
  logic [3:0]  top;
  logic [14:0] aligned;

  assign magnitude = a[15] ? (16'd0 - a) : a;

  always_comb begin
    top = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (magnitude[i]) begin
        top = 4'(i);
      end
    end
  end

  assign aligned = 15'(magnitude << (4'd15 - top));

  // value is magnitude * 2^-15, so the exponent is 112 plus the leading one position
  always_comb begin
    if (a == 16'd0) begin
      y = 32'h0000_0000;
    end else begin
      y = {a[15], 8'd112 + {4'd0, top}, aligned, 8'd0};
    end
  end

endmodule
