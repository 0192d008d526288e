module history_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         word_valid,
  input  logic [63:0]  word_data,
  input  logic [5:0]   word_index,
  input  logic         word_last,
  output logic         word_written,

  output logic [4:0]   read_band,
  output logic         read_frame_done,

  output logic         band_avail,
  input  logic         hist_req,
  output logic         hist_valid,
  output logic [3:0]   hist_idx,
  output logic [127:0] hist_data
);

  function automatic logic [2:0] slot_after(input logic [2:0] slot);
    slot_after = (slot == 3'd5) ? 3'd0 : slot + 3'd1;
  endfunction

  function automatic logic [2:0] slot_before(input logic [2:0] slot, input logic [2:0] frames);
    slot_before = (slot >= frames) ? slot - frames : slot + 3'd6 - frames;
  endfunction

  // reads go to the bank on even cycles and writes on odd cycles
  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // bank request registers
  logic        bank_enable;
  logic        bank_write;
  logic [8:0]  bank_address;
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata;

  sram_512x64 u_hist (
    .clk(clk),
    .en(bank_enable),
    .we(bank_write),
    .addr(bank_address),
    .wdata(bank_wdata),
    .rdata(bank_rdata)
  );

  // write queue, two words deep (the framer keeps at most two outstanding)
  logic [1:0]  queue_count;
  logic [63:0] queue_data [2];
  logic [5:0]  queue_index [2];
  logic        queue_last [2];
  logic        write_go;
  logic [63:0] write_data;
  logic [5:0]  write_index;
  logic        write_last;

  assign write_go = !phase & ((queue_count != 2'd0) | word_valid);
  assign word_written = write_go;
  assign write_data = (queue_count != 2'd0) ? queue_data[0] : word_data;
  assign write_index = (queue_count != 2'd0) ? queue_index[0] : word_index;
  assign write_last = (queue_count != 2'd0) ? queue_last[0] : word_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, word_valid} - {1'b0, write_go};
    end
  end

  always_ff @(posedge clk) begin
    if (write_go && queue_count == 2'd2) begin
      queue_data[0] <= queue_data[1];
      queue_index[0] <= queue_index[1];
      queue_last[0] <= queue_last[1];
    end
    if (word_valid) begin
      if ((write_go && queue_count == 2'd1) || (!write_go && queue_count == 2'd0)) begin
        queue_data[0] <= word_data;
        queue_index[0] <= word_index;
        queue_last[0] <= word_last;
      end
      if ((write_go && queue_count == 2'd2) || (!write_go && queue_count == 2'd1)) begin
        queue_data[1] <= word_data;
        queue_index[1] <= word_index;
        queue_last[1] <= word_last;
      end
    end
  end

  // frame being written, and the length of every frame held
  logic [2:0] write_slot;
  logic [6:0] write_words;
  logic       write_ended;
  logic [6:0] slot_words [6];
  logic [2:0] write_slot_now;

  assign write_slot_now = (write_index == 6'd0) ? slot_after(write_slot) : write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 3'd5;
      write_words <= 7'd0;
      write_ended <= 1'b0;
      for (int i = 0; i < 6; i++) begin
        slot_words[i] <= 7'd0;
      end
    end else if (write_go) begin
      if (write_index == 6'd0) begin
        slot_words[write_slot] <= write_words;
      end
      write_slot <= write_slot_now;
      write_words <= {1'b0, write_index} + 7'd1;
      write_ended <= write_last;
    end
  end

  // frame and band the core takes next
  logic [2:0] proc_slot;
  logic [4:0] proc_band;
  logic [2:0] proc_age;
  logic       read_active;
  logic [3:0] read_step;
  logic       read_go;
  logic       read_finish;
  logic       band_present;
  logic [6:0] band_words;

  assign read_band = proc_band;
  assign band_words = {1'b0, proc_band, 1'b0} + 7'd2;

  always_comb begin
    if (proc_slot == write_slot) begin
      band_present = write_ended | (write_words >= band_words);
    end else if (proc_slot == slot_after(write_slot)) begin
      band_present = 1'b0;
    end else begin
      band_present = 1'b1;
    end
  end

  assign band_avail = !read_active & band_present;
  assign read_go = phase & read_active;
  assign read_finish = read_go & (read_step == 4'd8);
  assign read_frame_done = read_finish & (proc_band == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proc_slot <= 3'd0;
      proc_band <= 5'd0;
      proc_age <= 3'd0;
      read_active <= 1'b0;
      read_step <= 4'd0;
    end else begin
      if (hist_req && band_avail) begin
        read_active <= 1'b1;
        read_step <= 4'd0;
      end else if (read_finish) begin
        read_active <= 1'b0;
      end else if (read_go) begin
        read_step <= read_step + 4'd1;
      end
      if (read_finish) begin
        proc_band <= proc_band + 5'd1;
      end
      if (read_frame_done) begin
        proc_slot <= slot_after(proc_slot);
        if (proc_age != 3'd5) begin
          proc_age <= proc_age + 3'd1;
        end
      end
    end
  end

  // steps 0 to 7 read x of frame t-2-k (k = step/2, pair = step%2) and step 8
  // reads pair 0 of frame t; frames from before the core reset and words past
  // the end of a short frame read as zero
  logic [2:0] step_delay;
  logic [2:0] step_slot;
  logic [5:0] step_word;
  logic       step_zero;
  logic [6:0] frame_words;

  assign step_delay = read_step[3] ? 3'd0 : 3'd2 + {1'b0, read_step[2:1]};
  assign step_slot = slot_before(proc_slot, step_delay);
  assign step_word = {proc_band, read_step[0] & !read_step[3]};
  assign frame_words = (read_step[3] && proc_slot == write_slot) ? write_words : slot_words[step_slot];
  assign step_zero = (proc_age < step_delay) | ({1'b0, step_word} >= frame_words);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      bank_enable <= write_go | read_go;
      bank_write <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      bank_address <= {write_slot_now, write_index};
      bank_wdata <= write_data;
    end else if (read_go) begin
      bank_address <= {step_slot, step_word};
    end
  end

  // read pipeline, two cycles through the bank
  logic [2:0] tag_valid;
  logic [3:0] tag_step [3];
  logic [2:0] tag_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 3'd0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_go};
    end
  end

  always_ff @(posedge clk) begin
    tag_step[0] <= read_step;
    tag_step[1] <= tag_step[0];
    tag_step[2] <= tag_step[1];
    tag_zero <= {tag_zero[1:0], step_zero};
  end

  logic [63:0]  sample_word;
  logic [127:0] sample_float;

  assign sample_word = tag_zero[2] ? 64'd0 : bank_rdata;

  for (genvar part = 0; part < 4; part++) begin : g_convert
    fp_from_q15 u_convert (
      .a(sample_word[16*part +: 16]),
      .y(sample_float[32*part +: 32])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_valid <= 1'b0;
    end else begin
      hist_valid <= tag_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[2]) begin
      hist_idx <= tag_step[2];
      hist_data <= sample_float;
    end
  end

endmodule
