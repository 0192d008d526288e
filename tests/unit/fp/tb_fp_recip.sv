module tb_fp_recip;

  localparam int MAX_VECTORS = 1 << 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [31:0] a = '0;
  logic        busy;
  logic        done;
  logic [31:0] y;

  logic [63:0] vectors [MAX_VECTORS];
  logic [31:0] count_file [1];
  int          count;
  int          errors = 0;
  int          latency;
  int          latency_first = -1;
  int          seed = 7;

  fp_recip dut (.clk(clk), .rst_n(rst_n), .start(start), .a(a), .busy(busy), .done(done), .y(y));

  always #5 clk = ~clk;

  initial begin
    $readmemh("vectors/fp_recip_count.hex", count_file);
    count = int'(count_file[0]);
    $readmemh("vectors/fp_recip.hex", vectors, 0, count - 1);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      start = 1'b1;
      a = vectors[i][63:32];
      latency = 0;
      // further starts with other operands while busy must be ignored
      do begin
        @(negedge clk);
        latency++;
        start = ($random(seed) & 1) == 1;
        a = $random(seed);
      end while (!done);
      start = 1'b0;
      if (latency_first < 0) begin
        latency_first = latency;
      end
      if (latency != latency_first || busy) begin
        errors++;
        $display("handshake error %0d: latency %0d, busy %b", i, latency, busy);
      end
      if (y !== vectors[i][31:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch %0d: 1 / %h gave %h, expected %h", i, vectors[i][63:32], y, vectors[i][31:0]);
        end
      end
    end
    $display("fp_recip: %0d vectors, latency %0d cycles, %0d mismatches, %s", count, latency_first, errors,
             errors == 0 ? "PASS" : "FAIL");
    if (errors != 0) begin
      $fatal(1, "fp_recip failed");
    end
    $finish;
  end

endmodule
