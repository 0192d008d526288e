module ahb_regs #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_up,
  input  logic         core_busy,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq_frame,

  output logic         config_load,
  output logic [96:0]  config_data,
  input  logic         config_idle,
  input  logic         config_open,

  input  logic         status_take,
  input  logic [51:0]  status_data
);

  localparam logic [31:0] LAMBDA_RESET = 32'h3F7F_7CEE;
  localparam logic [31:0] FLOOR_RESET = 32'h3580_0000;
  localparam logic [31:0] LAMBDA_MIN = 32'h3F00_0000;
  localparam logic [31:0] LAMBDA_MAX = 32'h3F80_0000;
  localparam logic [31:0] FLOOR_MIN = 32'h2180_0000;
  localparam logic [31:0] FLOOR_MAX = 32'h4080_0000;

  localparam logic [2:0] ID = 3'd0;
  localparam logic [2:0] CTRL = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] IRQ_STATUS = 3'd3;
  localparam logic [2:0] IRQ_ENABLE = 3'd4;
  localparam logic [2:0] LAMBDA = 3'd5;
  localparam logic [2:0] FLOOR = 3'd6;
  localparam logic [2:0] BAND_RESET = 3'd7;

  // address phase
  logic       address_valid;
  logic       address_bad;
  logic       error_first;
  logic       write_pending;
  logic [2:0] write_index;

  assign address_valid = hsel & htrans[1] & hready;
  assign address_bad = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | (haddr[11:5] != 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_first <= 1'b0;
      hresp <= 1'b0;
      write_pending <= 1'b0;
      write_index <= 3'd0;
    end else begin
      error_first <= address_valid & address_bad;
      hresp <= (address_valid & address_bad) | error_first;
      write_pending <= address_valid & hwrite & !address_bad;
      if (address_valid) begin
        write_index <= haddr[4:2];
      end
    end
  end

  // inverted output of a reset-to-zero flop, so it is high in reset
  assign hreadyout = !error_first;

  // registers
  logic        enable;
  logic [31:0] lambda_flipped;
  logic [31:0] floor_flipped;
  logic [31:0] band_pending;
  logic [31:0] band_unsent;
  logic        framing_error;
  logic        overrun;
  logic        rejected;
  logic        hold;
  logic [15:0] frame_count;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic        config_sent;

  logic [31:0] lambda;
  logic [31:0] floor;

  // lambda and floor are held as their difference from the reset value,
  // because the library has no flip-flop that resets to one
  assign lambda = lambda_flipped ^ LAMBDA_RESET;
  assign floor = floor_flipped ^ FLOOR_RESET;

  // data phase writes
  logic write_ctrl;
  logic write_status;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_lambda;
  logic write_floor;
  logic write_band_reset;
  logic lambda_legal;
  logic floor_legal;
  logic config_changed;

  assign write_ctrl = write_pending & (write_index == CTRL);
  assign write_status = write_pending & (write_index == STATUS);
  assign write_irq_status = write_pending & (write_index == IRQ_STATUS);
  assign write_irq_enable = write_pending & (write_index == IRQ_ENABLE);
  assign write_lambda = write_pending & (write_index == LAMBDA);
  assign write_floor = write_pending & (write_index == FLOOR);
  assign write_band_reset = write_pending & (write_index == BAND_RESET);

  assign lambda_legal = (hwdata >= LAMBDA_MIN) & (hwdata <= LAMBDA_MAX);
  assign floor_legal = (hwdata >= FLOOR_MIN) & (hwdata <= FLOOR_MAX);

  assign config_changed = write_ctrl
                        | (write_lambda & lambda_legal)
                        | (write_floor & floor_legal)
                        | (write_band_reset & (hwdata != 32'd0));

  // status from the core
  logic        status_done;
  logic        status_framing;
  logic        status_overrun;
  logic        status_hold;
  logic [15:0] status_count;
  logic [31:0] status_bands;

  assign status_done = status_data[0];
  assign status_framing = status_data[1];
  assign status_overrun = status_data[2];
  assign status_hold = status_data[3];
  assign status_count = status_data[19:4];
  assign status_bands = status_data[51:20];

  // next state
  logic        enable_next;
  logic [31:0] lambda_flipped_next;
  logic [31:0] floor_flipped_next;
  logic [31:0] band_pending_next;
  logic [31:0] band_unsent_next;
  logic        framing_error_next;
  logic        overrun_next;
  logic        rejected_next;
  logic        hold_next;
  logic [15:0] frame_count_next;
  logic [1:0]  irq_status_next;
  logic [1:0]  irq_enable_next;
  logic        config_sent_next;
  logic        error_event;
  logic        reject_event;

  assign config_load = !config_sent & config_idle;
  assign config_data = {band_unsent, floor, lambda, enable};

  assign reject_event = (write_lambda & !lambda_legal) | (write_floor & !floor_legal);
  assign error_event = reject_event | (status_take & (status_framing | status_overrun));

  always_comb begin
    enable_next = write_ctrl ? hwdata[0] : enable;
    lambda_flipped_next = (write_lambda & lambda_legal) ? (hwdata ^ LAMBDA_RESET) : lambda_flipped;
    floor_flipped_next = (write_floor & floor_legal) ? (hwdata ^ FLOOR_RESET) : floor_flipped;
    irq_enable_next = write_irq_enable ? hwdata[1:0] : irq_enable;

    // band reset requests
    band_pending_next = band_pending;
    if (status_take & status_done) begin
      band_pending_next = band_pending_next & ~status_bands;
    end
    if (write_band_reset) begin
      band_pending_next = band_pending_next | hwdata;
    end

    // after a core reset every pending request is sent again
    band_unsent_next = band_unsent;
    if (!core_up) begin
      band_unsent_next = band_pending;
    end else if (config_load) begin
      band_unsent_next = 32'd0;
    end
    if (write_band_reset) begin
      band_unsent_next = band_unsent_next | hwdata;
    end

    // a write during an open transfer leaves the flag clear for another one
    config_sent_next = config_sent;
    if (config_load) begin
      config_sent_next = 1'b1;
    end
    if (config_changed | !core_up) begin
      config_sent_next = 1'b0;
    end

    // sticky status, a new event wins over a clear
    framing_error_next = framing_error & !(write_status & hwdata[1]);
    overrun_next = overrun & !(write_status & hwdata[2]);
    rejected_next = rejected & !(write_status & hwdata[3]);
    irq_status_next = irq_status & ~(write_irq_status ? hwdata[1:0] : 2'b00);
    hold_next = hold;
    frame_count_next = frame_count;
    if (status_take) begin
      hold_next = status_hold;
      frame_count_next = status_count;
      framing_error_next = framing_error_next | status_framing;
      overrun_next = overrun_next | status_overrun;
      irq_status_next[0] = irq_status_next[0] | status_done;
    end
    if (reject_event) begin
      rejected_next = 1'b1;
    end
    if (error_event) begin
      irq_status_next[1] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      lambda_flipped <= 32'd0;
      floor_flipped <= 32'd0;
      band_pending <= 32'd0;
      band_unsent <= 32'd0;
      framing_error <= 1'b0;
      overrun <= 1'b0;
      rejected <= 1'b0;
      hold <= 1'b0;
      frame_count <= 16'd0;
      irq_status <= 2'd0;
      irq_enable <= 2'd0;
      config_sent <= 1'b0;
      irq_frame <= 1'b0;
    end else begin
      enable <= enable_next;
      lambda_flipped <= lambda_flipped_next;
      floor_flipped <= floor_flipped_next;
      band_pending <= band_pending_next;
      band_unsent <= band_unsent_next;
      framing_error <= framing_error_next;
      overrun <= overrun_next;
      rejected <= rejected_next;
      hold <= hold_next;
      frame_count <= frame_count_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      config_sent <= config_sent_next;
      irq_frame <= |(irq_status_next & irq_enable_next);
    end
  end

  // read data, taken in the address phase from the state after this cycle
  logic [31:0] read_value;
  logic        config_pending_next;

  assign config_pending_next = !config_sent_next | config_open | config_load;

  always_comb begin
    read_value = 32'd0;
    case (haddr[4:2])
      ID: read_value = {16'hDE7B, 8'h01, 4'h0, 4'(LANES)};
      CTRL: read_value = {31'd0, enable_next};
      STATUS: read_value = {frame_count_next, 10'd0, config_pending_next, hold_next,
                            rejected_next, overrun_next, framing_error_next, core_busy};
      IRQ_STATUS: read_value = {30'd0, irq_status_next};
      IRQ_ENABLE: read_value = {30'd0, irq_enable_next};
      LAMBDA: read_value = lambda_flipped_next ^ LAMBDA_RESET;
      FLOOR: read_value = floor_flipped_next ^ FLOOR_RESET;
      BAND_RESET: read_value = band_pending_next;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= 32'd0;
    end else if (address_valid & !hwrite & !address_bad) begin
      hrdata <= read_value;
    end
  end

endmodule
