// both resets, then software set-up
task automatic start_up(input bit enable);
  core_rst_n = 1'b0;
  fabric_rst_n = 1'b0;
  repeat (8) @(posedge fabric_clk);
  #0.2;
  core_rst_n = 1'b1;
  fabric_rst_n = 1'b1;
  legal_lambdas = {LAMBDA_RESET};
  wait_config("start");
  if (enable) begin
    reg_write(CTRL, 32'd1);
    wait_config("enable");
  end
endtask

task automatic test_regs();
  logic [31:0] value;
  logic [31:0] readback;
  bit error;
  realtime written;
  realtime taken;
  logic [31:0] bad_lambdas [] = '{32'h0000_0000, 32'h0000_0001, 32'h8000_0000, 32'hBF00_0000,
                                  32'h7FC0_0000, 32'h7F80_0000, 32'h3EFA_E148, 32'h3F81_47AE,
                                  32'h3EFF_FFFF, 32'h3F80_0001};
  logic [31:0] bad_floors [] = '{32'h0000_0000, 32'h217F_FFFF, 32'h4080_0001, 32'hB580_0000,
                                 32'h7FC0_0000, 32'h7F80_0000, 32'h0040_0000};

  // first cycle after reset: the address phase sits in the cycle of release
  core_rst_n = 1'b0;
  fabric_rst_n = 1'b0;
  legal_lambdas = {LAMBDA_RESET, 32'h3F00_0000, 32'h3F80_0000, 32'h3F7F_F000};
  repeat (8) @(posedge fabric_clk);
  #0.2;
  core_rst_n = 1'b1;
  fabric_rst_n = 1'b1;
  reg_expect(ID, 32'hDE7B_0103, "ID in the first cycle after reset");
  reg_expect(CTRL, 32'd0, "CTRL reset");
  reg_expect(IRQ_STATUS, 32'd0, "IRQ_STATUS reset");
  reg_expect(IRQ_ENABLE, 32'd0, "IRQ_ENABLE reset");
  reg_expect(LAMBDA, LAMBDA_RESET, "LAMBDA reset");
  reg_expect(FLOOR, FLOOR_RESET, "FLOOR reset");
  reg_expect(BAND_RESET, 32'd0, "BAND_RESET reset");
  wait_config("reset values");
  reg_expect(STATUS, 32'd0, "STATUS after the reset transfer");
  check(dut.cfg_lambda == LAMBDA_RESET && dut.cfg_floor == FLOOR_RESET && !dut.cfg_enable,
        "core holds the reset configuration");

  // legal values, with the delay to the core
  foreach (legal_lambdas[i]) begin
    if (i == 0) begin
      continue;
    end
    reg_write(LAMBDA, legal_lambdas[i]);
    written = $realtime;
    wait (dut.cfg_lambda == legal_lambdas[i]);
    taken = $realtime;
    wait (dut.u_regs.config_sent && !dut.u_regs.config_open);
    $display("LATENCY write to core %0.1f ns, to CFG_PENDING clear %0.1f ns", taken - written,
             $realtime - written);
    wait_config("legal lambda");
    reg_expect(LAMBDA, legal_lambdas[i], "legal LAMBDA kept");
    check(dut.cfg_lambda == legal_lambdas[i], "core has the new LAMBDA");
  end
  reg_write(FLOOR, 32'h2180_0000);
  reg_expect(FLOOR, 32'h2180_0000, "FLOOR minimum");
  reg_write(FLOOR, 32'h4080_0000);
  reg_expect(FLOOR, 32'h4080_0000, "FLOOR maximum");
  wait_config("floor");
  check(dut.cfg_floor == 32'h4080_0000, "core has the new FLOOR");

  // rejected values keep the old one and raise REJECTED and ERROR
  foreach (bad_lambdas[i]) begin
    reg_write(LAMBDA, bad_lambdas[i]);
    reg_expect(LAMBDA, 32'h3F7F_F000, $sformatf("LAMBDA %08x rejected", bad_lambdas[i]));
    reg_read(STATUS, value);
    check(value[3] && !value[5], $sformatf("REJECTED set, no transfer after LAMBDA %08x", bad_lambdas[i]));
    reg_expect(IRQ_STATUS, 32'd2, "ERROR interrupt status");
    reg_write(STATUS, 32'h0000_0008);
    reg_write(IRQ_STATUS, 32'h0000_0002);
    reg_read(STATUS, value);
    check(!value[3], "REJECTED cleared by writing one");
  end
  foreach (bad_floors[i]) begin
    reg_write(FLOOR, bad_floors[i]);
    reg_expect(FLOOR, 32'h4080_0000, $sformatf("FLOOR %08x rejected", bad_floors[i]));
    reg_read(STATUS, value);
    check(value[3], "REJECTED set by FLOOR");
    reg_write(STATUS, 32'h0000_0008);
  end
  reg_write(IRQ_STATUS, 32'h0000_0003);
  check(dut.cfg_lambda == 32'h3F7F_F000 && dut.cfg_floor == 32'h4080_0000, "core kept the legal values");

  // W1C needs a one
  reg_write(LAMBDA, 32'd0);
  reg_write(STATUS, 32'h0000_0000);
  reg_read(STATUS, value);
  check(value[3], "writing zero leaves REJECTED");
  reg_write(STATUS, 32'hFFFF_FFFF);
  reg_expect(STATUS, 32'd0, "STATUS cleared, read-only bits unchanged");
  reg_write(IRQ_STATUS, 32'h0000_0002);

  // bad size, misaligned and unmapped give ERROR and no effect
  ahb_access(LAMBDA, 1'b1, 32'h3F00_0000, 3'b001, value, error);
  check(error, "halfword write gives ERROR");
  ahb_access(LAMBDA, 1'b1, 32'h3F00_0000, 3'b011, value, error);
  check(error, "doubleword write gives ERROR");
  ahb_access(LAMBDA, 1'b0, 32'd0, 3'b000, value, error);
  check(error, "byte read gives ERROR");
  ahb_access(LAMBDA + 12'd1, 1'b1, 32'h3F00_0000, 3'b010, value, error);
  check(error, "misaligned write gives ERROR");
  ahb_access(LAMBDA + 12'd2, 1'b0, 32'd0, 3'b010, value, error);
  check(error, "misaligned read gives ERROR");
  ahb_access(12'h020, 1'b1, 32'h3F00_0000, 3'b010, value, error);
  check(error, "write to 0x020 gives ERROR");
  ahb_access(12'h814, 1'b1, 32'h3F00_0000, 3'b010, value, error);
  check(error, "write to 0x814 gives ERROR");
  ahb_access(12'hFFC, 1'b0, 32'd0, 3'b010, value, error);
  check(error, "read of 0xFFC gives ERROR");
  reg_expect(LAMBDA, 32'h3F7F_F000, "LAMBDA unchanged by failed accesses");
  reg_expect(STATUS, 32'd0, "no status from failed accesses");

  // read-only registers ignore writes
  reg_write(ID, 32'h0);
  reg_expect(ID, 32'hDE7B_0103, "ID read-only");

  // a read in the data phase of a write sees the written value
  reg_write_read(IRQ_ENABLE, 32'h0000_0003, readback);
  check(readback == 32'd3, $sformatf("read after write %08x", readback));
  reg_write_read(LAMBDA, 32'h3F80_0001, readback);
  check(readback == 32'h3F7F_F000, $sformatf("read after rejected write %08x", readback));
  reg_write(STATUS, 32'h0000_0008);
  reg_write(IRQ_STATUS, 32'h0000_0003);
  reg_write(IRQ_ENABLE, 32'h0000_0001);

  // band resets are set by writing one and clear when their frame is done
  reg_write(BAND_RESET, 32'h0000_0005);
  reg_write(BAND_RESET, 32'h8000_0002);
  reg_expect(BAND_RESET, 32'h8000_0007, "BAND_RESET pending bits");
  reg_write(CTRL, 32'd1);
  wait_config("band reset");
  fork
    send_frame(128, 127, 0);
    begin
      @(posedge dut.frame_done);
      written = $realtime;
      @(posedge irq_frame);
      $display("LATENCY frame done to irq_frame %0.1f ns", $realtime - written);
    end
  join
  wait_processed(1);
  check(irq_frame, "irq_frame after the frame");
  check(dut.u_core.snap_band_reset == 32'h8000_0007, "frame took the band resets");
  reg_expect(BAND_RESET, 32'd0, "BAND_RESET clears when the frame is done");
  reg_read(STATUS, value);
  check(value[31:16] == 16'd1, "FRAME_COUNT 1");
  check(value[4] == 1'b1, "HOLD from the frame");
  reg_write(IRQ_STATUS, 32'h0000_0001);
  repeat (2) @(posedge fabric_clk);
  check(!irq_frame, "irq_frame clears with FRAME_DONE");

  // first cycle after a fabric reset alone
  fabric_reset(8);
  reg_write(CTRL, 32'd1);
  reg_expect(CTRL, 32'd1, "write in the first cycle after a fabric reset");
  reg_expect(LAMBDA, LAMBDA_RESET, "LAMBDA back to its reset value");
  wait_config("after fabric reset");
  check(dut.cfg_lambda == LAMBDA_RESET && dut.cfg_enable, "core has the fabric reset values");
  fabric_reset(8);
  reg_expect(LAMBDA, LAMBDA_RESET, "read in the first cycle after a fabric reset");

  // test mode passes the core reset straight through
  test_mode = 1'b1;
  @(negedge core_clk);
  core_rst_n = 1'b0;
  #0.1;
  check(!dut.core_rst_sync_n, "test mode asserts the core reset at once");
  core_rst_n = 1'b1;
  #0.1;
  check(dut.core_rst_sync_n, "test mode releases the core reset at once");
  test_mode = 1'b0;
  check(scan_out == 16'd0, "scan_out low");
endtask

task automatic test_stream();
  logic [31:0] value;
  int frames;
  start_up(1'b1);

  // one burst frame with room gives no stall
  stall_cycles = 0;
  send_frame(128, 127, 0);
  check(stall_cycles == 0, $sformatf("burst frame with room: %0d stall cycles", stall_cycles));
  frames = 1;
  wait_processed(frames);
  reg_read(STATUS, value);
  check(value[2:1] == 2'b00, "no FRAMING_ERROR or OVERRUN from a good frame");

  // framing errors: early tlast on beats 0, 59 and 126, then a missing one
  send_frame(1, 0, 0);
  send_frame(128, 127, 0);
  send_frame(60, 59, 20);
  send_frame(128, 127, 20);
  send_frame(127, 126, 0);
  send_frame(128, 127, 0);
  send_frame(128, -1, 0, 3);
  send_frame(128, 127, 0);
  frames += 8;
  wait_processed(frames);
  reg_read(STATUS, value);
  check(value[1], "FRAMING_ERROR after bad frames");
  reg_read(IRQ_STATUS, value);
  check(value[1], "ERROR interrupt status from framing errors");
  reg_write(IRQ_STATUS, 32'd3);
  reg_write(STATUS, 32'h0000_0002);
  reg_read(STATUS, value);
  check(!value[1], "FRAMING_ERROR cleared");
  check(value[31:16] == 16'(frames), $sformatf("FRAME_COUNT %0d", value[31:16]));

  // a slow core holds the input by the overwrite rule, over all six slots
  dut.u_core.band_delay = 60;
  held_cycles = 0;
  for (int i = 0; i < 8; i++) begin
    send_frame(128, 127, 0);
  end
  reg_read(STATUS, value);
  check(value[0], "BUSY while the core works");
  frames += 8;
  wait_processed(frames, 2000);
  check(held_cycles > 0, $sformatf("overwrite rule held the input for %0d cycles", held_cycles));
  reg_read(STATUS, value);
  check(value[2], "OVERRUN set");
  check(!value[1], "no FRAMING_ERROR from a held input");
  reg_write(STATUS, 32'h0000_0004);

  // output stalls and gaps
  dut.u_core.band_delay = 0;
  fork
    begin
      for (int i = 0; i < 4; i++) begin
        send_frame(128, 127, 30);
      end
    end
    begin
      while (request_count < 32 * (frames + 4)) begin
        @(posedge core_clk);
        #0.2;
        m_axis_tready <= ($urandom_range(99) < 60);
      end
    end
  join
  m_axis_tready <= 1'b1;
  frames += 4;
  wait_processed(frames);
  stall_cycles = 0;
  send_frame(128, 127, 0);
  frames += 1;
  check(stall_cycles == 0, $sformatf("burst frame after the core caught up: %0d stall cycles", stall_cycles));
  wait_processed(frames);
  reg_write(STATUS, 32'h0000_0006);

  // ENABLE cleared in a frame: that frame completes, the next waits
  fork
    send_frame(128, 127, 0);
    begin
      repeat (30) @(posedge core_clk);
      reg_write(CTRL, 32'd0);
    end
  join
  frames += 1;
  wait_config("disable");
  s_axis_tvalid <= 1'b1;
  repeat (50) @(posedge core_clk);
  check(!s_axis_tready, "input held while disabled");
  s_axis_tvalid <= 1'b0;
  wait_processed(frames);
  reg_read(STATUS, value);
  check(!value[2], "no OVERRUN while disabled");
  reg_write(CTRL, 32'd1);
  wait_config("enable again");
  send_frame(128, 127, 0);
  frames += 1;
  wait_processed(frames);
  check(outputs_checked == 64 * frames, $sformatf("%0d output beats", outputs_checked));
  $display("history words checked %0d, output beats checked %0d", words_checked, outputs_checked);
endtask

// reset of one or both domains, 8 fabric periods long unless told otherwise
int      fabric_reset_cycles = 8;
realtime core_reset_ns = 8 * 20.83333;

task automatic apply_reset(input int which);
  if (which == 1) begin
    fabric_reset(fabric_reset_cycles);
  end else if (which == 2) begin
    core_rst_n = 1'b0;
    #(core_reset_ns);
    core_rst_n = 1'b1;
  end else begin
    core_rst_n = 1'b0;
    fork
      fabric_reset(fabric_reset_cycles);
      #(core_reset_ns);
    join
    core_rst_n = 1'b1;
  end
endtask

task automatic recover(input int which, input logic [31:0] band_bit, input logic [31:0] lambda);
  logic [31:0] value;
  int waited;
  if (which != 2) begin
    reg_expect(LAMBDA, LAMBDA_RESET, "first access after the fabric reset");
    reg_write(IRQ_ENABLE, 32'd1);
  end
  reg_write(CTRL, 32'd1);
  wait_config("after reset");
  reg_read(LAMBDA, value);
  check(dut.cfg_lambda == value && dut.cfg_enable, "core has the fabric's configuration");
  check(which == 2 ? value == lambda : value == LAMBDA_RESET, "LAMBDA as expected after the reset");
  reg_read(IRQ_STATUS, value);
  if (which != 2) begin
    check(value == 32'd0, "no interrupt status after a fabric reset");
  end
  reg_read(STATUS, value);
  check(value[31:16] == dut.u_core_regs.frame_count, "FRAME_COUNT follows the core after the reset");
  reg_write(IRQ_STATUS, 32'd3);
  send_frame(128, 127, 0);
  waited = 0;
  while (!irq_frame && waited < 5000) begin
    @(posedge fabric_clk);
    waited++;
  end
  check(irq_frame, "frame done delivered after the reset");
  if (which == 2) begin
    check(dut.u_core.snap_band_reset == band_bit, "pending band reset sent again after a core reset");
  end else begin
    check((dut.u_core.snap_band_reset & ~band_bit) == 32'd0, "no stray band reset after a fabric reset");
  end
  reg_expect(BAND_RESET, 32'd0, "no band reset left pending");
  reg_write(IRQ_STATUS, 32'd3);
  repeat (2) @(posedge fabric_clk);
  check(!irq_frame, "interrupt cleared");
endtask

task automatic test_resets();
  logic [31:0] lambda;
  logic [31:0] band_bit;
  int points;
  points = 0;
  trace = $test$plusargs("trace");
  void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));
  void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
  $display("fabric reset %0d cycles, core reset %0.1f ns", fabric_reset_cycles, core_reset_ns);
  start_up(1'b1);
  legal_lambdas = {LAMBDA_RESET, 32'h3F00_8311, 32'h3F7F_7CEE};
  reg_write(IRQ_ENABLE, 32'd1);
  for (int which = 1; which <= 3; which++) begin
    // configuration handshake: reset at each offset after a write
    for (int step = 0; step < 80; step++) begin
      lambda = step[0] ? 32'h3F00_8311 : LAMBDA_RESET;
      band_bit = 32'd1 << (step % 32);
      reg_write(BAND_RESET, band_bit);
      reg_write(LAMBDA, lambda);
      #(step * 2.9);
      apply_reset(which);
      recover(which, band_bit, lambda);
      points++;
    end
    // status handshake: reset at each offset after a frame done
    for (int step = 0; step < 80; step++) begin
      band_bit = 32'd0;
      fork
        send_frame(128, 127, 0);
        begin
          @(posedge dut.frame_done);
          #(step * 2.9);
          apply_reset(which);
        end
      join
      repeat (400) @(posedge core_clk);
      lambda = (which == 2) ? dut.u_regs.lambda : LAMBDA_RESET;
      recover(which, band_bit, lambda);
      points++;
    end
  end
  $display("reset points %0d, frame dones core %0d fabric %0d, configuration takes %0d",
           points, core_dones, fabric_dones, config_takes);
endtask
