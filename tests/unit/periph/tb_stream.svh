typedef logic [31:0] frame_t [128];

frame_t model_frames [int];
int     model_frame_count = 0;
int     model_position = 0;
bit     model_dropping = 0;
int     model_errors_expected = 0;
int     stall_cycles = 0;
int     held_cycles = 0;

// core processing, counted from core reset
int     request_count = 0;
int     current_frame = 0;
int     current_band = 0;
int     words_checked = 0;
int     output_frame = 0;
int     output_beat = 0;
int     outputs_checked = 0;
int     core_dones = 0;
int     fabric_dones = 0;
int     last_done_count = -1;
int     config_takes = 0;
bit     trace = 0;
logic [31:0] legal_lambdas [$];

function automatic logic [31:0] q15_to_float(input logic [15:0] q);
  logic [15:0] magnitude;
  int top;
  logic [31:0] result;
  magnitude = q[15] ? 16'(-q) : q;
  if (q == 16'd0) begin
    return 32'd0;
  end
  top = 0;
  for (int i = 0; i < 16; i++) begin
    if (magnitude[i]) begin
      top = i;
    end
  end
  result[31] = q[15];
  result[30:23] = 8'(127 - 15 + top);
  result[22:0] = 23'({magnitude, 23'd0} >> top);
  return result;
endfunction

function automatic logic [63:0] sample_float(input logic [31:0] sample);
  return {q15_to_float(sample[31:16]), q15_to_float(sample[15:0])};
endfunction

function automatic logic [31:0] model_sample(input int frame, input int band, input int channel);
  if (frame < 0 || !model_frames.exists(frame)) begin
    return 32'd0;
  end
  return model_frames[frame][4 * band + channel];
endfunction

// input framing model
always @(posedge core_clk) begin
  if (!core_rst_n) begin
    model_frames.delete();
    model_frame_count = 0;
    model_position = 0;
    model_dropping = 0;
  end else begin
    if (s_axis_tvalid && !s_axis_tready) begin
      stall_cycles++;
      if (dut.u_input_framer.held_by_rule) begin
        held_cycles++;
      end
    end
    if (s_axis_tvalid && s_axis_tready) begin
      if (model_dropping) begin
        if (s_axis_tlast) begin
          model_dropping = 0;
        end
      end else begin
        if (model_position == 0) begin
          frame_t empty;
          foreach (empty[i]) begin
            empty[i] = 32'd0;
          end
          model_frames[model_frame_count] = empty;
          model_frame_count++;
        end
        model_frames[model_frame_count - 1][model_position] = s_axis_tdata;
        if (s_axis_tlast) begin
          model_position = 0;
        end else if (model_position == 127) begin
          model_position = 0;
          model_dropping = 1;
        end else begin
          model_position++;
        end
      end
    end
  end
end

// history words against the model
always @(posedge core_clk) begin
  if (!core_rst_n) begin
    request_count = 0;
    output_frame = 0;
    output_beat = 0;
  end else begin
    if (dut.hist_req && dut.band_avail) begin
      current_frame = request_count / 32;
      current_band = request_count % 32;
      request_count++;
    end
    if (dut.hist_valid) begin
      int frame;
      int pair;
      logic [127:0] expected;
      if (dut.hist_idx == 4'd8) begin
        frame = current_frame;
        pair = 0;
      end else begin
        frame = current_frame - 2 - int'(dut.hist_idx[2:1]);
        pair = int'(dut.hist_idx[0]);
      end
      expected = {sample_float(model_sample(frame, current_band, 2 * pair + 1)),
                  sample_float(model_sample(frame, current_band, 2 * pair))};
      words_checked++;
      check(dut.hist_data == expected,
            $sformatf("history word %0d of band %0d frame %0d: %032x, expected %032x",
                      dut.hist_idx, current_band, current_frame, dut.hist_data, expected));
    end
    if (m_axis_tvalid && m_axis_tready) begin
      logic [31:0] expected;
      expected = model_sample(output_frame, output_beat / 2, output_beat % 2);
      outputs_checked++;
      check(m_axis_tdata == expected,
            $sformatf("output beat %0d of frame %0d: %08x, expected %08x",
                      output_beat, output_frame, m_axis_tdata, expected));
      check(m_axis_tlast == (output_beat == 63), $sformatf("tlast on output beat %0d", output_beat));
      if (output_beat == 63) begin
        output_beat = 0;
        output_frame++;
      end else begin
        output_beat++;
      end
    end
    if (dut.frame_done) begin
      core_dones++;
    end
    if (dut.config_take) begin
      config_takes++;
      check(dut.config_received[32:1] inside {legal_lambdas},
            $sformatf("configuration taken with lambda %08x", dut.config_received[32:1]));
    end
  end
end

// frame done reaches the fabric at most once per frame
always @(posedge fabric_clk) begin
  if (!dut.core_up) begin
    last_done_count = -1;
  end
  if (fabric_rst_n && dut.status_take && dut.status_received[0]) begin
    fabric_dones++;
    if (trace) begin
      $display("%0t done delivered count %0d (last %0d)", $realtime, dut.status_received[19:4], last_done_count);
    end
    check(fabric_dones <= core_dones, "no frame done without a frame");
    check(int'(dut.status_received[19:4]) > last_done_count,
          $sformatf("frame done %0d not repeated", dut.status_received[19:4]));
    last_done_count = int'(dut.status_received[19:4]);
  end
end

// last_at < 0 leaves tlast out, and the last of the extra beats carries it
task automatic send_frame(input int beats, input int last_at, input int gap_percent, input int extra = 0);
  for (int n = 0; n < beats + extra; n++) begin
    while ($urandom_range(99) < gap_percent) begin
      s_axis_tvalid <= 1'b0;
      @(posedge core_clk);
      #0.2;
    end
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= $urandom();
    s_axis_tlast <= (n == last_at) || (extra > 0 && n == beats + extra - 1);
    @(posedge core_clk);
    while (!s_axis_tready) begin
      @(posedge core_clk);
    end
    #0.2;
  end
  s_axis_tvalid <= 1'b0;
  s_axis_tlast <= 1'b0;
endtask

task automatic wait_processed(input int frames, input int limit_us = 200);
  int waited;
  waited = 0;
  while (request_count < 32 * frames && waited < limit_us * 128) begin
    @(posedge core_clk);
    waited++;
  end
  // let the last band drain to the output
  repeat (200) @(posedge core_clk);
  #0.2;
  check(request_count >= 32 * frames, $sformatf("%0d frames processed (%0d bands)", frames, request_count));
endtask
