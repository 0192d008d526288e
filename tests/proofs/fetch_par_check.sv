module fetch_par_check #(
  parameter bit INVERTED = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [31:0]         cfg_lambda,
  input  logic [31:0]         cfg_floor,
  input  logic [31:0]         cfg_band_reset,

  input  logic                word_valid,
  input  logic [63:0]         word_data,
  input  logic [5:0]          word_index,
  input  logic                word_last,

  input  logic [127:0]        y_word,
  input  logic                gain_done,
  input  logic                gain_par,
  input  logic [3:0]          out_free,
  input  logic [1:0]          lane_out_valid,
  input  logic [1:0][31:0]    lane_out_re
);

  logic        band_avail, hist_req, hist_valid, pw_start, pw_done, busy, fetch_par;
  logic [3:0]  hist_idx;
  logic [31:0] lambda, floor, laml;

  history_ctrl u_history (
    .clk, .rst_n,
    .word_valid, .word_data, .word_index, .word_last,
    .word_written(), .read_band(), .read_frame_done(),
    .band_avail, .hist_req, .hist_valid, .hist_idx, .hist_data()
  );

  // core clock gate, a latch open while the clock is low as in the kit's cell
  logic band_clk, gate_open;

  always_latch
    if (!clk) gate_open = busy | band_avail | !rst_n;

  assign band_clk = clk & gate_open;

  power_weight u_power (
    .clk(band_clk), .rst_n,
    .start(pw_start), .y_word, .lambda, .floor,
    .done(pw_done), .laml
  );

  band_sequencer #(.LANES(2)) u_sequencer (
    .clk(band_clk), .rst_n,
    .cfg_lambda, .cfg_floor, .cfg_band_reset,
    .lambda, .floor,
    .band_avail, .hist_req, .frame_start(), .hist_valid, .hist_idx,
    .fetch_par, .pw_start, .pw_done,
    .sinv_start(), .gain_done, .gain_par,
    .out_free, .frame_done(), .busy, .hold_any(),
    .rd_px_valid(), .rd_px_bank(), .rd_px_addr(),
    .rd_pre_valid(), .rd_pre_bank(), .rd_pre_addr(),
    .wr_valid(), .wr_bank(), .wr_addr(),
    .a_src(), .a_bank(), .a_idx(), .a_neg_re(), .a_neg_im(), .a_ovr(), .a_one(),
    .b_src(), .b_par(), .b_idx(), .b_conj(),
    .pre_src(), .pre_bank(), .pre_par(), .pre_idx(), .pre_ovr(), .pre_one(),
    .sc_src(), .sc_par(),
    .issue_valid(), .issue_first(), .issue_last(), .issue_diag(),
    .lane_out_valid, .lane_out_re,
    .cap_u(), .cap_e(), .cap_k(), .cap_z(), .cap_par(), .cap_idx()
  );

  // the mutated register, on the sequencer's clock and reset: the survivor loads the band's parity on every
  // edge, and the inverted mutant, which tests the check, loads its complement
  logic mutant_par;

  always_ff @(posedge band_clk or negedge rst_n)
    if (!rst_n) mutant_par <= 1'b0;
    else mutant_par <= u_sequencer.fetch_band[0] ^ INVERTED;

  // every read of fetch_par: the vector registers take it with a history word or with lamL, the power unit
  // while it loads y (steps 0 to 3, also while it idles after a reset), and the sequencer at the end of a fetch
  logic par_read;
  assign par_read = hist_valid | pw_done | u_power.cyc <= 5'd3
                  | (u_sequencer.fetch_busy && u_sequencer.words == 4'd9 && u_sequencer.pw_seen);

  // the reset is held for two clock edges at first, so that every register has taken it before the check starts
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk)
    if (!rst_n && reset_edges != 2'd2) reset_edges <= reset_edges + 2'd1;

  always_comb begin
    if (reset_edges != 2'd2) assume (!rst_n);
    if (reset_edges == 2'd2 && rst_n && par_read) assert (fetch_par == mutant_par);
  end

  // Helper invariants, proved together with the check above by k-induction. They relate the fetch to the frame,
  // the slot count to the fetch count, and the history read pipeline to the words counted, so that the check is
  // inductive; none of them is assumed.
  logic [5:0] consumed, in_flight;
  logic [1:0] loaded_count;
  logic [3:0] words, before0, before1, before2;

  // slots 0 to 31 each take one loaded buffer; slot 32 takes none
  assign consumed     = !u_sequencer.started ? 6'd0
                      : u_sequencer.slot == 6'd32 ? 6'd32 : u_sequencer.slot + 6'd1;
  assign loaded_count = 2'(u_sequencer.loaded[0]) + 2'(u_sequencer.loaded[1]);

  // the words of the current fetch, oldest first: counted, hist_valid, tag_valid[2], [1], [0], then read_step
  assign words     = u_sequencer.words;
  assign before2   = words + 4'(hist_valid);
  assign before1   = before2 + 4'(u_history.tag_valid[2]);
  assign before0   = before1 + 4'(u_history.tag_valid[1]);
  assign in_flight = 6'(before0 + 4'(u_history.tag_valid[0]));

  always_comb
    if (reset_edges == 2'd2 && rst_n) begin
      // the fetch within the frame
      assert (!u_sequencer.fetch_busy || u_sequencer.frame_active);
      assert (!u_sequencer.fetch_busy || fetch_par == u_sequencer.fetch_band[0]);
      assert (!u_sequencer.fetch_busy || mutant_par == u_sequencer.fetch_band[0]);
      assert (!u_sequencer.fetch_busy || u_sequencer.fetch_band <= 6'd31);
      assert (u_sequencer.fetch_band <= 6'd32);
      assert (u_sequencer.slot <= 6'd32);
      assert (!u_sequencer.frame_done || (u_sequencer.fetch_band == 6'd0 && !u_sequencer.frame_active
                                          && !u_sequencer.fetch_busy && u_sequencer.loaded == 2'b00
                                          && u_sequencer.started && u_sequencer.slot == 6'd32));
      assert (u_sequencer.frame_active || u_sequencer.frame_done
              || (u_sequencer.fetch_band == 6'd0 && !u_sequencer.started && u_sequencer.slot == 6'd0));
      assert (u_sequencer.frame_done || consumed + 6'(loaded_count) <= u_sequencer.fetch_band);
      assert (!u_sequencer.frame_active || gate_open);

      // words counted and the power unit
      assert (words <= 4'd9);
      assert (u_sequencer.fetch_busy || (words == 4'd0 && !u_sequencer.pw_seen));
      assert (!u_power.active || (u_sequencer.fetch_busy && !u_sequencer.pw_seen && words == 4'd9
                                  && u_power.cyc <= 5'd18));
      assert (!u_power.done || (u_sequencer.fetch_busy && !u_sequencer.pw_seen && words == 4'd9));
      assert (!u_power.done || (!u_power.active && u_power.cyc == 5'd19));
      assert (!u_sequencer.pw_seen || (u_sequencer.fetch_busy && words == 4'd9 && !u_power.active
                                       && !u_power.done));
      assert (u_power.active || u_power.cyc == 5'd19
              || (u_power.cyc == 5'd0 && u_sequencer.fetch_band == 6'd0 && !fetch_par && !mutant_par
                  && !u_sequencer.pw_seen && !u_power.done && u_sequencer.loaded == 2'b00));

      // the history read and its pipeline
      assert (!u_sequencer.hist_req || (u_sequencer.fetch_busy && words == 4'd0 && in_flight == 6'd0
                                        && !u_history.read_active));
      assert (u_sequencer.fetch_busy || (in_flight == 6'd0 && !u_history.read_active));
      assert (!hist_valid || hist_idx == words);
      assert (!u_history.tag_valid[2] || u_history.tag_step[2] == before2);
      assert (!u_history.tag_valid[1] || u_history.tag_step[1] == before1);
      assert (!u_history.tag_valid[0] || u_history.tag_step[0] == before0);
      assert (!u_history.read_active || (u_history.read_step <= 4'd8
                                         && 6'(u_history.read_step) == in_flight && !u_sequencer.hist_req));
      assert (u_history.read_active || u_sequencer.hist_req || in_flight == 6'd9 || in_flight == 6'd0);
      assert (in_flight <= 6'd9);
      assert (in_flight != 6'd9 || !u_history.read_active);
      assert (words != 4'd9 || in_flight == 6'd9);
    end

endmodule
