module core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_up,

  input  logic        config_take,
  input  logic [96:0] config_data,
  output logic        cfg_enable,
  output logic [31:0] cfg_lambda,
  output logic [31:0] cfg_floor,
  output logic [31:0] cfg_band_reset,

  input  logic        frame_start,
  input  logic        frame_done,
  input  logic        hold_any,
  input  logic        framing_error,
  input  logic        overrun,

  output logic        status_load,
  output logic [51:0] status_data,
  input  logic        status_idle
);

  // configuration received from the fabric
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
    end else if (config_take) begin
      cfg_enable <= config_data[0];
    end
  end

  // used only after enable has arrived with them, so they need no reset
  always_ff @(posedge clk) begin
    if (config_take) begin
      cfg_lambda <= config_data[32:1];
      cfg_floor <= config_data[64:33];
    end
  end

  // band reset requests wait for the next frame start, which takes them
  logic [31:0] band_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_request <= 32'd0;
    end else begin
      band_request <= (frame_start ? 32'd0 : band_request) | (config_take ? config_data[96:65] : 32'd0);
    end
  end

  assign cfg_band_reset = band_request;

  // bands reset by the frames in flight, reported when each frame is done
  logic [1:0]  frames_open;
  logic [1:0]  frames_left;
  logic [31:0] applied_first;
  logic [31:0] applied_second;

  assign frames_left = frames_open - {1'b0, frame_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_open <= 2'd0;
      applied_first <= 32'd0;
      applied_second <= 32'd0;
    end else begin
      frames_open <= frames_left + {1'b0, frame_start};
      if (frame_done) begin
        applied_first <= applied_second;
      end
      if (frame_start && frames_left == 2'd0) begin
        applied_first <= band_request;
      end
      if (frame_start && frames_left == 2'd1) begin
        applied_second <= band_request;
      end
    end
  end

  // status source
  logic        status_sent;
  logic        done_unsent;
  logic        framing_unsent;
  logic        overrun_unsent;
  logic [31:0] bands_unsent;
  logic [15:0] frame_count;
  logic        hold;
  logic        any_event;
  logic [15:0] frame_count_next;
  logic        hold_next;
  logic [31:0] bands_next;

  assign any_event = frame_done | framing_error | overrun;
  assign frame_count_next = frame_count + {15'd0, frame_done};
  assign hold_next = frame_done ? hold_any : hold;
  assign bands_next = bands_unsent | (frame_done ? applied_first : 32'd0);

  assign status_load = (!status_sent | any_event | done_unsent | framing_unsent | overrun_unsent) & status_idle;
  assign status_data = {bands_next, frame_count_next, hold_next,
                        overrun_unsent | overrun,
                        framing_unsent | framing_error,
                        done_unsent | frame_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
      hold <= 1'b0;
    end else begin
      frame_count <= frame_count_next;
      hold <= hold_next;
    end
  end

  // events seen while the fabric is in reset are dropped, and a fresh
  // status goes out once it is back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sent <= 1'b0;
      done_unsent <= 1'b0;
      framing_unsent <= 1'b0;
      overrun_unsent <= 1'b0;
      bands_unsent <= 32'd0;
    end else if (!fabric_up) begin
      status_sent <= 1'b0;
      done_unsent <= 1'b0;
      framing_unsent <= 1'b0;
      overrun_unsent <= 1'b0;
      bands_unsent <= 32'd0;
    end else if (status_load) begin
      status_sent <= 1'b1;
      done_unsent <= 1'b0;
      framing_unsent <= 1'b0;
      overrun_unsent <= 1'b0;
      bands_unsent <= 32'd0;
    end else begin
      status_sent <= status_sent & !any_event;
      done_unsent <= done_unsent | frame_done;
      framing_unsent <= framing_unsent | framing_error;
      overrun_unsent <= overrun_unsent | overrun;
      bands_unsent <= bands_next;
    end
  end

endmodule
