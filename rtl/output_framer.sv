module output_framer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        z_valid,
  input  logic [63:0] z_data,
  output logic [3:0]  out_free,

  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [31:0] m_axis_tdata,
  input  logic        m_axis_tready
);

  // q1.15 conversion on the way in
  logic [31:0] z_word;

  fp_to_q15 u_real (
    .a(z_data[31:0]),
    .y(z_word[15:0])
  );

  fp_to_q15 u_imag (
    .a(z_data[63:32]),
    .y(z_word[31:16])
  );

  // eight words, the output register included
  logic [31:0] store [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  stored;
  logic [5:0]  beat;
  logic        pop;
  logic [3:0]  stored_next;
  logic        out_valid_next;

  assign pop = (stored != 4'd0) & (!m_axis_tvalid | m_axis_tready);
  assign stored_next = stored + {3'd0, z_valid} - {3'd0, pop};
  assign out_valid_next = pop | (m_axis_tvalid & !m_axis_tready);

  assign out_free = 4'd8 - stored - {3'd0, m_axis_tvalid};

  always_ff @(posedge clk) begin
    if (z_valid) begin
      store[write_pointer] <= z_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      stored <= 4'd0;
      beat <= 6'd0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tdata <= 32'd0;
    end else begin
      stored <= stored_next;
      m_axis_tvalid <= out_valid_next;
      if (z_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
        beat <= beat + 6'd1;
        m_axis_tdata <= store[read_pointer];
        m_axis_tlast <= (beat == 6'd63);
      end
    end
  end

endmodule
