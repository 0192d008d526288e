`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_PERIOD = 7.8125;
  localparam real FABRIC_PERIOD = 20.8333;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 100;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b1;
  logic        core_rst_n = 1'bx;
  logic        fabric_rst_n = 1'bx;

  logic        s_axis_tvalid = 1'bx;
  logic        s_axis_tlast = 1'bx;
  logic [31:0] s_axis_tdata = 'x;
  logic        m_axis_tready = 1'bx;
  logic        ahb_hsel = 1'bx;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0]  ahb_htrans = 'x;
  logic        ahb_hwrite = 1'bx;
  logic [2:0]  ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic        ahb_hready = 1'bx;
  logic        test_mode = 1'bx;
  logic        scan_en = 1'bx;
  logic [15:0] scan_in = 'x;

  wire         s_axis_tready;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire  [31:0] m_axis_tdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq_frame;
  wire  [15:0] scan_out;

  dereverb dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  // checks start at the first edge of each clock after its reset is released, and stay on through later resets
  logic core_armed = 1'b0;
  logic fabric_armed = 1'b0;
  int   unknowns = 0;

  always @(posedge core_clk)
    if (core_rst_n === 1'b1)
      core_armed <= 1'b1;

  always @(posedge fabric_clk)
    if (fabric_rst_n === 1'b1)
      fabric_armed <= 1'b1;

  task automatic report(string name, logic value, string domain);
    unknowns++;
    if (unknowns <= 20)
      $display("xprop: %s is %b at %0.3f ns (%s)", name, value, $realtime, domain);
  endtask

  always @(core_clk or s_axis_tready or m_axis_tvalid or m_axis_tlast)
    if (core_armed) begin
      if ($isunknown(s_axis_tready)) report("s_axis_tready", s_axis_tready, "core_clk");
      if ($isunknown(m_axis_tvalid)) report("m_axis_tvalid", m_axis_tvalid, "core_clk");
      if ($isunknown(m_axis_tlast)) report("m_axis_tlast", m_axis_tlast, "core_clk");
    end

  always @(fabric_clk or ahb_hreadyout or ahb_hresp or irq_frame)
    if (fabric_armed) begin
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout", ahb_hreadyout, "fabric_clk");
      if ($isunknown(ahb_hresp)) report("ahb_hresp", ahb_hresp, "fabric_clk");
      if ($isunknown(irq_frame)) report("irq_frame", irq_frame, "fabric_clk");
    end

  // data and response are taken mid-cycle, through the two-cycle error response too
  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge fabric_clk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    @(posedge fabric_clk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    error = 1'b0;
    for (int wait_cycle = 0; wait_cycle < 4; wait_cycle++) begin
      @(negedge fabric_clk);
      error |= ahb_hresp === 1'b1;
      data = ahb_hrdata;
      if (ahb_hreadyout === 1'b1)
        break;
      @(posedge fabric_clk);
    end
    @(posedge fabric_clk);
  endtask

  task automatic reset(input bit core, input bit fabric);
    #1;
    if (core) core_rst_n = 1'b0;
    if (fabric) fabric_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    #1;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  initial begin
    logic [31:0] data;
    logic        error;

    // idle inputs, and both resets asserted before the first clock edge, from a state unknown everywhere
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    m_axis_tready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reset(1, 1);

    repeat (IDLE_CYCLES) @(posedge fabric_clk);
    ahb_read(12'h000, data, error);
    $display("xprop: ID reads %h%s", data, error ? ", error" : "");
    ahb_read(12'h008, data, error);
    $display("xprop: STATUS reads %h%s", data, error ? ", error" : "");
    ahb_read(12'h0f0, data, error);
    $display("xprop: unmapped 0x0f0 reads%s", error ? " an error" : " no error");
    repeat (IDLE_CYCLES) @(posedge fabric_clk);

    // each reset again on its own, with the other domain running
    reset(1, 0);
    repeat (IDLE_CYCLES) @(posedge fabric_clk);
    reset(0, 1);
    repeat (IDLE_CYCLES) @(posedge fabric_clk);
    ahb_read(12'h008, data, error);
    $display("xprop: STATUS reads %h%s", data, error ? ", error" : "");

    if (unknowns == 0) begin
      $display("xprop: PASS, control outputs known after every reset, %0.1f us simulated", $realtime / 1000.0);
      $finish;
    end else begin
      $display("xprop: FAIL, %0d unknown samples", unknowns);
      $fatal(1);
    end
  end

endmodule
