module power_weight (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [127:0] y_word,
  input  logic [31:0]  lambda,
  input  logic [31:0]  floor,
  output logic         done,
  output logic [31:0]  laml
);

  logic [4:0]   cyc;
  logic         active;
  logic [31:0]  mul_a, mul_b, mul_y, add_a, add_b, add_y, hold, half, level;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active <= 1'b0;
      cyc    <= '0;
      done   <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        cyc    <= '0;
      end else if (active) begin
        cyc <= cyc + 5'd1;
        if (cyc == 5'd18) begin
          active <= 1'b0;
          done   <= 1'b1;
        end
      end
    end

  // one multiplier and one adder in turn: squares, two sums, lambda * L
  always_ff @(posedge clk) begin
    case (cyc)
      5'd0:    begin mul_a <= y_word[31:0];   mul_b <= y_word[31:0];   end
      5'd1:    begin mul_a <= y_word[63:32];  mul_b <= y_word[63:32];  end
      5'd2:    begin mul_a <= y_word[95:64];  mul_b <= y_word[95:64];  end
      5'd3:    begin mul_a <= y_word[127:96]; mul_b <= y_word[127:96]; end
      default: begin mul_a <= lambda;    mul_b <= level;     end
    endcase
    hold <= (cyc == 5'd4 || cyc == 5'd6) ? mul_y : (cyc == 5'd8) ? add_y : hold;
    if (cyc == 5'd13) level <= half[30:0] > floor[30:0] ? half : floor;
    if (cyc == 5'd18) laml <= mul_y;
  end

  always_comb begin
    add_a = hold;
    add_b = (cyc == 5'd10) ? add_y : mul_y;
  end

  fp_mul u_mul (.clk, .a(mul_a), .b(mul_b), .y(mul_y));
  fp_add u_add (.clk, .a(add_a), .b(add_b), .y(add_y));

  // half of a non-negative sum is exact apart from the flush below 2^-126
  assign half = add_y[30:23] <= 8'd1 ? 32'h0 : {1'b0, add_y[30:23] - 8'd1, add_y[22:0]};

endmodule
