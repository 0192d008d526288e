module handshake_crossing #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_clear,
  input  logic             src_load,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_idle,
  output logic             src_open,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_clear,
  output logic             dst_take,
  output logic [WIDTH-1:0] dst_data
);

  logic             running;
  logic             request;
  logic             acknowledge;
  logic             request_seen;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] transfer;

  // source side
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign src_idle = running & !request & !acknowledge_seen & !src_clear;
  assign src_open = request | acknowledge_seen;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (src_clear) begin
      request <= 1'b0;
    end else if (src_load && src_idle) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // the transfer register has no reset and loads only while no transfer is
  // open, so a reset on either side never changes it under a capture
  always_ff @(posedge src_clk) begin
    if (src_load && src_idle) begin
      transfer <= src_data;
    end
  end

  bit_sync u_acknowledge_sync (
    .clk(src_clk),
    .rst_n(src_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // destination side
  bit_sync u_request_sync (
    .clk(dst_clk),
    .rst_n(dst_rst_n),
    .d(request),
    .q(request_seen)
  );

  assign dst_take = request_seen & !acknowledge & !dst_clear;
  assign dst_data = transfer;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else if (dst_clear) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

endmodule
