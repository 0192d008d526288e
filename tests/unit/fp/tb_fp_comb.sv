module tb_fp_comb;

  localparam int MAX_VECTORS = 1 << 20;

  logic [31:0] max_a = '0;
  logic [31:0] max_b = '0;
  logic [31:0] max_y;
  logic [31:0] to_a = '0;
  logic [15:0] to_y;
  logic [15:0] from_a = '0;
  logic [31:0] from_y;

  logic [95:0] max_vectors [MAX_VECTORS];
  logic [47:0] to_vectors [MAX_VECTORS];
  logic [47:0] from_vectors [MAX_VECTORS];
  logic [31:0] count_file [1];
  int          count;
  int          errors;
  int          failed = 0;

  fp_max u_max (.a(max_a), .b(max_b), .y(max_y));
  fp_to_q15 u_to (.a(to_a), .y(to_y));
  fp_from_q15 u_from (.a(from_a), .y(from_y));

  initial begin
    $readmemh("vectors/fp_max_count.hex", count_file);
    count = int'(count_file[0]);
    $readmemh("vectors/fp_max.hex", max_vectors, 0, count - 1);
    errors = 0;
    for (int i = 0; i < count; i++) begin
      {max_a, max_b} = max_vectors[i][95:32];
      #1;
      if (max_y !== max_vectors[i][31:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch %0d: max(%h, %h) gave %h, expected %h", i, max_a, max_b, max_y, max_vectors[i][31:0]);
        end
      end
    end
    $display("fp_max: %0d vectors, %0d mismatches, %s", count, errors, errors == 0 ? "PASS" : "FAIL");
    failed += errors;

    $readmemh("vectors/fp_to_q15_count.hex", count_file);
    count = int'(count_file[0]);
    $readmemh("vectors/fp_to_q15.hex", to_vectors, 0, count - 1);
    errors = 0;
    for (int i = 0; i < count; i++) begin
      to_a = to_vectors[i][47:16];
      #1;
      if (to_y !== to_vectors[i][15:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch %0d: to_q15(%h) gave %h, expected %h", i, to_a, to_y, to_vectors[i][15:0]);
        end
      end
    end
    $display("fp_to_q15: %0d vectors, %0d mismatches, %s", count, errors, errors == 0 ? "PASS" : "FAIL");
    failed += errors;

    $readmemh("vectors/fp_from_q15_count.hex", count_file);
    count = int'(count_file[0]);
    $readmemh("vectors/fp_from_q15.hex", from_vectors, 0, count - 1);
    errors = 0;
    for (int i = 0; i < count; i++) begin
      from_a = from_vectors[i][47:32];
      #1;
      if (from_y !== from_vectors[i][31:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch %0d: from_q15(%h) gave %h, expected %h", i, from_a, from_y, from_vectors[i][31:0]);
        end
      end
    end
    $display("fp_from_q15: %0d vectors, %0d mismatches, %s", count, errors, errors == 0 ? "PASS" : "FAIL");
    failed += errors;

    if (failed != 0) begin
      $fatal(1, "conversion or compare failed");
    end
    $finish;
  end

endmodule
