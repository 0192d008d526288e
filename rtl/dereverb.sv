module dereverb #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic [31:0] s_axis_tdata,
  output logic        s_axis_tready,

  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [31:0] m_axis_tdata,
  input  logic        m_axis_tready,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq_frame,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  assign scan_out = 16'd0;

  // resets
  logic core_rst_sync_n;
  logic fabric_up;
  logic core_up;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_sync_n)
  );

  // each domain sees the other's reset through a data synchronizer and acts on
  // it at its own clock edges, so a reset asserted on one side can never cut
  // into a capture on the other
  bit_sync u_fabric_up_sync (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .d(fabric_rst_n),
    .q(fabric_up)
  );

  bit_sync u_core_up_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .d(core_rst_sync_n),
    .q(core_up)
  );

  // core clock gate
  // the gate stays open while the core is held in reset, so that the lane pipelines, which have no reset,
  // are flushed and every register of the core sees clock edges under reset
  logic band_clk;
  logic band_avail;
  logic core_busy;

  clock_gate u_band_clock_gate (
    .clk(core_clk),
    .enable(core_busy | band_avail | !core_rst_sync_n),
    .scan_en(scan_en),
    .gclk(band_clk)
  );

  // registers and crossings
  logic        config_load;
  logic [96:0] config_data;
  logic        config_idle;
  logic        config_open;
  logic        config_take;
  logic [96:0] config_received;
  logic        status_load;
  logic [51:0] status_data;
  logic        status_idle;
  logic        status_take;
  logic [51:0] status_received;
  logic        busy_held;
  logic        busy_seen;

  // the sequencer's busy term is a gate, so it is registered once before the fabric side samples it
  always_ff @(posedge core_clk or negedge core_rst_sync_n)
    if (!core_rst_sync_n) busy_held <= 1'b0;
    else busy_held <= core_busy;

  bit_sync u_busy_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .d(busy_held),
    .q(busy_seen)
  );

  ahb_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .core_up(core_up),
    .core_busy(busy_seen),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata),
    .irq_frame(irq_frame),
    .config_load(config_load),
    .config_data(config_data),
    .config_idle(config_idle),
    .config_open(config_open),
    .status_take(status_take),
    .status_data(status_received)
  );

  handshake_crossing #(
    .WIDTH(97)
  ) u_config_crossing (
    .src_clk(fabric_clk),
    .src_rst_n(fabric_rst_n),
    .src_clear(!core_up),
    .src_load(config_load),
    .src_data(config_data),
    .src_idle(config_idle),
    .src_open(config_open),
    .dst_clk(core_clk),
    .dst_rst_n(core_rst_sync_n),
    .dst_clear(!fabric_up),
    .dst_take(config_take),
    .dst_data(config_received)
  );

  handshake_crossing #(
    .WIDTH(52)
  ) u_status_crossing (
    .src_clk(core_clk),
    .src_rst_n(core_rst_sync_n),
    .src_clear(!fabric_up),
    .src_load(status_load),
    .src_data(status_data),
    .src_idle(status_idle),
    .src_open(),
    .dst_clk(fabric_clk),
    .dst_rst_n(fabric_rst_n),
    .dst_clear(!core_up),
    .dst_take(status_take),
    .dst_data(status_received)
  );

  // core side
  logic        cfg_enable;
  logic [31:0] cfg_lambda;
  logic [31:0] cfg_floor;
  logic [31:0] cfg_band_reset;
  logic        frame_start;
  logic        frame_done;
  logic        hold_any;
  logic        framing_error;
  logic        overrun;

  core_regs u_core_regs (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .fabric_up(fabric_up),
    .config_take(config_take),
    .config_data(config_received),
    .cfg_enable(cfg_enable),
    .cfg_lambda(cfg_lambda),
    .cfg_floor(cfg_floor),
    .cfg_band_reset(cfg_band_reset),
    .frame_start(frame_start),
    .frame_done(frame_done),
    .hold_any(hold_any),
    .framing_error(framing_error),
    .overrun(overrun),
    .status_load(status_load),
    .status_data(status_data),
    .status_idle(status_idle)
  );

  // input side
  logic [4:0]  read_band;
  logic        read_frame_done;
  logic        word_valid;
  logic [63:0] word_data;
  logic [5:0]  word_index;
  logic        word_last;
  logic        word_written;

  input_framer u_input_framer (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tready(s_axis_tready),
    .enable(cfg_enable),
    .read_band(read_band),
    .read_frame_done(read_frame_done),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_index(word_index),
    .word_last(word_last),
    .word_written(word_written),
    .framing_error(framing_error),
    .overrun(overrun)
  );

  logic         hist_req;
  logic         hist_valid;
  logic [3:0]   hist_idx;
  logic [127:0] hist_data;

  history_ctrl u_history (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_index(word_index),
    .word_last(word_last),
    .word_written(word_written),
    .read_band(read_band),
    .read_frame_done(read_frame_done),
    .band_avail(band_avail),
    .hist_req(hist_req),
    .hist_valid(hist_valid),
    .hist_idx(hist_idx),
    .hist_data(hist_data)
  );

  // core
  logic        z_valid;
  logic [63:0] z_data;
  logic [3:0]  out_free;

  band_core #(
    .LANES(LANES)
  ) u_core (
    .clk(band_clk),
    .rst_n(core_rst_sync_n),
    .cfg_lambda(cfg_lambda),
    .cfg_floor(cfg_floor),
    .cfg_band_reset(cfg_band_reset),
    .band_avail(band_avail),
    .hist_req(hist_req),
    .frame_start(frame_start),
    .hist_valid(hist_valid),
    .hist_idx(hist_idx),
    .hist_data(hist_data),
    .z_valid(z_valid),
    .z_data(z_data),
    .out_free(out_free),
    .frame_done(frame_done),
    .busy(core_busy),
    .hold_any(hold_any)
  );

  // output side
  output_framer u_output_framer (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .z_valid(z_valid),
    .z_data(z_data),
    .out_free(out_free),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tready(m_axis_tready)
  );

endmodule
