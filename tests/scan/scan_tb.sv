`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 50.0;

  logic        shift_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  logic        ahb_hreadyout, ahb_hresp, irq_frame;
  logic        s_axis_tready, m_axis_tvalid, m_axis_tlast;
  logic [31:0] ahb_hrdata, m_axis_tdata;

  dereverb dut (
    .core_clk(shift_clk),
    .core_rst_n(1'b1),
    .fabric_clk(shift_clk),
    .fabric_rst_n(1'b1),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tdata(32'd0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tready(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq_frame(irq_frame),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) shift_clk = ~shift_clk;

  int          expected[CHAINS];
  int          cycles;
  logic [15:0] sent[];
  logic [15:0] seen[];
  logic [31:0] state[CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // first shift at which the output differs from the input delayed by length
  function automatic int first_miss(int chain, int length);
    for (int cycle = length; cycle < cycles; cycle++)
      if ($isunknown(seen[cycle][chain]) || seen[cycle][chain] !== sent[cycle - length][chain])
        return cycle;
    return -1;
  endfunction

  function automatic int first_unknown(int chain, int length);
    for (int cycle = length; cycle < cycles; cycle++)
      if ($isunknown(seen[cycle][chain]))
        return cycle;
    return -1;
  endfunction

  initial begin
    int longest;
    int failures;

    longest = 0;
    failures = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("scan: no +length%0d given", chain);
        $fatal(1);
      end
      if (expected[chain] > longest)
        longest = expected[chain];
      state[chain] = 32'h9e3779b9 * (chain + 1) ^ 32'h5a5a1234;
    end
    cycles = 2 * longest + 64;
    sent = new[cycles];
    seen = new[cycles];

    // sample and drive at the falling edge, half a period from the shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        sent[cycle][chain] = state[chain][31];
      end
      scan_in = sent[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int miss;
      int unknown;
      int found;

      miss = first_miss(chain, expected[chain]);
      unknown = first_unknown(chain, expected[chain]);
      found = -1;

      if (miss < 0) begin
        $display("scan: chain %2d length %5d  pass", chain, expected[chain]);
        continue;
      end
      failures++;
      for (int length = 1; length < cycles - 32 && found < 0; length++)
        if (first_miss(chain, length) < 0)
          found = length;
      if (found > 0)
        $display("scan: chain %2d length %5d  FAIL: pattern returns after %0d shifts", chain, expected[chain],
                 found);
      else if (unknown >= 0)
        $display("scan: chain %2d length %5d  FAIL: unknown on scan_out from shift %0d", chain, expected[chain],
                 unknown);
      else
        $display("scan: chain %2d length %5d  FAIL: pattern lost, first miss at shift %0d", chain,
                 expected[chain], miss);
    end

    if (failures == 0) begin
      $display("scan: PASS, %0d chains over %0d shifts", CHAINS, cycles);
      $finish;
    end else begin
      $display("scan: FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
  end

endmodule
