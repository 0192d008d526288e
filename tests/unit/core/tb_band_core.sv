`timescale 1ns / 1ps

module tb_band_core;

  parameter int LANES = 3;
  parameter int STALL = 1;
  string CASE_DIR;
  localparam int MAX_FRAMES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #3.90625 clk = ~clk;

  logic         frame_start;
  logic [31:0]  cfg_lambda, cfg_floor, cfg_band_reset;
  logic         band_avail, hist_req, hist_valid;
  logic [3:0]   hist_idx;
  logic [127:0] hist_data;
  logic         z_valid, frame_done, busy, hold_any;
  logic [63:0]  z_data;
  logic [3:0]   out_free;

  // the core runs on a clock gated by busy | band_avail, as in the top level
  logic gate_open, core_clk;

  always_latch if (!clk) gate_open = busy | band_avail;
  assign core_clk = clk & gate_open;

  band_core #(.LANES(LANES)) u_dut (.clk(core_clk), .*);

  logic [31:0]  count_mem [1];
  logic [31:0]  frame_mem [5 * MAX_FRAMES];
  logic [127:0] hist_mem [MAX_FRAMES * 32 * 9];
  logic [63:0]  expect_mem [MAX_FRAMES * 64];

  int frames;
  int cycle;
  int proc_frame, proc_band, ready_at;
  int resp_left, resp_wait, resp_base, resp_idx;
  int fifo_words, z_count, errors, done_count;
  int frame_begin, frame_max, band_last, band_min, band_max, band_slot;
  int stall_max;

  initial begin
    if (!$value$plusargs("CASE=%s", CASE_DIR)) CASE_DIR = "mixed";
    $readmemh({CASE_DIR, "/count.hex"}, count_mem);
    frames = count_mem[0];
    $readmemh({CASE_DIR, "/frames.hex"}, frame_mem, 0, 5 * frames - 1);
    $readmemh({CASE_DIR, "/hist.hex"}, hist_mem, 0, frames * 32 * 9 - 1);
    $readmemh({CASE_DIR, "/expect.hex"}, expect_mem, 0, frames * 64 - 1);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  // history side: band_avail, then nine words on even cycles after hist_req
  int frame_cfg;

  assign frame_cfg      = 5 * (proc_frame < frames ? proc_frame : 0);
  assign band_avail     = proc_frame < frames && cycle >= ready_at && rst_n;
  assign cfg_lambda     = frame_mem[frame_cfg];
  assign cfg_floor      = frame_mem[frame_cfg + 1];
  assign cfg_band_reset = frame_mem[frame_cfg + 2];

  // core reset between frames where the vectors ask for one
  int resets = 0;

  always @(posedge clk)
    if (rst_n && proc_band == 0 && proc_frame < frames && frame_mem[frame_cfg + 3] != 0 && !busy
        && resp_left == 0 && done_count == proc_frame && resets <= proc_frame) begin
      rst_n <= 1'b0;
      resets <= proc_frame + 1;
      repeat (22) @(posedge clk);
      rst_n <= 1'b1;
    end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    hist_valid <= 1'b0;
    if (hist_req) begin
      if (!band_avail || resp_left != 0) begin
        $display("ERROR hist_req without a band at cycle %0d", cycle);
        errors++;
      end
      resp_base <= (proc_frame * 32 + proc_band) * 9;
      resp_left <= 9;
      resp_idx  <= 0;
      resp_wait <= 2;
      ready_at  <= cycle + 1 + (STALL != 0 ? ($urandom_range(0, 19) == 0 ? $urandom_range(100, 400) : $urandom_range(0, 30)) : 0);
      if (proc_band == 31) begin
        proc_band  <= 0;
        proc_frame <= proc_frame + 1;
      end else begin
        proc_band <= proc_band + 1;
      end
    end else if (resp_left != 0) begin
      if (resp_wait != 0) begin
        resp_wait <= resp_wait - 1;
      end else begin
        hist_valid <= 1'b1;
        hist_idx   <= 4'(resp_idx);
        hist_data  <= hist_mem[resp_base + resp_idx];
        resp_idx   <= resp_idx + 1;
        resp_left  <= resp_left - 1;
        resp_wait  <= STALL != 0 ? 2 * $urandom_range(0, 1) + 1 : 1;
      end
    end
  end

  // output side: eight-word FIFO drained at random
  assign out_free = 4'(8 - fifo_words);

  // with STALL the stream is blocked now and then for a few hundred cycles
  logic blocked = 1'b0;
  int   stalls = 0;

  always @(posedge clk) begin
    automatic int words = fifo_words;
    if (STALL != 0) blocked <= blocked ? $urandom_range(0, 199) != 0 : $urandom_range(0, 599) == 0;
    if (words > 0 && !blocked && (STALL == 0 || $urandom_range(0, 1) == 0)) words--;
    if (z_valid) begin
      if (z_count >= frames * 64) begin
        $display("ERROR extra output word %h", z_data);
        errors++;
      end else if (z_data !== expect_mem[z_count]) begin
        if (errors < 10)
          $display("ERROR frame %0d band %0d z%0d: got %h want %h", z_count / 64, (z_count % 64) / 2, z_count % 2,
                   z_data, expect_mem[z_count]);
        errors++;
      end
      z_count <= z_count + 1;
      words++;
      if (words > 8) begin
        $display("ERROR output FIFO overflow at cycle %0d", cycle);
        errors++;
      end
    end
    fifo_words <= words;
  end

  // cycle counts, and why the schedule waited at a band boundary
  int held_out = 0;
  logic check_hold = 1'b0;
  int held_in = 0;

  always @(posedge clk) begin
    if (u_dut.u_sequencer.frame_active && u_dut.u_sequencer.started && !u_dut.u_sequencer.running
        && u_dut.u_sequencer.next_slot <= 32 && !u_dut.u_sequencer.slot_start) begin
      if (out_free < 4) held_out++;
      else held_in++;
    end
    if (hist_req && proc_band == 0) frame_begin <= cycle;
    if (frame_done) begin
      if (cycle - frame_begin > frame_max) frame_max = cycle - frame_begin;
      $display("frame %0d done: %0d cycles from its first history request, %0d words out", done_count,
               cycle - frame_begin, z_count);
      done_count <= done_count + 1;
      check_hold <= 1'b1;
    end
    if (check_hold) begin
      check_hold <= 1'b0;
      if (hold_any !== frame_mem[5 * (done_count - 1) + 4][0]) begin
        $display("ERROR frame %0d: hold_any %0d, want %0d", done_count - 1, hold_any, frame_mem[5 * (done_count - 1) + 4][0]);
        errors++;
      end
    end
    if (u_dut.u_sequencer.slot_start) begin
      band_slot = int'(u_dut.u_sequencer.next_slot);
      if (band_slot != 0 && cycle - band_last > u_dut.u_sequencer.SLOT) stalls++;
      if (band_slot != 0) begin
        if (cycle - band_last < band_min) band_min = cycle - band_last;
        if (cycle - band_last > band_max) band_max = cycle - band_last;
      end
      band_last = cycle;
    end
  end

  initial begin
    cycle = 0;
    proc_frame = 0;
    proc_band = 0;
    ready_at = 20;
    resp_left = 0;
    fifo_words = 0;
    z_count = 0;
    errors = 0;
    done_count = 0;
    frame_max = 0;
    band_min = 1 << 30;
    band_max = 0;
    hist_valid = 1'b0;
    wait (frames > 0 && done_count == frames);
    repeat (30) @(posedge clk);
    if (busy) begin
      $display("ERROR busy after the last frame");
      errors++;
    end
    if (z_count != frames * 64) begin
      $display("ERROR %0d output words, want %0d", z_count, frames * 64);
      errors++;
    end
    $display("lanes %0d: band cycles min %0d max %0d, frame cycles max %0d, hold_any %0d", LANES, band_min, band_max,
             frame_max, hold_any);
    $display("lanes %0d: %0d band starts delayed, waiting %0d cycles for output room and %0d for input or drain",
             LANES, stalls, held_out, held_in);
    if (resets != 0) $display("lanes %0d: core reset ahead of frame %0d", LANES, resets - 1);
    if (errors == 0) $display("PASS %s lanes %0d stall %0d: %0d frames, %0d words bit-exact", CASE_DIR, LANES,
                              STALL, frames, z_count);
    else $display("FAIL %s lanes %0d: %0d errors", CASE_DIR, LANES, errors);
    $finish;
  end

  initial begin
    #(8.0 * 400000 * 8);
    $display("FAIL timeout, %0d frames done, %0d words", done_count, z_count);
    $finish;
  end

endmodule
