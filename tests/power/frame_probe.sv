// Frame times of a bench run, for the power figures over a window of frames. Bound into the design, it prints
// the time of the first accepted input beat of each frame and of the last accepted output word of each frame.
module frame_probe (
  input logic core_clk,
  input logic s_axis_tvalid,
  input logic s_axis_tready,
  input logic s_axis_tlast,
  input logic m_axis_tvalid,
  input logic m_axis_tready,
  input logic m_axis_tlast
);
  int  frames_in = 0;
  int  frames_out = 0;
  bit  in_frame = 0;

  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (!in_frame) $display("FRAME_PROBE first_in %0d %0.3f", frames_in, $realtime);
      in_frame = !s_axis_tlast;
      if (s_axis_tlast) frames_in++;
    end
    if (m_axis_tvalid && m_axis_tready && m_axis_tlast) begin
      $display("FRAME_PROBE last_out %0d %0.3f", frames_out, $realtime);
      frames_out++;
    end
  end
endmodule

bind dereverb frame_probe u_frame_probe (.*);
