module rtmr_lane #(
  parameter int ELASTIC_DEPTH = 48
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_data,
  output logic [31:0] tx_data,
  output logic        tx_idle,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [45:0] core_rx_word,
  output logic [3:0]  core_rx_lane,
  output logic        core_rx_idle,
  output logic        core_wake,
  input  logic [45:0] core_tx_word,
  input  logic [3:0]  core_tx_lane,
  input  logic        core_link_idle,
  input  logic        core_training,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [2:0]  skp_fill,
  input  logic        skp_add,
  input  logic        skp_drop,
  input  logic        skp_start,
  input  logic        skp_stop,
  input  logic        skp_gate_en,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  import rtmr_pkg::*;

  // chains are stitched after placement
  assign scan_out = 4'h0;

  // clock roots
  logic rx_clk_root;
  logic core_clk_free;
  logic core_clk_gated;
  logic tx_clk_free;
  logic tx_clk_gated;
  logic ring_clk_root;
  logic core_gate_enable;
  logic tx_gate_enable;

  rtmr_clock_mux u_rx_clock_mux (
    .clk(rx_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(rx_clk_root)
  );

  rtmr_clock_mux u_core_clock_mux (
    .clk(core_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(core_clk_free)
  );

  rtmr_clock_gate u_core_clock_gate (
    .clk(core_clk_free),
    .enable(core_gate_enable),
    .test_enable(scan_mode),
    .gated_clk(core_clk_gated)
  );

  rtmr_clock_mux u_tx_clock_mux (
    .clk(tx_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(tx_clk_free)
  );

  rtmr_clock_gate u_tx_clock_gate (
    .clk(tx_clk_free),
    .enable(tx_gate_enable),
    .test_enable(scan_mode),
    .gated_clk(tx_clk_gated)
  );

  rtmr_clock_mux u_ring_clock_mux (
    .clk(ring_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(ring_clk_root)
  );

  // resets
  logic rx_reset_n;
  logic core_reset_n;
  logic tx_reset_n;
  logic ring_reset_n;

  rtmr_reset_sync u_rx_reset_sync (
    .clk(rx_clk_root),
    .rst_in_n(rx_rst_n),
    .rst_out_n(rx_reset_n)
  );

  always_ff @(posedge core_clk_free) begin
    core_reset_n <= core_rst_n;
  end

  always_ff @(posedge tx_clk_free) begin
    tx_reset_n <= tx_rst_n;
  end

  always_ff @(posedge ring_clk_root) begin
    ring_reset_n <= ring_rst_n;
  end

  // core input registers on the ungated clock
  logic       link_idle;
  logic       training;
  logic [2:0] tx_lane;

  always_ff @(posedge core_clk_free) begin
    tx_lane <= core_tx_lane[2:0];
    if (!core_reset_n) begin
      link_idle <= 1'b1;
      training <= 1'b0;
    end else begin
      link_idle <= core_link_idle;
      training <= core_training;
    end
  end

  // transmit word input register, without start and the error bits other than the malformed
  // flag, which the transmit side does not use
  logic        tx_word_valid;
  logic [31:0] tx_word_data;
  logic [1:0]  tx_word_sync;
  logic [2:0]  tx_word_kind;
  logic [2:0]  tx_word_index;
  logic        tx_word_malformed;

  always_ff @(posedge core_clk_gated) begin
    tx_word_data <= core_tx_word[W_SYNC_LSB-1:W_DATA_LSB];
    tx_word_sync <= core_tx_word[W_START-1:W_SYNC_LSB];
    tx_word_kind <= core_tx_word[W_INDEX_LSB-1:W_KIND_LSB];
    tx_word_index <= core_tx_word[W_ERROR_LSB-1:W_INDEX_LSB];
    tx_word_malformed <= core_tx_word[W_ERROR_LSB + ERR_ORDERED_SET];
    if (!core_reset_n) begin
      tx_word_valid <= 1'b0;
    end else begin
      tx_word_valid <= core_tx_word[W_VALID];
    end
  end

  // transmit control input registers
  logic skp_gate_enable;
  logic skp_add_request;
  logic skp_drop_request;
  logic skp_start_request;
  logic skp_stop_request;

  always_ff @(posedge tx_clk_free) begin
    if (!tx_reset_n) begin
      skp_gate_enable <= 1'b0;
    end else begin
      skp_gate_enable <= skp_gate_en;
    end
  end

  always_ff @(posedge tx_clk_gated) begin
    if (!tx_reset_n) begin
      skp_add_request <= 1'b0;
      skp_drop_request <= 1'b0;
      skp_start_request <= 1'b0;
      skp_stop_request <= 1'b0;
    end else begin
      skp_add_request <= skp_add;
      skp_drop_request <= skp_drop;
      skp_start_request <= skp_start;
      skp_stop_request <= skp_stop;
    end
  end

  // ring station and configuration
  logic       rx_config_valid;
  logic [2:0] rx_lane_number;
  logic       rx_polarity_invert;
  logic       rx_polarity_auto;
  logic       rx_polarity_write;
  logic       rx_block_lock;
  logic       rx_polarity_inverted;
  logic       rx_header_error;

  lane_ring_station u_ring_station (
    .ring_clk(ring_clk_root),
    .ring_reset_n(ring_reset_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .rx_clk(rx_clk_root),
    .rx_reset_n(rx_reset_n),
    .rx_pin_rst_n(rx_rst_n),
    .rx_config_valid(rx_config_valid),
    .rx_lane_number(rx_lane_number),
    .rx_polarity_invert(rx_polarity_invert),
    .rx_polarity_auto(rx_polarity_auto),
    .rx_polarity_write(rx_polarity_write),
    .rx_block_lock(rx_block_lock),
    .rx_polarity_inverted(rx_polarity_inverted),
    .rx_header_error(rx_header_error),
    .core_clk(core_clk_free),
    .core_reset_n(core_reset_n),
    .core_lane_number(core_rx_lane)
  );

  // receive chain
  logic        rx_training;
  logic [31:0] corrected_data;
  logic        aligned_valid;
  logic [31:0] aligned_data;
  logic [1:0]  aligned_sync;
  logic        aligned_start;
  logic [2:0]  aligned_index;
  logic        aligned_lost;
  logic        check_start;
  logic        check_malformed;
  logic        reseed;
  logic        lock_block;
  logic        lock_block_lost;
  logic        plain_valid;
  logic [31:0] plain_data;
  logic [1:0]  plain_sync;
  logic        plain_start;
  logic [2:0]  plain_index;
  logic [2:0]  plain_kind;
  logic        plain_lost;
  logic [45:0] lane_word;
  logic        rx_read_enable;
  logic        rx_empty;

  rtmr_sync u_training_sync (
    .clk(rx_clk_root),
    .d(training),
    .q(rx_training)
  );

  lane_rx_polarity u_rx_polarity (
    .rx_clk(rx_clk_root),
    .rx_rst_n(rx_reset_n),
    .config_valid(rx_config_valid),
    .polarity_invert(rx_polarity_invert),
    .polarity_auto(rx_polarity_auto),
    .polarity_write(rx_polarity_write),
    .training(rx_training),
    .rx_data(rx_data),
    .aligned_valid(aligned_valid),
    .aligned_start(aligned_start),
    .aligned_sync(aligned_sync),
    .aligned_symbol(aligned_data[7:0]),
    .corrected_data(corrected_data),
    .polarity_inverted(rx_polarity_inverted)
  );

  lane_rx_align u_rx_align (
    .rx_clk(rx_clk_root),
    .rx_rst_n(rx_reset_n),
    .config_valid(rx_config_valid),
    .corrected_data(corrected_data),
    .aligned_valid(aligned_valid),
    .aligned_data(aligned_data),
    .aligned_sync(aligned_sync),
    .aligned_start(aligned_start),
    .aligned_index(aligned_index),
    .aligned_lost(aligned_lost),
    .check_start(check_start),
    .check_malformed(check_malformed),
    .reseed(reseed),
    .lock_block(lock_block),
    .lock_block_lost(lock_block_lost),
    .block_lock(rx_block_lock),
    .header_error(rx_header_error)
  );

  lane_rx_descramble u_rx_descramble (
    .rx_clk(rx_clk_root),
    .rx_rst_n(rx_reset_n),
    .config_valid(rx_config_valid),
    .lane_number(rx_lane_number),
    .reseed(reseed),
    .aligned_valid(aligned_valid),
    .aligned_data(aligned_data),
    .aligned_sync(aligned_sync),
    .aligned_start(aligned_start),
    .aligned_index(aligned_index),
    .aligned_lost(aligned_lost),
    .plain_valid(plain_valid),
    .plain_data(plain_data),
    .plain_sync(plain_sync),
    .plain_start(plain_start),
    .plain_index(plain_index),
    .plain_kind(plain_kind),
    .plain_lost(plain_lost)
  );

  lane_rx_parse u_rx_parse (
    .rx_clk(rx_clk_root),
    .rx_rst_n(rx_reset_n),
    .config_valid(rx_config_valid),
    .check_start(check_start),
    .check_malformed(check_malformed),
    .aligned_valid(aligned_valid),
    .plain_valid(plain_valid),
    .plain_data(plain_data),
    .plain_sync(plain_sync),
    .plain_start(plain_start),
    .plain_index(plain_index),
    .plain_kind(plain_kind),
    .plain_lost(plain_lost),
    .lock_block(lock_block),
    .lock_block_lost(lock_block_lost),
    .lane_word(lane_word)
  );

  lane_rx_elastic #(.ELASTIC_DEPTH(ELASTIC_DEPTH)) u_rx_elastic (
    .rx_clk(rx_clk_root),
    .rx_rst_n(rx_reset_n),
    .rx_pin_rst_n(rx_rst_n),
    .lane_word(lane_word),
    .core_clk(core_clk_gated),
    .core_rst_n(core_reset_n),
    .read_enable(rx_read_enable),
    .core_rx_word(core_rx_word),
    .peer_reset(),
    .empty(rx_empty)
  );

  // idle control
  logic tx_write_hold;

  lane_idle_control u_idle_control (
    .rx_clk(rx_clk_root),
    .rx_reset_n(rx_reset_n),
    .rx_pin_rst_n(rx_rst_n),
    .rx_word_valid(lane_word[W_VALID]),
    .core_clk(core_clk_free),
    .core_reset_n(core_reset_n),
    .link_idle(link_idle),
    .rx_empty(rx_empty),
    .tx_word_valid(tx_word_valid),
    .tx_write_hold(tx_write_hold),
    .gate_enable(core_gate_enable),
    .read_enable(rx_read_enable),
    .wake(core_wake),
    .rx_idle(core_rx_idle)
  );

  // transmit chain
  logic        tx_read_hold;
  logic [2:0]  fill_flags;
  logic        advance;
  logic        buffer_valid;
  logic [31:0] buffer_data;
  logic [1:0]  buffer_sync;
  logic        buffer_start;
  logic        buffer_skp;
  logic        buffer_reseed;
  logic        buffer_scramble_low;
  logic        buffer_scramble_high;
  logic        scrambled_valid;
  logic [31:0] scrambled_data;
  logic [1:0]  scrambled_sync;
  logic        scrambled_start;

  assign tx_gate_enable = skp_gate_enable || !tx_reset_n || tx_read_hold;

  lane_tx_elastic #(.ELASTIC_DEPTH(ELASTIC_DEPTH)) u_tx_elastic (
    .core_clk_free(core_clk_free),
    .core_clk(core_clk_gated),
    .core_reset_n(core_reset_n),
    .write_valid(tx_word_valid),
    .write_data(tx_word_data),
    .write_sync(tx_word_sync),
    .write_kind(tx_word_kind),
    .write_index(tx_word_index),
    .write_malformed(tx_word_malformed),
    .write_hold(tx_write_hold),
    .tx_clk_free(tx_clk_free),
    .tx_clk(tx_clk_gated),
    .tx_reset_n(tx_reset_n),
    .skp_add(skp_add_request),
    .skp_drop(skp_drop_request),
    .skp_start(skp_start_request),
    .skp_stop(skp_stop_request),
    .advance(advance),
    .read_hold(tx_read_hold),
    .fill_flags(fill_flags),
    .word_valid(buffer_valid),
    .word_data(buffer_data),
    .word_sync(buffer_sync),
    .word_start(buffer_start),
    .word_skp(buffer_skp),
    .word_reseed(buffer_reseed),
    .word_scramble_low(buffer_scramble_low),
    .word_scramble_high(buffer_scramble_high)
  );

  // fill flag output register
  always_ff @(posedge tx_clk_gated) begin
    if (!tx_reset_n) begin
      skp_fill <= 3'b110;
    end else begin
      skp_fill <= fill_flags;
    end
  end

  // the seed lane is quasi-static and is taken once two samples in a row agree
  logic [2:0] tx_lane_seen;
  logic [2:0] tx_lane_last;
  logic [2:0] seed_lane;

  rtmr_sync #(.WIDTH(3)) u_tx_lane_sync (
    .clk(tx_clk_gated),
    .d(tx_lane),
    .q(tx_lane_seen)
  );

  // The word crosses as plain binary. A bit that resolves late shows a mixed number for one
  // sample, which the agreement never takes, so a change reaches seed_lane within five tx_clk
  // edges (two synchronizer stages, the agreement and seed registers, and a late first stage)
  // and a load in that time takes the old or the new number. Each load, at a start (in the edge
  // before the first word) and at every reseed, must take a number that the word held in one of
  // the five edges before it. Both wait for seven edges out of reset, because before the reset
  // has acted a simulation may start the registers at any value.
  a_tx_lane_seed_at_start: assert property (@(posedge tx_clk_gated) disable iff (!tx_reset_n)
    $past(tx_reset_n, 7) && buffer_valid && !$past(buffer_valid) |->
      $past(seed_lane, 1) == $past(tx_lane, 2) || $past(seed_lane, 1) == $past(tx_lane, 3) ||
      $past(seed_lane, 1) == $past(tx_lane, 4) || $past(seed_lane, 1) == $past(tx_lane, 5) ||
      $past(seed_lane, 1) == $past(tx_lane, 6));

  a_tx_lane_seed_at_reseed: assert property (@(posedge tx_clk_gated) disable iff (!tx_reset_n)
    $past(tx_reset_n, 7) && buffer_valid && advance && buffer_reseed |->
      seed_lane == $past(tx_lane, 1) || seed_lane == $past(tx_lane, 2) ||
      seed_lane == $past(tx_lane, 3) || seed_lane == $past(tx_lane, 4) ||
      seed_lane == $past(tx_lane, 5));

  always_ff @(posedge tx_clk_gated) begin
    tx_lane_last <= tx_lane_seen;
    if (tx_lane_seen == tx_lane_last) begin
      seed_lane <= tx_lane_seen;
    end
  end

  lane_tx_scramble u_tx_scramble (
    .tx_clk(tx_clk_gated),
    .tx_reset_n(tx_reset_n),
    .advance(advance),
    .lane_number(seed_lane),
    .in_valid(buffer_valid),
    .in_data(buffer_data),
    .in_sync(buffer_sync),
    .in_start(buffer_start),
    .in_skp(buffer_skp),
    .in_reseed(buffer_reseed),
    .in_scramble_low(buffer_scramble_low),
    .in_scramble_high(buffer_scramble_high),
    .out_valid(scrambled_valid),
    .out_data(scrambled_data),
    .out_sync(scrambled_sync),
    .out_start(scrambled_start)
  );

  lane_tx_serialize u_tx_serialize (
    .tx_clk(tx_clk_gated),
    .tx_reset_n(tx_reset_n),
    .in_valid(scrambled_valid),
    .in_data(scrambled_data),
    .in_sync(scrambled_sync),
    .in_start(scrambled_start),
    .advance(advance),
    .tx_data(tx_data),
    .tx_idle(tx_idle)
  );

endmodule
