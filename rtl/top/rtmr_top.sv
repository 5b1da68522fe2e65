module rtmr_top
  import rtmr_pkg::*;
(
  input  logic        rx_clk_0,
  input  logic        rx_clk_1,
  input  logic        rx_clk_2,
  input  logic        rx_clk_3,
  input  logic        rx_clk_4,
  input  logic        rx_clk_5,
  input  logic        rx_clk_6,
  input  logic        rx_clk_7,
  input  logic        rx_rst_n_0,
  input  logic        rx_rst_n_1,
  input  logic        rx_rst_n_2,
  input  logic        rx_rst_n_3,
  input  logic        rx_rst_n_4,
  input  logic        rx_rst_n_5,
  input  logic        rx_rst_n_6,
  input  logic        rx_rst_n_7,
  input  logic [31:0] rx_data_0,
  input  logic [31:0] rx_data_1,
  input  logic [31:0] rx_data_2,
  input  logic [31:0] rx_data_3,
  input  logic [31:0] rx_data_4,
  input  logic [31:0] rx_data_5,
  input  logic [31:0] rx_data_6,
  input  logic [31:0] rx_data_7,
  output logic [31:0] tx_data_0,
  output logic [31:0] tx_data_1,
  output logic [31:0] tx_data_2,
  output logic [31:0] tx_data_3,
  output logic [31:0] tx_data_4,
  output logic [31:0] tx_data_5,
  output logic [31:0] tx_data_6,
  output logic [31:0] tx_data_7,
  output logic        tx_idle_0,
  output logic        tx_idle_1,
  output logic        tx_idle_2,
  output logic        tx_idle_3,
  output logic        tx_idle_4,
  output logic        tx_idle_5,
  output logic        tx_idle_6,
  output logic        tx_idle_7,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [7:0]  mgmt_link_idle,
  output logic [7:0]  mgmt_link_training,
  output logic [23:0] mgmt_link_rate,
  output logic [15:0] mgmt_eq_phase,
  output logic [7:0]  mgmt_lane_lock,
  output logic [7:0]  mgmt_skew_error,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);


  localparam int CORE_CONFIG_BITS = 1 + 64 + 16 + 8;
  localparam logic [CORE_CONFIG_BITS-1:0] CORE_CONFIG_RESET = {1'b1, 64'h8040_2010_0804_0201, 16'hFFFF, 8'hFF};

  // field groups of the core offer: the link map, whose write re-forms every link, and CONTROL
  localparam logic [1:0][CORE_CONFIG_BITS-1:0] CORE_CONFIG_FIELDS = {{1'b1, {(CORE_CONFIG_BITS - 1){1'b0}}}, {1'b0, {(CORE_CONFIG_BITS - 1){1'b1}}}};

  logic                      core_central_clk;
  logic                      tx_central_clk;
  logic                      ring_central_clk;
  logic [7:0]                core_lane_clk;

  logic [7:0]                lane_core_rst_n;
  logic [7:0]                core_branch_rst_n;
  logic                      core_central_rst_n;
  logic [7:0]                lane_tx_rst_n;
  logic                      tx_central_rst_n;
  logic [7:0]                lane_ring_rst_n;
  logic                      ring_central_rst_n;

  logic [7:0][WORD_BITS-1:0] lane_rx_word;
  logic [7:0][3:0]           lane_rx_number;
  logic [7:0]                lane_rx_idle;
  logic [7:0]                lane_wake;
  logic [7:0][WORD_BITS-1:0] lane_tx_word;
  logic [7:0][3:0]           lane_tx_number;
  logic [7:0]                lane_link_idle;
  logic [7:0]                lane_training;
  logic [7:0][2:0]           lane_skp_fill;
  logic [7:0]                lane_skp_add;
  logic [7:0]                lane_skp_drop;
  logic [7:0]                lane_skp_start;
  logic [7:0]                lane_skp_stop;
  logic [7:0]                lane_skp_gate_en;
  logic [8:0][7:0]           ring_chain_data;
  logic [8:0]                ring_chain_frame;
  logic [7:0]                ring_station_data;
  logic                      ring_station_frame;

  logic [7:0]                idle_seen;
  logic [7:0]                lane_pending;
  logic [7:0]                lane_quiet;
  logic [7:0]                lane_ended;
  logic [7:0]                lane_suspect;
  logic [7:0]                reset_since_end;
  logic [7:0]                idle_last;
  logic [7:0]                asleep;
  logic [7:0]                lane_event;
  logic [7:0]                link_stop_request;
  logic [7:0]                link_reform;
  logic [7:0][4:0]           stop_delay;
  logic [7:0]                lane_blank;
  logic [7:0][1:0]           idle_delay;
  logic [7:0]                idle_blank;
  logic [7:0]                lane_branch_busy;
  logic [7:0]                lane_read_busy;
  logic [7:0]                lane_tx_busy;
  logic [7:0]                lane_destination_valid;
  logic [7:0]                link_skp_keep;
  logic [7:0]                lane_skp_keep;
  logic [7:0]                core_stop_toggle;
  logic [7:0]                tx_stop_toggle;
  logic [7:0]                tx_stop_seen;
  logic [7:0]                tx_stop_last;
  logic [7:0]                tx_stopped;
  logic                      tx_running_seen;
  logic [7:0]                wake_seen;
  logic [7:0]                lane_available;
  logic [7:0]                lane_at_marker;
  logic [7:0]                lane_at_wild;
  logic [7:0]                lane_full;
  logic [7:0]                lane_missed;
  logic [7:0]                lane_overrun;
  logic [7:0]                lane_dropped;
  logic [7:0]                lane_lock;
  logic [7:0]                lane_joined;
  logic [7:0]                lane_drop;
  logic [7:0]                lane_read;
  logic [7:0]                lane_push;
  logic [7:0]                lane_discard;
  logic [7:0]                keep_available;
  logic [7:0]                keep_at_marker;
  logic [7:0]                keep_at_wild;
  logic [7:0]                keep_full;
  logic [7:0]                step_available;
  logic [7:0]                step_at_marker;
  logic [7:0]                step_at_wild;
  logic [7:0]                step_full;
  logic [7:0]                read_next;
  logic [7:0]                joined_next;
  logic [7:0]                drop_next;
  logic [7:0][WORD_BITS-1:0] source_word;
  logic [7:0][WORD_BITS-1:0] destination_word;
  logic [7:0][3:0]           destination_lane_number;
  logic [7:0][7:0]           link_read;
  logic [7:0][7:0]           link_joined;
  logic [7:0][7:0]           link_drop;

  logic [7:0]                link_valid;
  logic [7:0][7:0]           member;
  logic [7:0]                lane_assigned;
  logic [7:0]                transmit_idle;
  logic [7:0]                link_active;
  logic [7:0]                link_idle;
  logic [7:0]                link_training;
  logic [7:0][2:0]           link_rate;
  logic [7:0][1:0]           link_eq_phase;
  logic [7:0]                link_skew_error;

  logic [7:0]                ring_receive_assigned;
  logic [7:0][1:0]           ring_receive_width;
  logic [7:0][7:0]           ring_transmit_select;
  logic [7:0][1:0]           ring_transmit_width;
  logic                      ring_rewrite_enable;
  logic                      ring_map_write;
  logic                      ring_control_write;
  logic [CORE_CONFIG_BITS-1:0] core_config_hold;
  logic [1:0]                core_config_hold_marks;
  logic                      core_config_request;
  logic                      core_config_acknowledge;
  logic [CORE_CONFIG_BITS-1:0] core_config;
  logic                      core_config_loaded;
  logic                      core_config_changed;
  logic [15:0]               tx_config_hold;
  logic                      tx_config_hold_marks;
  logic                      tx_config_request;
  logic                      tx_config_acknowledge;
  logic [7:0][1:0]           tx_group_width;
  logic                      tx_config_loaded;
  logic                      tx_config_changed;
  logic [7:0]                core_receive_assigned;
  logic [7:0][1:0]           core_receive_width;
  logic [7:0][7:0]           core_transmit_select;
  logic                      core_rewrite_enable;

  logic [7:0][7:0]           status;
  logic [7:0][7:0]           status_hold;
  logic                      status_request;
  logic                      status_acknowledge;
  logic [7:0][7:0]           ring_status;
  logic                      status_core_rst_n;
  logic                      status_take_rst_n;

  // central clocks
  rtmr_clock_mux u_core_mux (
    .clk(core_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(core_central_clk)
  );

  rtmr_clock_mux u_tx_mux (
    .clk(tx_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(tx_central_clk)
  );

  rtmr_clock_mux u_ring_mux (
    .clk(ring_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(ring_central_clk)
  );

  // resets
  top_reset_pipe u_core_reset (
    .clk(core_central_clk),
    .rst_in_n(core_rst_n),
    .lane_rst_n(lane_core_rst_n),
    .branch_rst_n(core_branch_rst_n),
    .central_rst_n(core_central_rst_n)
  );

  top_reset_pipe u_tx_reset (
    .clk(tx_central_clk),
    .rst_in_n(tx_rst_n),
    .lane_rst_n(lane_tx_rst_n),
    .branch_rst_n(),
    .central_rst_n(tx_central_rst_n)
  );

  top_reset_pipe u_ring_reset (
    .clk(ring_central_clk),
    .rst_in_n(ring_rst_n),
    .lane_rst_n(lane_ring_rst_n),
    .branch_rst_n(),
    .central_rst_n(ring_central_rst_n)
  );

  // Per-lane core branches: a lane's wake opens its branch, link idle closes it. The branch
  // also runs until the deskew has seen no word for seven cycles, so that the lane's lock status
  // falls before its clock stops, and while a word is on its way from the deskew read to the
  // top output register, because a valid word held there by the stopped clock would be written
  // into the transmit buffer in every cycle in which the lane's own gate is open.
  assign lane_branch_busy = lane_read_busy | lane_tx_busy | lane_destination_valid;

  for (genvar lane = 0; lane < 8; lane++) begin : g_branch
    top_clock_branch u_core_branch (
      .clk(core_clk),
      .scan_clk(scan_clk),
      .scan_mode(scan_mode),
      .rst_n(lane_core_rst_n[lane]),
      .enable_request(!lane_link_idle[lane] || lane_wake[lane] || lane_lock[lane] || lane_branch_busy[lane]),
      .branch_clk(core_lane_clk[lane])
    );
  end

  // lane partitions

  rtmr_lane u_lane0 (
    .rx_clk(rx_clk_0),
    .rx_rst_n(rx_rst_n_0),
    .rx_data(rx_data_0),
    .tx_data(tx_data_0),
    .tx_idle(tx_idle_0),
    .core_clk(core_clk),
    .core_rst_n(lane_core_rst_n[0]),
    .core_rx_word(lane_rx_word[0]),
    .core_rx_lane(lane_rx_number[0]),
    .core_rx_idle(lane_rx_idle[0]),
    .core_wake(lane_wake[0]),
    .core_tx_word(lane_tx_word[0]),
    .core_tx_lane(lane_tx_number[0]),
    .core_link_idle(lane_link_idle[0]),
    .core_training(lane_training[0]),
    .tx_clk(tx_clk),
    .tx_rst_n(lane_tx_rst_n[0]),
    .skp_fill(lane_skp_fill[0]),
    .skp_add(lane_skp_add[0]),
    .skp_drop(lane_skp_drop[0]),
    .skp_start(lane_skp_start[0]),
    .skp_stop(lane_skp_stop[0]),
    .skp_gate_en(lane_skp_gate_en[0]),
    .ring_clk(ring_clk),
    .ring_rst_n(lane_ring_rst_n[0]),
    .ring_in_data(ring_chain_data[0]),
    .ring_in_frame(ring_chain_frame[0]),
    .ring_out_data(ring_chain_data[1]),
    .ring_out_frame(ring_chain_frame[1]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  rtmr_lane u_lane1 (
    .rx_clk(rx_clk_1),
    .rx_rst_n(rx_rst_n_1),
    .rx_data(rx_data_1),
    .tx_data(tx_data_1),
    .tx_idle(tx_idle_1),
    .core_clk(core_clk),
    .core_rst_n(lane_core_rst_n[1]),
    .core_rx_word(lane_rx_word[1]),
    .core_rx_lane(lane_rx_number[1]),
    .core_rx_idle(lane_rx_idle[1]),
    .core_wake(lane_wake[1]),
    .core_tx_word(lane_tx_word[1]),
    .core_tx_lane(lane_tx_number[1]),
    .core_link_idle(lane_link_idle[1]),
    .core_training(lane_training[1]),
    .tx_clk(tx_clk),
    .tx_rst_n(lane_tx_rst_n[1]),
    .skp_fill(lane_skp_fill[1]),
    .skp_add(lane_skp_add[1]),
    .skp_drop(lane_skp_drop[1]),
    .skp_start(lane_skp_start[1]),
    .skp_stop(lane_skp_stop[1]),
    .skp_gate_en(lane_skp_gate_en[1]),
    .ring_clk(ring_clk),
    .ring_rst_n(lane_ring_rst_n[1]),
    .ring_in_data(ring_chain_data[1]),
    .ring_in_frame(ring_chain_frame[1]),
    .ring_out_data(ring_chain_data[2]),
    .ring_out_frame(ring_chain_frame[2]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  rtmr_lane u_lane2 (
    .rx_clk(rx_clk_2),
    .rx_rst_n(rx_rst_n_2),
    .rx_data(rx_data_2),
    .tx_data(tx_data_2),
    .tx_idle(tx_idle_2),
    .core_clk(core_clk),
    .core_rst_n(lane_core_rst_n[2]),
    .core_rx_word(lane_rx_word[2]),
    .core_rx_lane(lane_rx_number[2]),
    .core_rx_idle(lane_rx_idle[2]),
    .core_wake(lane_wake[2]),
    .core_tx_word(lane_tx_word[2]),
    .core_tx_lane(lane_tx_number[2]),
    .core_link_idle(lane_link_idle[2]),
    .core_training(lane_training[2]),
    .tx_clk(tx_clk),
    .tx_rst_n(lane_tx_rst_n[2]),
    .skp_fill(lane_skp_fill[2]),
    .skp_add(lane_skp_add[2]),
    .skp_drop(lane_skp_drop[2]),
    .skp_start(lane_skp_start[2]),
    .skp_stop(lane_skp_stop[2]),
    .skp_gate_en(lane_skp_gate_en[2]),
    .ring_clk(ring_clk),
    .ring_rst_n(lane_ring_rst_n[2]),
    .ring_in_data(ring_chain_data[2]),
    .ring_in_frame(ring_chain_frame[2]),
    .ring_out_data(ring_chain_data[3]),
    .ring_out_frame(ring_chain_frame[3]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  rtmr_lane u_lane3 (
    .rx_clk(rx_clk_3),
    .rx_rst_n(rx_rst_n_3),
    .rx_data(rx_data_3),
    .tx_data(tx_data_3),
    .tx_idle(tx_idle_3),
    .core_clk(core_clk),
    .core_rst_n(lane_core_rst_n[3]),
    .core_rx_word(lane_rx_word[3]),
    .core_rx_lane(lane_rx_number[3]),
    .core_rx_idle(lane_rx_idle[3]),
    .core_wake(lane_wake[3]),
    .core_tx_word(lane_tx_word[3]),
    .core_tx_lane(lane_tx_number[3]),
    .core_link_idle(lane_link_idle[3]),
    .core_training(lane_training[3]),
    .tx_clk(tx_clk),
    .tx_rst_n(lane_tx_rst_n[3]),
    .skp_fill(lane_skp_fill[3]),
    .skp_add(lane_skp_add[3]),
    .skp_drop(lane_skp_drop[3]),
    .skp_start(lane_skp_start[3]),
    .skp_stop(lane_skp_stop[3]),
    .skp_gate_en(lane_skp_gate_en[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(lane_ring_rst_n[3]),
    .ring_in_data(ring_chain_data[3]),
    .ring_in_frame(ring_chain_frame[3]),
    .ring_out_data(ring_chain_data[4]),
    .ring_out_frame(ring_chain_frame[4]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  rtmr_lane u_lane4 (
    .rx_clk(rx_clk_4),
    .rx_rst_n(rx_rst_n_4),
    .rx_data(rx_data_4),
    .tx_data(tx_data_4),
    .tx_idle(tx_idle_4),
    .core_clk(core_clk),
    .core_rst_n(lane_core_rst_n[4]),
    .core_rx_word(lane_rx_word[4]),
    .core_rx_lane(lane_rx_number[4]),
    .core_rx_idle(lane_rx_idle[4]),
    .core_wake(lane_wake[4]),
    .core_tx_word(lane_tx_word[4]),
    .core_tx_lane(lane_tx_number[4]),
    .core_link_idle(lane_link_idle[4]),
    .core_training(lane_training[4]),
    .tx_clk(tx_clk),
    .tx_rst_n(lane_tx_rst_n[4]),
    .skp_fill(lane_skp_fill[4]),
    .skp_add(lane_skp_add[4]),
    .skp_drop(lane_skp_drop[4]),
    .skp_start(lane_skp_start[4]),
    .skp_stop(lane_skp_stop[4]),
    .skp_gate_en(lane_skp_gate_en[4]),
    .ring_clk(ring_clk),
    .ring_rst_n(lane_ring_rst_n[4]),
    .ring_in_data(ring_chain_data[4]),
    .ring_in_frame(ring_chain_frame[4]),
    .ring_out_data(ring_chain_data[5]),
    .ring_out_frame(ring_chain_frame[5]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  rtmr_lane u_lane5 (
    .rx_clk(rx_clk_5),
    .rx_rst_n(rx_rst_n_5),
    .rx_data(rx_data_5),
    .tx_data(tx_data_5),
    .tx_idle(tx_idle_5),
    .core_clk(core_clk),
    .core_rst_n(lane_core_rst_n[5]),
    .core_rx_word(lane_rx_word[5]),
    .core_rx_lane(lane_rx_number[5]),
    .core_rx_idle(lane_rx_idle[5]),
    .core_wake(lane_wake[5]),
    .core_tx_word(lane_tx_word[5]),
    .core_tx_lane(lane_tx_number[5]),
    .core_link_idle(lane_link_idle[5]),
    .core_training(lane_training[5]),
    .tx_clk(tx_clk),
    .tx_rst_n(lane_tx_rst_n[5]),
    .skp_fill(lane_skp_fill[5]),
    .skp_add(lane_skp_add[5]),
    .skp_drop(lane_skp_drop[5]),
    .skp_start(lane_skp_start[5]),
    .skp_stop(lane_skp_stop[5]),
    .skp_gate_en(lane_skp_gate_en[5]),
    .ring_clk(ring_clk),
    .ring_rst_n(lane_ring_rst_n[5]),
    .ring_in_data(ring_chain_data[5]),
    .ring_in_frame(ring_chain_frame[5]),
    .ring_out_data(ring_chain_data[6]),
    .ring_out_frame(ring_chain_frame[6]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  rtmr_lane u_lane6 (
    .rx_clk(rx_clk_6),
    .rx_rst_n(rx_rst_n_6),
    .rx_data(rx_data_6),
    .tx_data(tx_data_6),
    .tx_idle(tx_idle_6),
    .core_clk(core_clk),
    .core_rst_n(lane_core_rst_n[6]),
    .core_rx_word(lane_rx_word[6]),
    .core_rx_lane(lane_rx_number[6]),
    .core_rx_idle(lane_rx_idle[6]),
    .core_wake(lane_wake[6]),
    .core_tx_word(lane_tx_word[6]),
    .core_tx_lane(lane_tx_number[6]),
    .core_link_idle(lane_link_idle[6]),
    .core_training(lane_training[6]),
    .tx_clk(tx_clk),
    .tx_rst_n(lane_tx_rst_n[6]),
    .skp_fill(lane_skp_fill[6]),
    .skp_add(lane_skp_add[6]),
    .skp_drop(lane_skp_drop[6]),
    .skp_start(lane_skp_start[6]),
    .skp_stop(lane_skp_stop[6]),
    .skp_gate_en(lane_skp_gate_en[6]),
    .ring_clk(ring_clk),
    .ring_rst_n(lane_ring_rst_n[6]),
    .ring_in_data(ring_chain_data[6]),
    .ring_in_frame(ring_chain_frame[6]),
    .ring_out_data(ring_chain_data[7]),
    .ring_out_frame(ring_chain_frame[7]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  rtmr_lane u_lane7 (
    .rx_clk(rx_clk_7),
    .rx_rst_n(rx_rst_n_7),
    .rx_data(rx_data_7),
    .tx_data(tx_data_7),
    .tx_idle(tx_idle_7),
    .core_clk(core_clk),
    .core_rst_n(lane_core_rst_n[7]),
    .core_rx_word(lane_rx_word[7]),
    .core_rx_lane(lane_rx_number[7]),
    .core_rx_idle(lane_rx_idle[7]),
    .core_wake(lane_wake[7]),
    .core_tx_word(lane_tx_word[7]),
    .core_tx_lane(lane_tx_number[7]),
    .core_link_idle(lane_link_idle[7]),
    .core_training(lane_training[7]),
    .tx_clk(tx_clk),
    .tx_rst_n(lane_tx_rst_n[7]),
    .skp_fill(lane_skp_fill[7]),
    .skp_add(lane_skp_add[7]),
    .skp_drop(lane_skp_drop[7]),
    .skp_start(lane_skp_start[7]),
    .skp_stop(lane_skp_stop[7]),
    .skp_gate_en(lane_skp_gate_en[7]),
    .ring_clk(ring_clk),
    .ring_rst_n(lane_ring_rst_n[7]),
    .ring_in_data(ring_chain_data[7]),
    .ring_in_frame(ring_chain_frame[7]),
    .ring_out_data(ring_chain_data[8]),
    .ring_out_frame(ring_chain_frame[8]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // the top's own chains are stitched after placement
  assign scan_out[35:32] = 4'd0;

  // lane status seen by the central logic
  always_ff @(posedge core_central_clk) begin
    if (!core_central_rst_n) begin
      idle_seen <= '1;
      wake_seen <= '0;
    end else begin
      idle_seen <= lane_rx_idle;
      wake_seen <= lane_wake;
    end
  end

  // A lane in receive reset or after its EIOS counts as idle once its deskew buffer has been
  // read out. After a receive reset the lane is awake again, although its flag from the EIOS
  // stays set until its first EIEOS reaches the deskew.
  always_ff @(posedge core_central_clk) begin
    if (!core_central_rst_n) begin
      reset_since_end <= '0;
    end else begin
      reset_since_end <= lane_ended & (reset_since_end | idle_seen);
    end
  end

  // A lane is asleep from its receive reset until it wakes, which is when its first word after
  // the reset is in its receive buffer, so a lane that still searches for block lock is not
  // waited for.
  always_ff @(posedge core_central_clk) begin
    if (!core_central_rst_n) begin
      asleep <= '1;
    end else begin
      asleep <= idle_seen | (asleep & ~wake_seen);
    end
  end

  // registered, so that the flags from the lane columns reach the link controllers' membership
  // terms from a register at the centre
  always_ff @(posedge core_central_clk) begin
    if (!core_central_rst_n) begin
      lane_quiet <= '1;
    end else begin
      lane_quiet <= (asleep | (lane_ended & ~reset_since_end)) & ~lane_pending;
    end
  end

  // Receive reset of a member without an EIOS before it, and its wake, re-form the link. A
  // reset after a malformed EIOS counts as a reset after an EIOS.
  always_ff @(posedge core_central_clk) begin
    if (!core_central_rst_n) begin
      idle_last <= '1;
    end else begin
      idle_last <= asleep;
    end
  end

  assign lane_event = (asleep & ~idle_last & ~lane_ended & ~lane_suspect) | (~asleep & idle_last);

  // Words that the deskew read up to two cycles after a re-form are still on their way to the
  // transmit lanes. They are blanked at the top output register, and the stop follows four
  // cycles after the request, so that every word written before it is seen by the lanes' read
  // sides, which drain only until they see their buffers empty.
  always_ff @(posedge core_central_clk) begin
    if (!core_central_rst_n) begin
      stop_delay <= '0;
    end else begin
      for (int link = 0; link < 8; link++) begin
        stop_delay[link] <= {stop_delay[link][3:0], link_stop_request[link]};
      end
    end
  end

  always_ff @(posedge core_central_clk) begin
    if (!core_central_rst_n) begin
      lane_blank <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_blank[lane] <= 1'b0;
        for (int link = 0; link < 8; link++) begin
          if ((link_stop_request[link] || stop_delay[link] != 5'd0) && (core_transmit_select[lane] & member[link]) != 8'd0) begin
            lane_blank[lane] <= 1'b1;
          end
        end
      end
    end
  end

  // A malformed SKP start read on any member, or a start with an invalid header that may be a
  // SKP, keeps that SKP unchanged on every member. The link's flag is registered at the centre
  // as the words enter the crossbar destination registers, and the lane's flag meets them at
  // the rewrite register.
  always_ff @(posedge core_central_clk) begin
    if (!core_central_rst_n) begin
      link_skp_keep <= '0;
      lane_skp_keep <= '0;
    end else begin
      for (int link = 0; link < 8; link++) begin
        link_skp_keep[link] <= 1'b0;
        for (int lane = 0; lane < 8; lane++) begin
          if (member[link][lane] && source_word[lane][W_VALID] && source_word[lane][W_START]
              && ((source_word[lane][W_KIND_LSB +: 3] == KIND_SKP && source_word[lane][W_ERROR_LSB + ERR_ORDERED_SET])
                  || source_word[lane][W_ERROR_LSB + ERR_HEADER])) begin
            link_skp_keep[link] <= 1'b1;
          end
        end
      end
      for (int lane = 0; lane < 8; lane++) begin
        lane_skp_keep[lane] <= 1'b0;
        for (int link = 0; link < 8; link++) begin
          if (link_skp_keep[link] && (core_transmit_select[lane] & member[link]) != 8'd0) begin
            lane_skp_keep[lane] <= 1'b1;
          end
        end
      end
    end
  end

  // Re-form handshake with the transmit side, one toggle per transmit lane each way: the core
  // asks the members of a re-formed link to stop, and a near empty stop re-forms the link.
  always_ff @(posedge core_central_clk) begin
    if (!core_central_rst_n) begin
      core_stop_toggle <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        for (int link = 0; link < 8; link++) begin
          if (stop_delay[link][3] && (core_transmit_select[lane] & member[link]) != 8'd0) begin
            core_stop_toggle[lane] <= !core_stop_toggle[lane];
          end
        end
      end
    end
  end

  rtmr_sync #(
    .WIDTH(8),
    .STAGES(2)
  ) u_tx_stop_sync (
    .clk(core_central_clk),
    .d(tx_stop_toggle),
    .q(tx_stop_seen)
  );

  always_ff @(posedge core_central_clk) begin
    if (!core_central_rst_n) begin
      tx_stop_last <= '0;
    end else begin
      tx_stop_last <= tx_stop_seen;
    end
  end

  assign tx_stopped = tx_stop_seen ^ tx_stop_last;

  // A transmit reset clears the stop toggles and every transmit buffer, so the core side sees
  // the reset itself and holds every link in its re-form until the release. The drain that
  // follows outlasts the reopening of every member's write side.
  rtmr_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_tx_reset_seen (
    .clk(core_central_clk),
    .d(tx_central_rst_n),
    .q(tx_running_seen)
  );

  always_comb begin
    for (int link = 0; link < 8; link++) begin
      link_reform[link] = !tx_running_seen;
      for (int lane = 0; lane < 8; lane++) begin
        if (tx_stopped[lane] && (core_transmit_select[lane] & member[link]) != 8'd0) begin
          link_reform[link] = 1'b1;
        end
      end
    end
  end

  // deskew
  for (genvar lane = 0; lane < 8; lane++) begin : g_deskew
    top_deskew u_deskew (
      .clk(core_lane_clk[lane]),
      .rst_n(core_branch_rst_n[lane]),
      .lane_word(lane_rx_word[lane]),
      .joined(lane_joined[lane]),
      .drop(lane_drop[lane]),
      .read(lane_read[lane]),
      .lock(lane_lock[lane]),
      .pending(lane_pending[lane]),
      .ended(lane_ended[lane]),
      .suspect(lane_suspect[lane]),
      .push(lane_push[lane]),
      .keep_available(keep_available[lane]),
      .keep_at_marker(keep_at_marker[lane]),
      .keep_at_wild(keep_at_wild[lane]),
      .keep_full(keep_full[lane]),
      .step_available(step_available[lane]),
      .step_at_marker(step_at_marker[lane]),
      .step_at_wild(step_at_wild[lane]),
      .step_full(step_full[lane]),
      .source_word(source_word[lane]),
      .busy(lane_read_busy[lane]),
      .missed(lane_missed[lane]),
      .overrun(lane_overrun[lane]),
      .dropped(lane_dropped[lane])
    );
  end

  for (genvar link = 0; link < 8; link++) begin : g_link
    top_deskew_link #(
      .START(link),
      .SPAN(link == 0 ? 8 : link == 4 ? 4 : link % 2 == 0 ? 2 : 1)
    ) u_deskew_link (
      .clk(core_central_clk),
      .rst_n(core_central_rst_n),
      .link_valid(link_valid[link]),
      .link_active(link_active[link]),
      .restart(core_config_changed),
      .reform(link_reform[link]),
      .lane_event(lane_event),
      .member(member[link]),
      .lane_idle(lane_quiet),
      .available(lane_available),
      .at_marker(lane_at_marker),
      .at_wild(lane_at_wild),
      .full(lane_full),
      .source_word(source_word),
      .read(link_read[link]),
      .joined(link_joined[link]),
      .drop(link_drop[link]),
      .marker_dropped(lane_dropped),
      .missed(lane_missed),
      .overrun(lane_overrun),
      .skew_error(link_skew_error[link]),
      .stop_request(link_stop_request[link])
    );

    top_os_tracker u_tracker (
      .clk(core_central_clk),
      .rst_n(core_central_rst_n),
      .link_valid(link_valid[link]),
      .lead_word(source_word[link]),
      .lead_reset(asleep[link]),
      .lead_ended(lane_ended[link]),
      .lead_suspect(lane_suspect[link]),
      .lead_pending(lane_pending[link]),
      .lead_wake(wake_seen[link]),
      .link_active(link_active[link]),
      .link_idle(link_idle[link]),
      .training(link_training[link]),
      .rate(link_rate[link]),
      .eq_phase(link_eq_phase[link])
    );
  end

  // Lane flags for the cycle after this one. The read register below already holds this
  // cycle's read, so the link controllers run one cycle ahead of the lanes and their read
  // decision is registered at the centre of the band. The discard register repeats the
  // lane's own rule (drop, or not joined and not holding a marker) from the same inputs.
  assign lane_available = (lane_read & step_available) | (~lane_read & lane_discard & lane_push) | (~lane_read & ~lane_discard & keep_available);
  assign lane_at_marker = (lane_read & step_at_marker) | (~lane_read & lane_discard & lane_push) | (~lane_read & ~lane_discard & keep_at_marker);
  assign lane_at_wild = (lane_read & step_at_wild) | (~lane_read & ~lane_discard & keep_at_wild);
  assign lane_full = (lane_read & step_full) | (~lane_read & ~lane_discard & keep_full);

  // each lane answers to the controller of its own link only
  always_comb begin
    read_next = '0;
    joined_next = '0;
    drop_next = ~lane_assigned;
    for (int link = 0; link < 8; link++) begin
      read_next = read_next | link_read[link];
      joined_next = joined_next | link_joined[link];
      drop_next = drop_next | link_drop[link];
    end
  end

  // link decision registers, at the centre of the band
  always_ff @(posedge core_central_clk) begin
    if (!core_central_rst_n) begin
      lane_read <= '0;
      lane_joined <= '0;
      lane_drop <= '1;
      lane_discard <= '1;
    end else begin
      lane_read <= read_next;
      lane_joined <= joined_next;
      lane_drop <= drop_next;
      lane_discard <= drop_next | (~joined_next & ~lane_at_marker);
    end
  end

  // crossbar, retimer field rewrite and top output register
  top_crossbar u_crossbar (
    .lane_clk(core_lane_clk),
    .lane_rst_n(core_branch_rst_n),
    .select(core_transmit_select),
    .source_word(source_word),
    .source_lane_number(lane_rx_number),
    .destination_word(destination_word),
    .destination_lane_number(destination_lane_number)
  );

  // No valid word is sent to a lane from the fourth cycle in which its core_link_idle is high.
  // The lane's core gate can close once the lane has taken the word of the fifth cycle, and a
  // word that noise after a malformed EIOS puts into its input register in the last open cycle
  // would be written as a block start when the gate opens at the wake. The blank waits because
  // after a receive reset the tracker can declare the link idle a cycle before the last word
  // read has reached the output register.
  always_ff @(posedge core_central_clk) begin
    if (!core_central_rst_n) begin
      idle_delay <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        idle_delay[lane] <= {idle_delay[lane][0], lane_link_idle[lane]};
      end
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_idle_blank
    assign idle_blank[lane] = lane_link_idle[lane] && idle_delay[lane] == 2'b11;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_rewrite
    top_rewrite u_rewrite (
      .clk(core_lane_clk[lane]),
      .rst_n(core_branch_rst_n[lane]),
      .rewrite_enable(core_rewrite_enable),
      .blank(lane_blank[lane] || idle_blank[lane]),
      .skp_keep(lane_skp_keep[lane]),
      .destination_word(destination_word[lane]),
      .output_word(lane_tx_word[lane]),
      .busy(lane_tx_busy[lane])
    );
    assign lane_destination_valid[lane] = destination_word[lane][W_VALID];
  end

  assign lane_tx_number = destination_lane_number;

  // link map and lane controls
  assign {core_rewrite_enable, core_transmit_select, core_receive_width, core_receive_assigned} = core_config;

  top_link_map u_link_map (
    .clk(core_central_clk),
    .rst_n(core_central_rst_n),
    .config_loaded(core_config_loaded),
    .receive_assigned(core_receive_assigned),
    .receive_width(core_receive_width),
    .transmit_select(core_transmit_select),
    .link_idle(link_idle),
    .link_training(link_training),
    .lane_quiet(lane_quiet),
    .link_valid(link_valid),
    .member(member),
    .lane_assigned(lane_assigned),
    .lane_link_idle(lane_link_idle),
    .lane_training(lane_training),
    .transmit_idle(transmit_idle)
  );

  // grouped SKP decision
  top_skp_group u_skp_group (
    .clk(tx_central_clk),
    .rst_n(tx_central_rst_n),
    .config_loaded(tx_config_loaded),
    .config_changed(tx_config_changed),
    .group_width(tx_group_width),
    .link_idle(transmit_idle),
    .core_stop_toggle(core_stop_toggle),
    .empty_stop_toggle(tx_stop_toggle),
    .skp_fill(lane_skp_fill),
    .skp_add(lane_skp_add),
    .skp_drop(lane_skp_drop),
    .skp_start(lane_skp_start),
    .skp_stop(lane_skp_stop),
    .skp_gate_en(lane_skp_gate_en)
  );

  // management status
  always_ff @(posedge core_central_clk) begin
    if (!core_central_rst_n) begin
      mgmt_lane_lock <= '0;
    end else begin
      mgmt_lane_lock <= lane_lock & ~idle_seen;
    end
  end

  always_comb begin
    for (int link = 0; link < 8; link++) begin
      mgmt_link_idle[link] = link_idle[link];
      mgmt_link_training[link] = link_training[link];
      mgmt_link_rate[3*link +: 3] = link_rate[link];
      mgmt_eq_phase[2*link +: 2] = link_eq_phase[link];
      mgmt_skew_error[link] = link_skew_error[link];
      status[link] = {link_skew_error[link], link_eq_phase[link], link_rate[link], link_training[link], link_idle[link]};
    end
  end

  // register ring and configuration transfer
  assign ring_chain_data[0] = ring_station_data;
  assign ring_chain_frame[0] = ring_station_frame;

  top_ring u_ring (
    .clk(ring_central_clk),
    .rst_n(ring_central_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .station_out_data(ring_station_data),
    .station_out_frame(ring_station_frame),
    .return_data(ring_chain_data[8]),
    .return_frame(ring_chain_frame[8]),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .link_status(ring_status),
    .receive_assigned(ring_receive_assigned),
    .receive_width(ring_receive_width),
    .transmit_select(ring_transmit_select),
    .transmit_width(ring_transmit_width),
    .rewrite_enable(ring_rewrite_enable),
    .map_write(ring_map_write),
    .control_write(ring_control_write)
  );

  top_handshake_send #(
    .WIDTH(CORE_CONFIG_BITS),
    .MARKS(2)
  ) u_core_config_send (
    .clk(ring_central_clk),
    .rst_n(ring_central_rst_n),
    .data({ring_rewrite_enable, ring_transmit_select, ring_receive_width, ring_receive_assigned}),
    .write({ring_control_write, ring_map_write}),
    .acknowledge(core_config_acknowledge),
    .request(core_config_request),
    .hold(core_config_hold),
    .hold_marks(core_config_hold_marks)
  );

  top_handshake_take #(
    .WIDTH(CORE_CONFIG_BITS),
    .MARKS(2),
    .RESET_VALUE(CORE_CONFIG_RESET),
    .MARK_FIELDS(CORE_CONFIG_FIELDS),
    .CHANGE_MARKS(2'b01)
  ) u_core_config_take (
    .clk(core_central_clk),
    .rst_n(core_central_rst_n),
    .request(core_config_request),
    .hold(core_config_hold),
    .hold_marks(core_config_hold_marks),
    .acknowledge(core_config_acknowledge),
    .data(core_config),
    .loaded(core_config_loaded),
    .changed(core_config_changed)
  );

  top_handshake_send #(
    .WIDTH(16),
    .MARKS(1)
  ) u_tx_config_send (
    .clk(ring_central_clk),
    .rst_n(ring_central_rst_n),
    .data(ring_transmit_width),
    .write(ring_map_write),
    .acknowledge(tx_config_acknowledge),
    .request(tx_config_request),
    .hold(tx_config_hold),
    .hold_marks(tx_config_hold_marks)
  );

  top_handshake_take #(
    .WIDTH(16),
    .MARKS(1),
    .RESET_VALUE(16'hFFFF),
    .MARK_FIELDS(16'hFFFF),
    .CHANGE_MARKS(1'b1)
  ) u_tx_config_take (
    .clk(tx_central_clk),
    .rst_n(tx_central_rst_n),
    .request(tx_config_request),
    .hold(tx_config_hold),
    .hold_marks(tx_config_hold_marks),
    .acknowledge(tx_config_acknowledge),
    .data(tx_group_width),
    .loaded(tx_config_loaded),
    .changed(tx_config_changed)
  );

  // status is taken in every round
  top_handshake_send #(
    .WIDTH(64),
    .MARKS(1)
  ) u_status_send (
    .clk(core_central_clk),
    .rst_n(core_central_rst_n),
    .data(status),
    .write(1'b0),
    .acknowledge(status_acknowledge),
    .request(status_request),
    .hold(status_hold),
    .hold_marks()
  );

  // The ring side of the status round is also held in reset while the core domain is, so that
  // LINK_STATUS reads its reset value then instead of the last copy taken.
  rtmr_reset_sync u_status_core_reset (
    .clk(ring_central_clk),
    .rst_in_n(core_rst_n),
    .rst_out_n(status_core_rst_n)
  );

  assign status_take_rst_n = ring_central_rst_n && status_core_rst_n;

  top_handshake_take #(
    .WIDTH(64),
    .MARKS(1)
  ) u_status_take (
    .clk(ring_central_clk),
    .rst_n(status_take_rst_n),
    .request(status_request),
    .hold(status_hold),
    .hold_marks(1'b1),
    .acknowledge(status_acknowledge),
    .data(ring_status),
    .loaded(),
    .changed()
  );

endmodule
