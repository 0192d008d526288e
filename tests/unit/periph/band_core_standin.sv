// stand-in core, returns y_0 and y_1 of each band as z_0 and z_1
module band_core #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  cfg_lambda,
  input  logic [31:0]  cfg_floor,
  input  logic [31:0]  cfg_band_reset,

  input  logic         band_avail,
  output logic         hist_req,
  output logic         frame_start,
  input  logic         hist_valid,
  input  logic [3:0]   hist_idx,
  input  logic [127:0] hist_data,

  output logic         z_valid,
  output logic [63:0]  z_data,
  input  logic [3:0]   out_free,

  output logic         frame_done,
  output logic         busy,
  output logic         hold_any
);

  // set by the testbench
  int band_delay = 0;

  logic [31:0]  snap_lambda;
  logic [31:0]  snap_floor;
  logic [31:0]  snap_band_reset;
  int           snap_count = 0;
  logic [4:0]   band;
  logic [127:0] y_words;
  logic [3:0]   words;
  int           wait_count;
  logic [15:0]  frames;

  typedef enum logic [2:0] {IDLE, WORDS, Z0, Z1, PAUSE} state_t;
  state_t state;

  assign hold_any = frames[0];
  assign frame_start = hist_req && band == 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hist_req <= 1'b0;
      z_valid <= 1'b0;
      z_data <= 64'd0;
      frame_done <= 1'b0;
      busy <= 1'b0;
      band <= 5'd0;
      words <= 4'd0;
      frames <= 16'd0;
      wait_count <= 0;
    end else begin
      hist_req <= 1'b0;
      z_valid <= 1'b0;
      frame_done <= 1'b0;
      if (hist_req && band == 5'd0) begin
        snap_lambda <= cfg_lambda;
        snap_floor <= cfg_floor;
        snap_band_reset <= cfg_band_reset;
        snap_count <= snap_count + 1;
      end
      case (state)
        IDLE: begin
          if (band_avail && out_free >= 4'd4) begin
            hist_req <= 1'b1;
            busy <= 1'b1;
            words <= 4'd0;
            state <= WORDS;
          end
        end
        WORDS: begin
          if (hist_valid) begin
            words <= words + 4'd1;
            if (hist_idx == 4'd8) begin
              y_words <= hist_data;
            end
            if (words == 4'd8) begin
              state <= Z0;
            end
          end
        end
        Z0: begin
          z_valid <= 1'b1;
          z_data <= y_words[63:0];
          state <= Z1;
        end
        Z1: begin
          z_valid <= 1'b1;
          z_data <= y_words[127:64];
          band <= band + 5'd1;
          if (band == 5'd31) begin
            frame_done <= 1'b1;
            frames <= frames + 16'd1;
          end
          wait_count <= band_delay;
          state <= PAUSE;
        end
        default: begin
          if (wait_count == 0) begin
            busy <= 1'b0;
            state <= IDLE;
          end else begin
            wait_count <= wait_count - 1;
          end
        end
      endcase
    end
  end

endmodule
