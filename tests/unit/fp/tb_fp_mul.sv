module tb_fp_mul;

  localparam int MAX_VECTORS = 1 << 20;
  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] y;

  logic [95:0] vectors [MAX_VECTORS];
  logic [31:0] count_file [1];
  int          count;
  int          errors = 0;

  fp_mul dut (.clk(clk), .a(a), .b(b), .y(y));

  always #5 clk = ~clk;

  initial begin
    $readmemh("vectors/fp_mul_count.hex", count_file);
    count = int'(count_file[0]);
    $readmemh("vectors/fp_mul.hex", vectors, 0, count - 1);
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY && y !== vectors[cycle - LATENCY][31:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch %0d: %h * %h gave %h, expected %h", cycle - LATENCY,
                   vectors[cycle - LATENCY][95:64], vectors[cycle - LATENCY][63:32], y, vectors[cycle - LATENCY][31:0]);
        end
      end
      if (cycle < count) begin
        a = vectors[cycle][95:64];
        b = vectors[cycle][63:32];
      end
    end
    $display("fp_mul: %0d vectors, %0d mismatches, %s", count, errors, errors == 0 ? "PASS" : "FAIL");
    if (errors != 0) begin
      $fatal(1, "fp_mul failed");
    end
    $finish;
  end

endmodule
