// ahb-lite master, one transfer at a time

task automatic ahb_idle();
  ahb_hsel <= 1'b0;
  ahb_htrans <= 2'b00;
  ahb_hwrite <= 1'b0;
endtask

task automatic ahb_access(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit error);
  ahb_hsel <= 1'b1;
  ahb_haddr <= addr;
  ahb_htrans <= 2'b10;
  ahb_hwrite <= write;
  ahb_hsize <= size;
  @(posedge fabric_clk);
  #0.5;
  ahb_idle();
  ahb_hwdata <= write ? wdata : 32'hDEAD_BEEF;
  @(negedge fabric_clk);
  error = !ahb_hreadyout;
  if (error) begin
    check(ahb_hresp, "HRESP high in the first error cycle");
    @(negedge fabric_clk);
    check(ahb_hreadyout && ahb_hresp, "HREADYOUT and HRESP high in the second error cycle");
  end else begin
    check(!ahb_hresp, "HRESP low on OKAY");
  end
  rdata = ahb_hrdata;
  @(posedge fabric_clk);
  #0.5;
endtask

task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
  logic [31:0] unused;
  bit error;
  ahb_access(addr, 1'b1, value, 3'b010, unused, error);
  check(!error, $sformatf("write %03x OKAY", addr));
endtask

task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
  bit error;
  ahb_access(addr, 1'b0, 32'd0, 3'b010, value, error);
  check(!error, $sformatf("read %03x OKAY", addr));
endtask

task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
  logic [31:0] value;
  reg_read(addr, value);
  check(value == expected, $sformatf("%s: read %03x = %08x, expected %08x", what, addr, value, expected));
endtask

// read of a register in the data phase of its write
task automatic reg_write_read(input logic [11:0] addr, input logic [31:0] value, output logic [31:0] readback);
  ahb_hsel <= 1'b1;
  ahb_haddr <= addr;
  ahb_htrans <= 2'b10;
  ahb_hwrite <= 1'b1;
  ahb_hsize <= 3'b010;
  @(posedge fabric_clk);
  #0.5;
  ahb_hwdata <= value;
  ahb_hwrite <= 1'b0;
  @(posedge fabric_clk);
  #0.5;
  ahb_idle();
  @(negedge fabric_clk);
  readback = ahb_hrdata;
  @(posedge fabric_clk);
  #0.5;
endtask

task automatic wait_config(input string what);
  logic [31:0] value;
  int tries;
  tries = 0;
  value = 32'h20;
  while (value[5] && tries < 100) begin
    reg_read(STATUS, value);
    tries++;
  end
  check(!value[5], $sformatf("%s: CFG_PENDING clears", what));
endtask

task automatic fabric_reset(input int cycles);
  @(posedge fabric_clk);
  #0.2;
  fabric_rst_n <= 1'b0;
  ahb_idle();
  repeat (cycles) @(posedge fabric_clk);
  #0.2;
  fabric_rst_n <= 1'b1;
endtask
