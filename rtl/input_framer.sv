module input_framer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic [31:0] s_axis_tdata,
  output logic        s_axis_tready,

  input  logic        enable,
  input  logic [4:0]  read_band,
  input  logic        read_frame_done,

  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [5:0]  word_index,
  output logic        word_last,
  input  logic        word_written,

  output logic        framing_error,
  output logic        overrun
);

  logic       accept;
  logic [6:0] position;
  logic       dropping;
  logic [1:0] lead;
  logic [1:0] outstanding;
  logic       held_by_rule;

  assign accept = s_axis_tvalid & s_axis_tready;

  // overwrite rule: lead counts frames begun less frames read from history,
  // and band b may be written once band b of the frame before has been read
  function automatic logic band_allowed(input logic [1:0] frames_ahead, input logic [4:0] band);
    band_allowed = (frames_ahead <= 2'd1) | ((frames_ahead == 2'd2) & (read_band > band));
  endfunction

  logic       starting;
  logic       ending;
  logic       frame_over;
  logic       word_beat;
  logic [6:0] position_next;
  logic       dropping_next;
  logic [1:0] lead_started;
  logic [1:0] lead_next;
  logic [1:0] outstanding_next;
  logic       room_next;
  logic       begin_allowed;
  logic       continue_allowed;
  logic       stay_allowed;
  logic       ready_if_end;
  logic       ready_if_more;
  logic       ready_if_none;
  logic       hold_if_end;
  logic       hold_if_more;
  logic       hold_if_none;

  assign starting = !dropping & (position == 7'd0);
  assign ending = s_axis_tlast | (position == 7'd127);
  assign frame_over = dropping ? s_axis_tlast : ending;

  // a beat completes a history word on an odd channel or at an early end
  assign word_beat = accept & !dropping & (position[0] | s_axis_tlast);

  always_comb begin
    position_next = position;
    dropping_next = dropping;
    if (accept) begin
      if (dropping) begin
        dropping_next = !s_axis_tlast;
      end else if (ending) begin
        position_next = 7'd0;
        dropping_next = !s_axis_tlast;
      end else begin
        position_next = position + 7'd1;
      end
    end
  end

  assign lead_started = lead + {1'b0, accept & starting};
  assign lead_next = lead_started - {1'b0, read_frame_done};
  assign outstanding_next = outstanding + {1'b0, word_beat} - {1'b0, word_written};
  assign room_next = outstanding_next <= 2'd1;

  // readiness for the next beat, worked out for each outcome of this one
  assign begin_allowed = band_allowed(lead_started + 2'd1, 5'd0);
  assign continue_allowed = band_allowed(lead_started, 5'(position_next >> 2));
  assign stay_allowed = band_allowed(lead + 2'd1 - {1'b0, !starting}, 5'(position >> 2));

  assign ready_if_end = s_axis_tlast ? (enable & begin_allowed & room_next) : 1'b1;
  assign ready_if_more = dropping | (continue_allowed & room_next);
  assign ready_if_none = dropping | ((enable | !starting) & stay_allowed & room_next);
  assign hold_if_end = s_axis_tlast & enable & !begin_allowed;
  assign hold_if_more = !dropping & !continue_allowed;
  assign hold_if_none = !dropping & (enable | !starting) & !stay_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 7'd0;
      dropping <= 1'b0;
      lead <= 2'd0;
      outstanding <= 2'd0;
      s_axis_tready <= 1'b0;
      held_by_rule <= 1'b0;
    end else begin
      position <= position_next;
      dropping <= dropping_next;
      lead <= lead_next;
      outstanding <= outstanding_next;
      if (!accept) begin
        s_axis_tready <= ready_if_none;
        held_by_rule <= hold_if_none;
      end else if (frame_over) begin
        s_axis_tready <= ready_if_end;
        held_by_rule <= hold_if_end;
      end else begin
        s_axis_tready <= ready_if_more;
        held_by_rule <= hold_if_more;
      end
    end
  end

  // beat register
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [6:0]  beat_position;
  logic        beat_end;
  logic [31:0] low_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_position <= 7'd0;
      beat_end <= 1'b0;
    end else begin
      beat_valid <= accept & !dropping;
      if (accept) begin
        beat_position <= position;
        beat_end <= ending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= s_axis_tdata;
    end
    if (beat_valid && !beat_position[0]) begin
      low_half <= beat_data;
    end
  end

  // an early end on channel 0 or 2 leaves the upper half of the word zero
  assign word_valid = beat_valid & (beat_position[0] | beat_end);
  assign word_data = beat_position[0] ? {beat_data, low_half} : {32'd0, beat_data};
  assign word_index = beat_position[6:1];
  assign word_last = beat_end;

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
      overrun <= 1'b0;
    end else begin
      framing_error <= accept & !dropping & (s_axis_tlast ^ (position == 7'd127));
      overrun <= s_axis_tvalid & !s_axis_tready & held_by_rule;
    end
  end

endmodule
