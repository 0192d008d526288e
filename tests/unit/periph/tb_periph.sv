`timescale 1ns / 1ps

module tb_periph;

  // clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  realtime fabric_skew = 0.0;

  // a little jitter on the core clock walks the phase between the domains
  always begin
    #(3.90625 + ($itor($urandom_range(400)) - 200.0) / 1000.0);
    core_clk = !core_clk;
  end

  initial begin
    if (!$value$plusargs("skew=%f", fabric_skew)) begin
      fabric_skew = 1.3;
    end
    #(fabric_skew);
    forever #10.41667 fabric_clk = !fabric_clk;
  end

  // ports
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [31:0] s_axis_tdata = 32'd0;
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq_frame;
  logic [15:0] scan_out;
  logic        test_mode = 1'b0;

  dereverb #(
    .LANES(3)
  ) dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tready(s_axis_tready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tready(m_axis_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq_frame(irq_frame),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %0t: %s", $realtime, what);
    end
  endtask

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] LAMBDA = 12'h014;
  localparam logic [11:0] FLOOR = 12'h018;
  localparam logic [11:0] BAND_RESET = 12'h01C;
  localparam logic [31:0] LAMBDA_RESET = 32'h3F7F7CEE;
  localparam logic [31:0] FLOOR_RESET = 32'h35800000;

  `include "tb_ahb.svh"
  `include "tb_stream.svh"
  `include "tb_tests.svh"

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "regs";
    end
    if (name == "regs") begin
      test_regs();
    end else if (name == "stream") begin
      test_stream();
    end else if (name == "resets") begin
      test_resets();
    end else begin
      $display("unknown test %s", name);
      errors++;
    end
    $display("%s: %0d checks, %0d errors", name, checks, errors);
    if (errors == 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAILED %s", name);
    end
    $finish;
  end

endmodule
