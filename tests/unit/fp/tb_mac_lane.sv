module tb_mac_lane;

  localparam int MAX_CYCLES = 1 << 19;

  logic        clk = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] a_re = '0;
  logic [31:0] a_im = '0;
  logic [31:0] b_re = '0;
  logic [31:0] b_im = '0;
  logic        acc_first = 1'b0;
  logic        acc_last = 1'b0;
  logic        diag = 1'b0;
  logic [31:0] preload_re = '0;
  logic [31:0] preload_im = '0;
  logic [31:0] scale = '0;
  logic        out_valid;
  logic [31:0] out_re;
  logic [31:0] out_im;

  logic [227:0] stimulus [MAX_CYCLES];
  logic [95:0]  expected [MAX_CYCLES];
  logic [31:0]  count_file [1];
  int           cycles;
  int           outputs;
  int           next = 0;
  int           errors = 0;

  mac_lane dut (
    .clk(clk), .in_valid(in_valid), .a_re(a_re), .a_im(a_im), .b_re(b_re), .b_im(b_im),
    .acc_first(acc_first), .acc_last(acc_last), .diag(diag),
    .preload_re(preload_re), .preload_im(preload_im), .scale(scale),
    .out_valid(out_valid), .out_re(out_re), .out_im(out_im)
  );

  always #5 clk = ~clk;

  initial begin
    $readmemh("vectors/mac_lane_in_count.hex", count_file);
    cycles = int'(count_file[0]);
    $readmemh("vectors/mac_lane_in.hex", stimulus, 0, cycles - 1);
    $readmemh("vectors/mac_lane_out_count.hex", count_file);
    outputs = int'(count_file[0]);
    $readmemh("vectors/mac_lane_out.hex", expected, 0, outputs - 1);

    // flush the control delay lines
    repeat (16) @(negedge clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (out_valid === 1'b1) begin
        if (next >= outputs || expected[next][95:64] != 32'(cycle)) begin
          errors++;
          if (errors <= 10) begin
            $display("unexpected output in cycle %0d: %h %h", cycle, out_re, out_im);
          end
        end else begin
          if (out_re !== expected[next][63:32] || out_im !== expected[next][31:0]) begin
            errors++;
            if (errors <= 10) begin
              $display("mismatch in cycle %0d: gave (%h, %h), expected (%h, %h)", cycle, out_re, out_im,
                       expected[next][63:32], expected[next][31:0]);
            end
          end
          next++;
        end
      end else if (out_valid !== 1'b0) begin
        errors++;
        $display("out_valid unknown in cycle %0d", cycle);
      end else if (next < outputs && expected[next][95:64] == 32'(cycle)) begin
        errors++;
        if (errors <= 10) begin
          $display("missing output in cycle %0d", cycle);
        end
        next++;
      end
      {in_valid, acc_first, acc_last, diag} = stimulus[cycle][227:224];
      {a_re, a_im, b_re, b_im} = stimulus[cycle][223:96];
      {preload_re, preload_im, scale} = stimulus[cycle][95:0];
    end
    if (next != outputs) begin
      errors++;
      $display("only %0d of %0d outputs seen", next, outputs);
    end
    $display("mac_lane: %0d cycles, %0d sums, %0d mismatches, %s", cycles, outputs, errors, errors == 0 ? "PASS" : "FAIL");
    if (errors != 0) begin
      $fatal(1, "mac_lane failed");
    end
    $finish;
  end

endmodule
