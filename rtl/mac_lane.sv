module mac_lane (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [31:0] a_re,
  input  logic [31:0] a_im,
  input  logic [31:0] b_re,
  input  logic [31:0] b_im,
  input  logic        acc_first,
  input  logic        acc_last,
  input  logic        diag,
  input  logic [31:0] preload_re,
  input  logic [31:0] preload_im,
  input  logic [31:0] scale,
  output logic        out_valid,
  output logic [31:0] out_re,
  output logic [31:0] out_im
);

  localparam logic [31:0] DIAG_FLOOR = 32'h3580_0000;

  // control delay lines, indexed by cycles after issue
  logic [6:1]  first_delay;
  logic [12:1] diag_delay;
  logic [12:1] last_delay;

  always_ff @(posedge clk) begin
    first_delay <= {first_delay[5:1], acc_first};
    diag_delay <= {diag_delay[11:1], diag};
    last_delay <= {last_delay[11:1], in_valid & acc_last};
  end

  // products, c to c+3
  logic [31:0] product_rr;
  logic [31:0] product_ii;
  logic [31:0] product_ri;
  logic [31:0] product_ir;

  fp_mul u_mul_rr (.clk(clk), .a(a_re), .b(b_re), .y(product_rr));
  fp_mul u_mul_ii (.clk(clk), .a(a_im), .b(b_im), .y(product_ii));
  fp_mul u_mul_ri (.clk(clk), .a(a_re), .b(b_im), .y(product_ri));
  fp_mul u_mul_ir (.clk(clk), .a(a_im), .b(b_re), .y(product_ir));

  // complex product, c+3 to c+6
  logic [31:0] term_re;
  logic [31:0] term_im;

  fp_add u_add_term_re (.clk(clk), .a(product_rr), .b({~product_ii[31], product_ii[30:0]}), .y(term_re));
  fp_add u_add_term_im (.clk(clk), .a(product_ri), .b(product_ir), .y(term_im));

  // accumulation, c+6 to c+9; the adder output at c+6 is the previous term of the same sum
  logic [31:0] sum_re;
  logic [31:0] sum_im;
  logic [31:0] base_re;
  logic [31:0] base_im;

  assign base_re = first_delay[6] ? preload_re : sum_re;
  assign base_im = first_delay[6] ? preload_im : sum_im;

  fp_add u_add_sum_re (.clk(clk), .a(base_re), .b(term_re), .y(sum_re));
  fp_add u_add_sum_im (.clk(clk), .a(base_im), .b(term_im), .y(sum_im));

  // scaling, c+9 to c+12
  logic [31:0] scaled_re;
  logic [31:0] scaled_im;

  fp_mul u_mul_scale_re (.clk(clk), .a(sum_re), .b(scale), .y(scaled_re));
  fp_mul u_mul_scale_im (.clk(clk), .a(sum_im), .b(scale), .y(scaled_im));

  // diagonal clamp, c+12 to c+13
  logic [31:0] clamped_re;

  fp_max u_max_diag (.a(scaled_re), .b(DIAG_FLOOR), .y(clamped_re));

  always_ff @(posedge clk) begin
    out_valid <= last_delay[12];
    out_re <= diag_delay[12] ? clamped_re : scaled_re;
    out_im <= diag_delay[12] ? 32'h0000_0000 : scaled_im;
  end

endmodule
