module rtmr_lane_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import rtmr_pkg::*;
  import rtmr_model_pkg::bench_report;
  import rtmr_model_pkg::scrambler;
  import rtmr_lane_model_pkg::*;

  // ports

  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic [31:0] rx_data = '0;
  logic [31:0] tx_data;
  logic        tx_idle;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [45:0] core_rx_word;
  logic [3:0]  core_rx_lane;
  logic        core_rx_idle;
  logic        core_wake;
  logic [45:0] core_tx_word = '0;
  logic [3:0]  core_tx_lane = '0;
  logic        core_link_idle = 1'b0;
  logic        core_training = 1'b0;
  logic        tx_clk = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic [2:0]  skp_fill;
  logic        skp_add = 1'b0;
  logic        skp_drop = 1'b0;
  logic        skp_start = 1'b0;
  logic        skp_stop = 1'b0;
  logic        skp_gate_en = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [3:0]  scan_out;

  rtmr_lane dut (
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_data        (rx_data),
    .tx_data        (tx_data),
    .tx_idle        (tx_idle),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_rx_word   (core_rx_word),
    .core_rx_lane   (core_rx_lane),
    .core_rx_idle   (core_rx_idle),
    .core_wake      (core_wake),
    .core_tx_word   (core_tx_word),
    .core_tx_lane   (core_tx_lane),
    .core_link_idle (core_link_idle),
    .core_training  (core_training),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .skp_fill       (skp_fill),
    .skp_add        (skp_add),
    .skp_drop       (skp_drop),
    .skp_start      (skp_start),
    .skp_stop       (skp_stop),
    .skp_gate_en    (skp_gate_en),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // clocks

  real   core_period = 0.941;
  real   rx_period = 0.995;
  real   tx_period = 1.0;
  bit    rx_running = 1'b1;
  string test = "receive";
  int    lane_number = 5;
  int    seed = 1;
  bit    invert = 1'b0;

  bit    clocks_held = 1'b0;

  function automatic void read_arguments();
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("lane=%d", lane_number));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("invert=%d", invert));
    show_words = $test$plusargs("show");
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("core_ns=%f", core_period));
    void'($value$plusargs("rx_ns=%f", rx_period));
    void'($value$plusargs("tx_ns=%f", tx_period));
  endfunction

  // a restart holds every clock low, and they start again with the phases of time zero
  initial begin
    read_arguments();
    forever begin
      wait (!clocks_held);
      while (!clocks_held) begin
        #(core_period / 2.0);
        core_clk = clocks_held ? 1'b0 : ~core_clk;
      end
    end
  end

  // the PHY stops its clock low in electrical idle
  initial begin
    forever begin
      wait (!clocks_held);
      #0.3;
      while (!clocks_held) begin
        #(rx_period / 2.0);
        if (clocks_held) begin
          rx_clk = 1'b0;
        end else if (rx_running || rx_clk) begin
          rx_clk = ~rx_clk;
        end
      end
    end
  end

  initial begin
    forever begin
      wait (!clocks_held);
      #0.1;
      while (!clocks_held) begin
        #(tx_period / 2.0);
        tx_clk = clocks_held ? 1'b0 : ~tx_clk;
      end
    end
  end

  initial begin
    forever begin
      wait (!clocks_held);
      while (!clocks_held) begin
        #5.0;
        ring_clk = clocks_held ? 1'b0 : ~ring_clk;
      end
    end
  end

  // each scenario has 150 us
  realtime watchdog_until = 150us;

  initial begin
    forever begin
      #1us;
      if ($realtime > watchdog_until) begin
        bench_report::fail("watchdog", {"bench did not finish ", test});
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // receive PHY

  receive_model rx = new();
  bit           feeding = 1'b0;
  bit           feed_errors = 1'b0;
  bit           feed_plain = 1'b0;
  longint       rx_bits_sent = 0;
  int           feed_since_error = 0;

  always @(negedge rx_clk) begin
    if (feeding && rx.wire_bits.size() < 800) begin
      feed_since_error++;
      if (feed_errors && feed_since_error > 24 && $urandom % 8 == 0) begin
        rx.push(data_block(($urandom % 2) ? 2'b11 : 2'b00));
        feed_since_error = 0;
      end else if (feed_plain) begin
        rx.push(($urandom % 6 == 0) ? skp_block(8 + 4 * ($urandom % 5)) : data_block());
      end else begin
        rx.push(traffic_block());
      end
    end
    for (int b = 0; b < 32; b++) begin
      rx_data[b] <= (rx.wire_bits.size() > 0) ? rx.wire_bits.pop_front() : 1'($urandom);
    end
    rx_bits_sent += 32;
  end

  // receive words at core_rx_word

  int        words_checked = 0;
  bit        show_words = 1'b0;
  int        words_skipped = 0;
  int        resync_mode = 0;
  bit        gap_mode = 1'b0;
  int        gaps = 0;
  logic [45:0] last_word = '0;
  int        core_cycle = 0;
  int        first_read_cycle = -1;
  int        wake_cycle = -1;
  string     word_rule = "lane word";

  function automatic void drop_block(int block);
    while (rx.expected.size() > 0 && !rx.expected[0].resync && rx.expected[0].block == block) begin
      void'(rx.expected.pop_front());
    end
  endfunction

  // Every SKP begins with the same word, so a SKP is found again only as the block right after
  // an EIEOS, which the lane delivers whatever its kind.
  function automatic bit findable(expected_t entry, int mode);
    bit [2:0] kind = entry.word[38:36];
    return !entry.resync && kind != KIND_EIEOS && kind != KIND_EIOS && (kind != KIND_SKP || mode == 2);
  endfunction

  // a later mark sets the rule for the words after it
  function automatic void try_resync(logic [45:0] word);
    int mode = resync_mode;
    for (int i = 0; i < rx.expected.size(); i++) begin
      if (rx.expected[i].resync) begin
        mode = rx.expected[i].after_eieos ? 2 : 1;
        continue;
      end
      if (findable(rx.expected[i], mode) && rx.expected[i].word === word) begin
        if (mode == 2) begin
          if (i == 0 || rx.expected[i - 1].word[38:36] != KIND_EIEOS || word[41:39] != 0
              || last_word[38:36] != KIND_EIEOS || last_word[41:39] != 3) begin
            continue;
          end
        end
        for (int k = 0; k <= i; k++) begin
          void'(rx.expected.pop_front());
        end
        resync_mode = 0;
        words_checked++;
        return;
      end
    end
    words_skipped++;
  endfunction

  function automatic void check_word(logic [45:0] word);
    expected_t head;
    forever begin
      if (rx.expected.size() == 0) begin
        if (resync_mode == 0) begin
          bench_report::fail(word_rule, {"unexpected ", describe(word)});
        end
        words_skipped++;
        return;
      end
      head = rx.expected[0];
      if (head.resync) begin
        resync_mode = head.after_eieos ? 2 : 1;
        void'(rx.expected.pop_front());
        continue;
      end
      if (resync_mode != 0) begin
        try_resync(word);
        return;
      end
      if (gap_mode) begin
        for (int i = 0; i < rx.expected.size() && i < 300; i++) begin
          if (!rx.expected[i].resync && {1'b0, word[44:0]} === rx.expected[i].word) begin
            bench_report::expect_true(word[45] == (i > 0), "overflow flag",
              $sformatf("error bit 3 is %b after %0d lost words: %s", word[45], i, describe(word)));
            gaps += (i > 0);
            for (int k = 0; k <= i; k++) begin
              void'(rx.expected.pop_front());
            end
            words_checked++;
            return;
          end
        end
        bench_report::fail(word_rule, {"not in the stream: ", describe(word)});
        return;
      end
      if (word === head.word || head.loose && word[41:0] === head.word[41:0]) begin
        void'(rx.expected.pop_front());
        words_checked++;
        return;
      end
      if (head.optional) begin
        drop_block(head.block);
        continue;
      end
      bench_report::fail(word_rule, $sformatf("word %0d got %s, expected %s", words_checked, describe(word),
                                                describe(head.word)));
      resync_mode = 1;
      try_resync(word);
      return;
    end
  endfunction

  // outputs are sampled in the middle of the cycle, clear of the gated clocks' edges
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(negedge core_clk) begin
    if (core_rst_n && core_rx_word[35] === 1'b1) begin
      if (show_words) $display("%0.1f read %s", $realtime, describe(core_rx_word));
      check_word(core_rx_word);
      last_word = core_rx_word;
      if (first_read_cycle < 0) begin
        first_read_cycle = core_cycle;
      end
    end
    if (core_rst_n && core_rx_word[35] !== 1'b0 && core_rx_word[35] !== 1'b1) begin
      bench_report::fail("lane word", "valid bit unknown");
    end
  end

  // the receive stream is whole when nothing but optional words is still expected
  function automatic int words_owed();
    int owed = 0;
    foreach (rx.expected[i]) begin
      owed += !rx.expected[i].optional && !rx.expected[i].resync;
    end
    return owed;
  endfunction

  // transmit words written at core_tx_word

  transmit_model tx = new();
  bit [45:0]     write_queue [$];
  bit            pacing = 1'b1;
  int            write_budget = -1;
  bit            forwarding = 1'b0;
  bit            forward_armed = 1'b0;
  bit            forward_hold = 1'b0;
  bit            capturing = 1'b0;
  block_t        building = '0;
  int            building_words = 0;
  int            words_written = 0;

  // a block is listed at its first word, so that a cut block is known too
  function automatic void capture(bit [45:0] word);
    if (!capturing) begin
      return;
    end
    if (word[41:39] == 0) begin
      building = '0;
      building.header = word[33:32];
      building.kind = word[38:36];
      building.malformed = word[44];
      building.symbols = (word[38:36] == KIND_SKP && header_valid(word[33:32])) ? 6'd24 : 6'd16;
      building_words = 0;
      tx.blocks.push_back(building);
    end else if (building_words == 0) begin
      return;
    end
    building.plain[32 * building_words +: 32] = word[31:0];
    building_words++;
    building.written = 4'(building_words);
    if (building.kind == KIND_SKP && header_valid(building.header) && word[7:0] == SYM_SKP_END) begin
      building.symbols = 6'(4 * building_words);
    end
    tx.blocks[tx.blocks.size() - 1] = building;
    if (building_words * 4 >= building.symbols) begin
      building_words = 0;
    end
  endfunction

  always @(negedge core_clk) begin
    logic [45:0] word;
    word = '0;
    if (forwarding) begin
      if (!forward_hold && core_rx_word[35] === 1'b1 && core_rst_n) begin
        if (forward_armed && core_rx_word[38:36] == KIND_EIEOS && core_rx_word[41:39] == 0) begin
          forward_armed = 1'b0;
          capturing = 1'b1;
        end
        if (!forward_armed) begin
          word = core_rx_word;
        end
      end
    end else if (write_queue.size() > 0 && !(pacing && skp_fill[0] === 1'b1) && write_budget != 0) begin
      word = write_queue.pop_front();
      write_budget -= (write_budget > 0);
    end
    if (word[35]) begin
      capture(word);
      words_written++;
    end
    core_tx_word <= word;
  end

  function automatic void write_block(block_t block);
    for (int j = 0; j < block.symbols / 4; j++) begin
      write_queue.push_back(lane_word(block, j, 1'b0));
    end
  endfunction

  // transmitted words

  int tx_starts = 0;
  int tx_stops = 0;
  int tx_eios_stops = 0;
  int tx_words = 0;
  realtime tx_first = 0;
  realtime tx_last = 0;

  always @(negedge tx_clk) begin
    bit after_eios;
    if ($realtime < 20.0) begin
    end else if (tx_idle === 1'b0) begin
      if (!tx.running) begin
        tx.begin_run(int'(core_tx_lane));
        tx_starts++;
        if (tx_first == 0) tx_first = $realtime;
      end
      tx.take_word(tx_data);
      tx_words++;
      tx_last = $realtime;
    end else if (tx_idle === 1'b1) begin
      bench_report::expect_true(tx_data === '0, "transmit idle", $sformatf("tx_data %08h while tx_idle", tx_data));
      if (tx.running) begin
        tx.stopped(after_eios);
        tx_stops++;
        tx_eios_stops += after_eios;
      end
    end else if (tx_rst_n) begin
      bench_report::fail("transmit idle", "tx_idle unknown");
    end
  end

  task automatic tx_pulse(ref logic signal);
    @(negedge tx_clk);
    signal = 1'b1;
    @(negedge tx_clk);
    signal = 1'b0;
  endtask

  task automatic wait_tx(int cycles);
    repeat (cycles) @(negedge tx_clk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // stop the read side, let it discard what it holds, and start afresh with the next words written
  task automatic transmit_stop();
    tx_pulse(skp_stop);
    wait_tx(60);
    tx.blocks.delete();
    capturing = 1'b1;
    building_words = 0;
  endtask

  // register ring

  int         ring_cycle = 0;
  int         ring_latency = 2;
  bit [39:0]  ring_seen [$];
  bit [3:0]   lane_number_reg = '0;
  bit [1:0]   polarity_reg = 2'b10;
  int         ring_run_bytes = 0;
  int         ring_reset_edges = 0;
  bit         ring_out_judged = 1'b0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    ring_reset_edges <= ring_rst_n ? 0 : ring_reset_edges + (ring_reset_edges < 2);
  end

  // The lane registers ring_rst_n before its station, so the output register takes its reset
  // value on the second rising edge in reset. Until the first reset has got there the outputs
  // hold whatever the flops started with, and are not judged.
  always @(negedge ring_clk) begin
    if (!ring_out_judged && ring_reset_edges == 2) begin
      ring_out_judged = 1'b1;
    end
    if (!ring_out_judged) begin
    end else if (ring_out_frame === 1'b1) begin
      ring_seen.push_back({ring_cycle, ring_out_data});
      ring_run_bytes++;
    end else begin
      if (ring_run_bytes % 4 != 0) begin
        bench_report::fail("ring", $sformatf("a run of %0d frame bytes left the lane", ring_run_bytes));
      end
      ring_run_bytes = 0;
    end
    if (ring_out_judged && ring_rst_n && ring_out_frame !== 1'b0 && ring_out_frame !== 1'b1) begin
      bench_report::fail("ring", "ring_out_frame unknown");
    end
    if (!ring_rst_n && ring_reset_edges == 2 && ring_out_frame !== 1'b0) begin
      bench_report::fail("ring", $sformatf("ring_out_frame %b two edges into the ring reset", ring_out_frame));
    end
  end

  // sends frames back to back and checks every byte on the way out
  task automatic ring_frames(input bit [7:0] frame [$], output bit [7:0] data_out [$], input bit expect_out = 1'b1);
    int sent [$];
    data_out.delete();
    ring_seen.delete();
    foreach (frame[i]) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = frame[i];
      sent.push_back(ring_cycle);
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = '0;
    repeat (ring_latency + 4) @(negedge ring_clk);

    if (!expect_out) begin
      bench_report::expect_true(ring_seen.size() == 0, "ring", $sformatf("%0d bytes forwarded", ring_seen.size()));
      return;
    end
    if (ring_seen.size() != frame.size()) begin
      bench_report::fail("ring", $sformatf("%0d bytes left the lane, %0d entered", ring_seen.size(), frame.size()));
      return;
    end
    for (int i = 0; i < frame.size(); i += 4) begin
      bit [7:0] address = frame[i];
      bit [7:0] command = frame[i + 1];
      bit [7:0] status = frame[i + 3];
      bit       taken = (address == 0);
      for (int k = 0; k < 4; k++) begin
        bench_report::expect_true(int'(ring_seen[i + k][39:8]) == sent[i + k] + ring_latency, "ring latency",
          $sformatf("byte %0d left %0d cycles after it entered", i + k, int'(ring_seen[i + k][39:8]) - sent[i + k]));
      end
      bench_report::expect_true(ring_seen[i][7:0] == address - 8'd1, "ring address",
        $sformatf("address %02h left as %02h", address, ring_seen[i][7:0]));
      bench_report::expect_true(ring_seen[i + 1][7:0] == command, "ring command",
        $sformatf("command %02h left as %02h", command, ring_seen[i + 1][7:0]));
      bench_report::expect_true(ring_seen[i + 3][7:0] == {status[7:1], status[0] | taken}, "ring status",
        $sformatf("status %02h left as %02h at address %02h", status, ring_seen[i + 3][7:0], address));
      if (!taken || command[7]) begin
        bench_report::expect_true(ring_seen[i + 2][7:0] == frame[i + 2], "ring data",
          $sformatf("data %02h left as %02h", frame[i + 2], ring_seen[i + 2][7:0]));
      end
      data_out.push_back(ring_seen[i + 2][7:0]);
    end
  endtask

  task automatic ring_write(bit [6:0] register, bit [7:0] value);
    bit [7:0] frame [$] = '{8'h00, {1'b1, register}, value, 8'h00};
    bit [7:0] data_out [$];
    ring_frames(frame, data_out);
    case (register)
      7'h00: lane_number_reg = value[3:0];
      7'h01: polarity_reg = value[1:0];
      7'h09: rx.error_count = 0;
      default: ;
    endcase
  endtask

  task automatic ring_read(bit [6:0] register, output bit [7:0] value);
    bit [7:0] frame [$] = '{8'h00, {1'b0, register}, 8'($urandom), 8'($urandom) & 8'hFE};
    bit [7:0] data_out [$];
    ring_frames(frame, data_out);
    value = (data_out.size() > 0) ? data_out[0] : 8'hXX;
  endtask

  task automatic expect_register(bit [6:0] register, bit [7:0] want, string name);
    bit [7:0] value;
    ring_read(register, value);
    bench_report::expect_true(value === want, name,
      $sformatf("register %02h reads %02h, expected %02h", register, value, want));
  endtask

  // status is a synchronized copy, up to 100 ns old
  task automatic expect_status(bit locked, bit inverted, bit idle, string name);
    #200ns;
    expect_register(7'h08, {5'd0, idle, inverted, locked}, name);
  endtask

  // bring-up

  task automatic release_ring();
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
  endtask

  task automatic release_core();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core(4);
  endtask

  task automatic release_transmit();
    @(negedge tx_clk);
    tx_rst_n = 1'b1;
    wait_tx(4);
  endtask

  // the PHY releases the receive reset with its clock running; the model takes the lane number here
  task automatic release_receive();
    rx.receive_reset(int'(lane_number_reg));
    rx_running = 1'b1;
    repeat (20) @(negedge rx_clk);
    rx_rst_n = 1'b1;
  endtask

  // about 120 cycles before the first EIEOS, so that the block search has started
  task automatic start_stream();
    rx.push_bits($urandom % 130);
    for (int i = 0; i < 30; i++) begin
      rx.push(data_block());
    end
    rx.push(ordered_set(KIND_EIEOS));
  endtask

  task automatic push_traffic(int blocks);
    for (int i = 0; i < blocks; i++) begin
      rx.push(traffic_block());
    end
  endtask

  // waits until every bit queued so far has left the PHY
  task automatic wait_stream();
    longint target = rx_bits_sent + rx.wire_bits.size();
    while (rx_bits_sent < target) begin
      @(negedge rx_clk);
    end
    wait_core(60);
  endtask

  // ends lock with an EIOS, so that the last block on the wire is whole
  task automatic end_stream();
    feeding = 1'b0;
    rx.push(ordered_set(KIND_EIOS));
    for (int i = 0; i < 3; i++) begin
      rx.push(data_block());
    end
    wait_stream();
  endtask

  task automatic expect_stream_done(string name);
    bench_report::expect_true(words_owed() == 0, name, $sformatf("%0d expected words never arrived", words_owed()));
    bench_report::expect_true(resync_mode == 0, name, "the lane words were never found again after a reset");
  endtask

  task automatic bring_up(bit [1:0] polarity);
    void'($urandom(seed));
    release_ring();
    ring_write(7'h00, 8'(lane_number));
    ring_write(7'h01, {6'd0, polarity});
    release_core();
    release_transmit();
    release_receive();
  endtask

  // tests

  // monitors used by the tests

  int  wake_rises [$];
  int  eios_seen = 0;
  bit  wake_before = 1'b0;
  bit  core_held = 1'b0;
  bit  transmit_held = 1'b0;
  int  core_held_cycles = 0;
  int  transmit_held_cycles = 0;

  always @(negedge core_clk) begin
    if (core_wake === 1'b1 && !wake_before) begin
      wake_rises.push_back(core_cycle);
    end
    wake_before = (core_wake === 1'b1);
    if (core_rx_word[35] === 1'b1 && core_rx_word[38:36] == KIND_EIOS && core_rx_word[41:39] == 3) begin
      eios_seen++;
    end
    core_held_cycles = core_held ? core_held_cycles + 1 : 0;
    if (core_held_cycles > 3) begin
      bench_report::expect_true(core_rx_word[35] === 1'b0, "core reset", "a word is read during the core reset");
    end
  end

  always @(negedge tx_clk) begin
    transmit_held_cycles = transmit_held ? transmit_held_cycles + 1 : 0;
    if (transmit_held_cycles > 3) begin
      bench_report::expect_true(tx_idle === 1'b1 && tx_data === '0, "transmit reset",
        $sformatf("tx_idle %b tx_data %08h during the transmit reset", tx_idle, tx_data));
    end
  end

  // grouped SKP decision of a one-lane link, registered once as in the top
  bit skp_control = 1'b0;

  always @(negedge tx_clk) begin
    if (skp_control) begin
      skp_add <= skp_fill[1] === 1'b1 && skp_fill[0] !== 1'b1;
      skp_drop <= skp_fill[0] === 1'b1 && skp_fill[1] !== 1'b1;
    end
  end

  task automatic expect_fill(int words, string name);
    bit [2:0] want = {words <= 2, words < DEPTH / 2 - 2, words > 5 * DEPTH / 8 - 2};
    bench_report::expect_true(skp_fill === want, name,
      $sformatf("skp_fill %b with %0d words held, expected %b", skp_fill, words, want));
  endtask

  task automatic wait_written();
    while (write_queue.size() > 0) begin
      @(negedge core_clk);
    end
  endtask

  // waits until the read side has sent all but the last few blocks written
  task automatic wait_sent(int left);
    wait_written();
    for (int i = 0; i < 4000 && tx.blocks.size() > left; i++) begin
      @(negedge tx_clk);
    end
    bench_report::expect_true(tx.blocks.size() <= left, "transmit", $sformatf("%0d blocks never sent", tx.blocks.size()));
  endtask

  // a link of one lane as the top forms it: forward from an EIEOS, start once refilled

  task automatic form_link();
    forward_hold = 1'b1;
    tx_pulse(skp_stop);
    wait_tx(60);
    tx.blocks.delete();
    building_words = 0;
    capturing = 1'b0;
    forward_armed = 1'b1;
    forward_hold = 1'b0;
    for (int i = 0; i < 4000 && !(capturing && tx.blocks.size() >= 2 && skp_fill[1] === 1'b0); i++) begin
      @(negedge tx_clk);
    end
    bench_report::expect_true(capturing && skp_fill[1] === 1'b0, "link", "the transmit buffer never filled");
    tx_pulse(skp_start);
  endtask

  task automatic expect_running(string name);
    int stops = tx_stops;
    int sent = tx.sent_blocks;
    #600ns;
    bench_report::expect_true(tx_stops == stops && tx.running, name, "the transmit lane stopped");
    bench_report::expect_true(tx.sent_blocks > sent + 100, name,
      $sformatf("%0d blocks sent in 600 ns", tx.sent_blocks - sent));
  endtask

  function automatic void forget_receive(bit after_eieos);
    foreach (rx.expected[i]) begin
      rx.expected[i].optional = 1'b1;
    end
    rx.mark_resync(after_eieos);
  endfunction

  // receive path: every field of the lane word on good and bad blocks

  task automatic test_receive();
    bit [7:0] near [$] = '{8'h67, 8'h1F, 8'h2C, 8'hAB, 8'h01, 8'hFE, 8'h65, 8'h2E};
    bit [7:0] identifiers [$] = '{SYM_SKP, SYM_EIEOS_LOW, SYM_EIOS, SYM_TS1, SYM_TS2};
    int       sweep_start;
    bring_up({1'b0, invert});
    start_stream();

    for (int length = 8; length <= 24; length += 4) begin
      rx.push(skp_block(length));
      rx.push(data_block());
    end
    push_traffic(40);

    // symbol 0 next to an ordered set identifier names kind other
    $display("%0.1f ns: symbol 0 next to an ordered set identifier names kind other", $realtime);
    foreach (near[i]) begin
      rx.push(ordered_set(KIND_OTHER, near[i]));
      rx.push(data_block());
    end
    foreach (identifiers[k]) begin
      for (int b = 0; b < 8; b++) begin
        bit [7:0] first = identifiers[k] ^ 8'(1 << b);
        if (first inside {identifiers}) continue;
        rx.push(ordered_set(KIND_OTHER, first));
        rx.push(data_block());
      end
    end

    // invalid headers one at a time keep lock
    $display("%0.1f ns: invalid headers one at a time keep lock", $realtime);
    for (int i = 0; i < 6; i++) begin
      rx.push(data_block((i % 2) ? 2'b11 : 2'b00));
      push_traffic(20);
    end

    // four invalid headers lose lock; the next EIEOS brings it back with error bit 1
    $display("%0.1f ns: four invalid headers lose lock; the next EIEOS brings it back with error bit 1", $realtime);
    rx.push(data_block(2'b00));
    rx.push(data_block());
    rx.push(data_block(2'b11));
    rx.push(data_block(2'b00));
    rx.push(data_block(2'b11));
    for (int i = 0; i < 3; i++) begin
      rx.push(data_block());
    end
    rx.push(ordered_set(KIND_EIEOS));
    push_traffic(30);

    // an EIOS drops lock with no error
    $display("%0.1f ns: an EIOS drops lock with no error", $realtime);
    rx.push(ordered_set(KIND_EIOS));
    for (int i = 0; i < 3; i++) begin
      rx.push(data_block());
    end
    rx.push(ordered_set(KIND_EIEOS));
    push_traffic(20);

    // An EIEOS in the inverse polarity takes lock at every bit offset of the word and is not
    // delivered. Lock goes by an EIOS, or by four invalid headers on every other offset, so that
    // the first block after the inverse EIEOS carries error bit 1. The whole stream is queued at
    // once, so a pad before each EIEOS moves it one bit further along the word.
    $display("%0.1f ns: an EIEOS in the inverse polarity takes lock at every bit offset", $realtime);
    sweep_start = rx.wire_bits.size();
    for (int offset = 0; offset < 32; offset++) begin
      if (offset % 2 == 0) begin
        rx.push(ordered_set(KIND_EIOS));
      end else begin
        rx.push(data_block(2'b00));
        rx.push(data_block(2'b11));
        rx.push(data_block(2'b00));
        rx.push(data_block(2'b11));
      end
      rx.push(data_block());
      rx.push(data_block());
      rx.push_bits(((sweep_start + offset - rx.wire_bits.size()) % 32 + 32) % 32);
      rx.push_inverse_eieos();
      push_traffic(4);
    end
    rx.push(ordered_set(KIND_EIEOS));
    push_traffic(200);

    end_stream();
    expect_stream_done("receive");
    for (int k = 0; k < 7; k++) begin
      $display("kind %0d: %0d blocks delivered", k, rx.kinds[k]);
    end

    expect_status(1'b0, invert, 1'b0, "status after the EIOS");
    expect_register(7'h09, 8'(rx.error_count), "error count");
    ring_write(7'h09, 8'h5A);
    expect_register(7'h09, 8'h00, "error count cleared");
    bench_report::expect_true(core_rx_lane === 4'(lane_number), "core lane",
      $sformatf("core_rx_lane %0d, expected %0d", core_rx_lane, lane_number));
    bench_report::expect_true(core_rx_idle === 1'b0, "core idle", "core_rx_idle high with the receive reset released");
  endtask

  // malformed ordered sets and a SKP that loses lock

  task automatic test_errors();
    bring_up(2'b00);
    start_stream();
    push_traffic(20);

    // a wrong fixed symbol keeps the kind and flags every word of the block
    $display("%0.1f ns: a wrong fixed symbol keeps the kind and flags every word of the block", $realtime);
    for (int s = 1; s < 16; s++) begin
      rx.push(malformed(ordered_set(KIND_EIEOS), s));
      rx.push(ordered_set(KIND_EIEOS));
      rx.push(traffic_block(1'b0));
    end
    for (int length = 8; length <= 24; length += 4) begin
      int s = 1 + $urandom % 3 + 4 * ($urandom % (length / 4 - 1));
      rx.push(malformed(skp_block(length), s));
      rx.push(data_block());
    end
    rx.push(malformed(ordered_set(KIND_EIOS), 1 + $urandom % 15));
    rx.push(data_block());
    rx.push(data_block());
    rx.push(ordered_set(KIND_EIEOS));
    push_traffic(20);

    // a SKP with no E1 in its second to sixth word loses lock
    $display("%0.1f ns: a SKP with no E1 in its second to sixth word loses lock", $realtime);
    rx.push(skp_block(28), 1'b1);
    for (int i = 0; i < 3; i++) begin
      rx.push(data_block());
    end
    rx.push(ordered_set(KIND_EIEOS));
    push_traffic(30);

    push_traffic(40);
    end_stream();
    expect_stream_done("errors");
    expect_register(7'h09, 8'(rx.error_count), "error count");
  endtask

  // automatic polarity detection in training

  task automatic expect_inversion(bit inverted, string name);
    bit [7:0] value;
    #200ns;
    ring_read(7'h08, value);
    bench_report::expect_true(value[1] === inverted && value[7:3] == 0, name,
      $sformatf("LANE_STATUS reads %02h, expected inversion %b", value, inverted));
  endtask

  task automatic expect_found(string name);
    bench_report::expect_true(resync_mode == 0, name, "the lane words were not found again");
  endtask

  // an EIEOS first, so that the identifiers arrive with the lane locked in either polarity
  task automatic push_identifiers(int count, bit [2:0] kind);
    rx.push(ordered_set(KIND_EIEOS));
    for (int i = 0; i < count; i++) begin
      rx.push(ordered_set(kind));
    end
  endtask

  task automatic test_polarity();
    rx.invert = 1'b1;
    bring_up(2'b10);
    core_training = 1'b1;
    feed_plain = 1'b1;

    // locked on the inverse EIEOS; four inverted TS1 identifiers flip the lane
    $display("%0.1f ns: locked on the inverse EIEOS; four inverted TS1 identifiers flip the lane", $realtime);
    rx.mark_resync(1'b1);
    start_stream();
    for (int i = 0; i < 5; i++) begin
      rx.push(ordered_set(KIND_TS1));
    end
    for (int i = 0; i < 2; i++) begin
      rx.push(data_block());
    end
    rx.push(ordered_set(KIND_EIEOS));
    push_traffic(60);
    feeding = 1'b1;
    wait_stream();
    expect_found("detected flip");
    expect_status(1'b1, 1'b1, 1'b0, "status after the detected flip");

    // a write of POLARITY clears the flip; another block between identifiers clears the count
    $display("%0.1f ns: a write of POLARITY clears the flip; another block between identifiers clears the count", $realtime);
    rx.mark_resync(1'b1);
    ring_write(7'h01, 8'h02);
    #100ns;
    push_identifiers(3, KIND_TS2);
    rx.push(data_block());
    for (int i = 0; i < 3; i++) rx.push(ordered_set(KIND_TS1));
    rx.push(ordered_set(KIND_OTHER, 8'h87));
    for (int i = 0; i < 3; i++) rx.push(ordered_set(KIND_TS1));
    rx.push(data_block());
    wait_stream();
    expect_inversion(1'b0, "no flip on three inverted identifiers");

    // outside training nothing flips
    $display("%0.1f ns: outside training nothing flips", $realtime);
    core_training = 1'b0;
    #50ns;
    push_identifiers(6, KIND_TS1);
    rx.push(data_block());
    wait_stream();
    expect_inversion(1'b0, "no flip outside training");

    // back in training, four TS2 identifiers flip it
    $display("%0.1f ns: back in training, four TS2 identifiers flip it", $realtime);
    core_training = 1'b1;
    #50ns;
    push_identifiers(4, KIND_TS2);
    rx.push(data_block());
    rx.push(ordered_set(KIND_EIEOS));
    push_traffic(60);
    wait_stream();
    expect_found("second flip");
    expect_status(1'b1, 1'b1, 1'b0, "status after the second flip");

    // the ring's own inversion, with detection off
    $display("%0.1f ns: the ring's own inversion, with detection off", $realtime);
    rx.mark_resync(1'b1);
    ring_write(7'h01, 8'h01);
    #100ns;
    push_identifiers(6, KIND_TS1);
    rx.push(ordered_set(KIND_EIEOS));
    push_traffic(80);
    end_stream();
    expect_stream_done("set inversion");
    expect_status(1'b0, 1'b1, 1'b0, "status with the set inversion");
  endtask

  // a slow core clock overflows the receive buffer; the word after each loss carries error bit 3

  task automatic test_overflow();
    bring_up(2'b00);
    gap_mode = 1'b1;
    start_stream();
    feeding = 1'b1;
    #3us;
    end_stream();
    $display("%0d overflows", gaps);
    bench_report::expect_true(gaps > 10, "overflow flag", $sformatf("only %0d overflows seen", gaps));
    bench_report::expect_true(words_checked > 1000, "overflow flag", $sformatf("only %0d words read", words_checked));
  endtask

  // transmit path: fill marks, start, scrambler seed, SKP changes, stops

  task automatic write_traffic(int blocks, bit with_skp = 1'b1);
    for (int i = 0; i < blocks; i++) begin
      block_t block = with_skp ? traffic_block() : data_block();
      if (with_skp && $urandom % 12 == 0) block = data_block(($urandom % 2) ? 2'b11 : 2'b00);
      if (with_skp && $urandom % 12 == 0) block = malformed(ordered_set(KIND_EIEOS), 1 + $urandom % 15);
      write_block(block);
    end
  endtask

  task automatic skp_segment(bit add, bit drop, int change, int spacing);
    write_traffic(12, 1'b0);
    wait_sent(8);
    @(negedge tx_clk);
    skp_add = add;
    skp_drop = drop;
    tx.skp_change = change;
    for (int length = 8; length <= 24; length += 4) begin
      write_block(skp_block(length));
      write_traffic(spacing, 1'b0);
      write_block(malformed(skp_block(length), 1 + $urandom % 3));
      write_traffic(spacing, 1'b0);
    end
    write_traffic(20);
  endtask

  // fill marks: the held words less the prefetch, the same for every mark
  int       fill_words [$];
  bit [2:0] fill_seen [$];

  task automatic sample_fill(int words);
    fill_words.push_back(words);
    fill_seen.push_back(skp_fill);
  endtask

  task automatic expect_fill_marks();
    int fits = -1;
    for (int prefetch = 3; prefetch >= 0; prefetch--) begin
      bit good = 1'b1;
      foreach (fill_seen[i]) begin
        int words = fill_words[i];
        int fill = (words > prefetch) ? words - prefetch : 0;
        bit [2:0] want = {fill <= 2, fill < DEPTH / 2 - 2, fill > 5 * DEPTH / 8 - 2};
        good &= (fill_seen[i][2:0] == want);
      end
      if (good) fits = prefetch;
    end
    $display("fill marks: %0d samples, prefetch %0d", fill_seen.size(), fits);
    bench_report::expect_true(fits >= 0 && fill_seen.size() > 30, "fill marks",
      "no prefetch of 0 to 3 words explains skp_fill at every fill");
    if (fits < 0) begin
      foreach (fill_seen[i]) $display("  %0d words held: skp_fill %03b", fill_words[i], fill_seen[i]);
    end
  endtask

  task automatic test_transmit();
    block_t first [$];
    bring_up(2'b00);
    core_tx_lane = 4'(lane_number);
    skp_gate_en = 1'b1;
    pacing = 1'b0;
    write_budget = 0;
    capturing = 1'b1;
    wait_tx(40);
    sample_fill(0);

    // words before the first block start are skipped at the start
    $display("%0.1f ns: words before the first block start are skipped at the start", $realtime);
    write_queue.push_back(lane_word(data_block(), 2, 1'b0));
    write_queue.push_back(lane_word(data_block(), 3, 1'b0));
    for (int i = 0; i < 10; i++) begin
      first.push_back(traffic_block(1'b0));
    end
    foreach (first[i]) begin
      for (int j = 0; j < first[i].symbols / 4; j++) begin
        write_queue.push_back(lane_word(first[i], j, 1'b0));
      end
    end
    for (int words = 1; words <= 36; words++) begin
      write_budget = 1;
      wait_core(2);
      wait_tx(14);
      sample_fill(words);
    end
    write_budget = -1;
    expect_fill_marks();
    bench_report::expect_true(tx_idle === 1'b1, "transmit start", "the read side ran before a start");

    pacing = 1'b1;
    tx.skp_change = 0;
    tx_pulse(skp_start);
    write_traffic(60);
    wait_sent(10);
    bench_report::expect_true(tx_starts == 1, "transmit start", $sformatf("%0d starts", tx_starts));

    // a start while running is ignored
    $display("%0.1f ns: a start while running is ignored", $realtime);
    tx_pulse(skp_start);
    write_traffic(30);

    skp_segment(1'b1, 1'b0, 1, 20);
    skp_segment(1'b0, 1'b1, -1, 20);
    skp_segment(1'b1, 1'b1, 0, 20);
    skp_segment(1'b0, 1'b0, 0, 20);
    wait_sent(8);

    // the read side stops after the last word of an EIOS and discards what follows
    $display("%0.1f ns: the read side stops after the last word of an EIOS and discards what follows", $realtime);
    write_block(malformed(ordered_set(KIND_EIOS), 1 + $urandom % 15));
    write_traffic(6, 1'b0);
    write_block(ordered_set(KIND_EIOS));
    write_traffic(3, 1'b0);
    wait_written();
    wait_tx(100);
    bench_report::expect_true(tx_eios_stops == 1 && tx_idle === 1'b1, "EIOS stop",
      $sformatf("%0d stops after an EIOS", tx_eios_stops));

    // another seed at the next start
    $display("%0.1f ns: another seed at the next start", $realtime);
    tx.blocks.delete();
    building_words = 0;
    core_tx_lane = 4'((lane_number + 3) % 8 + 8 * ($urandom % 2));
    write_traffic(6);
    wait_written();
    wait_core(10);
    tx_pulse(skp_start);
    write_traffic(40);
    wait_sent(8);
    bench_report::expect_true(tx_starts == 2, "transmit start", $sformatf("%0d starts", tx_starts));

    // a stop cuts the block after the current word
    $display("%0.1f ns: a stop cuts the block after the current word", $realtime);
    skp_add = 1'b0;
    skp_drop = 1'b0;
    write_traffic(20);
    wait_tx(30);
    tx_pulse(skp_stop);
    wait_tx(8);
    bench_report::expect_true(tx_idle === 1'b1 && tx_stops == 2, "stop", "no stop on skp_stop");
    wait_written();
    wait_tx(80);

    // the buffer was discarded, so the next start begins with the first block written after it
    $display("%0.1f ns: the buffer was discarded, so the next start begins with the first block written after it", $realtime);
    tx.blocks.delete();
    building_words = 0;
    write_traffic(6);
    wait_written();
    wait_core(10);
    fork
      tx_pulse(skp_start);
      tx_pulse(skp_stop);
    join
    wait_tx(20);
    bench_report::expect_true(tx_idle === 1'b1 && tx_starts == 2, "stop and start", "a start won over a stop");
    wait_tx(60);
    tx.blocks.delete();
    building_words = 0;
    write_traffic(6);
    wait_written();
    wait_core(10);
    tx_pulse(skp_start);

    // an empty buffer stops the read side once every word written has left
    $display("%0.1f ns: an empty buffer stops the read side once every word written has left", $realtime);
    wait_tx(200);
    bench_report::expect_true(tx_idle === 1'b1 && tx_stops == 3 && tx.blocks.size() == 0, "empty stop",
      $sformatf("tx_idle %b, %0d stops, %0d blocks unsent", tx_idle, tx_stops, tx.blocks.size()));

    // a closed gate holds the lane in electrical idle; it starts when opened
    $display("%0.1f ns: a closed gate holds the lane in electrical idle; it starts when opened", $realtime);
    skp_gate_en = 1'b0;
    wait_tx(20);
    tx.blocks.delete();
    building_words = 0;
    write_traffic(6);
    wait_written();
    wait_tx(40);
    bench_report::expect_true(tx_idle === 1'b1, "transmit gate", "tx_idle low with the gate closed");
    skp_gate_en = 1'b1;
    wait_tx(4);
    tx_pulse(skp_start);
    write_traffic(30);
    wait_sent(0);
    wait_tx(40);
    bench_report::expect_true(tx_starts == 4, "transmit gate", $sformatf("%0d starts", tx_starts));
  endtask

  // SKP ordered sets a few blocks apart, each changed by the control of its own first word

  task automatic test_skp_close();
    bring_up(2'b00);
    core_tx_lane = 4'(lane_number);
    skp_gate_en = 1'b1;
    capturing = 1'b1;
    write_traffic(6, 1'b0);
    wait_written();
    wait_core(10);
    tx_pulse(skp_start);
    write_traffic(30, 1'b0);
    for (int round = 0; round < 3; round++) begin
      skp_segment(1'b0, 1'b1, -1, 2);
      skp_segment(1'b1, 1'b0, 1, 2);
    end
    wait_sent(0);
    bench_report::expect_true(tx_stops == 0 && tx.sent_blocks > 300, "SKP changes",
      $sformatf("%0d stops, %0d blocks sent", tx_stops, tx.sent_blocks));
  endtask

  // idle entry and wake

  task automatic expect_wake(string name);
    int rise;
    bench_report::expect_true(wake_rises.size() > 0, name, "core_wake never rose");
    if (wake_rises.size() == 0) return;
    rise = wake_rises[0];
    $display("%s: core_wake rose in core cycle %0d, first read in cycle %0d", name, rise, first_read_cycle);
    // the read starts 4 core cycles after the rise, and the first word read is on core_rx_word
    // after the fifth core_clk edge counted from the one that raised core_wake (interface, the lane's
    // core side)
    bench_report::expect_true(first_read_cycle - rise == 5, name,
      $sformatf("first read %0d core cycles after core_wake rose, expected 5", first_read_cycle - rise));
  endtask

  task automatic test_idle();
    int hold;
    bring_up(2'b00);
    start_stream();
    feeding = 1'b1;
    #1us;

    // the tracker declares the link idle on the EIOS, then the PHY asserts its reset and stops the clock
    $display("%0.1f ns: the tracker declares the link idle on the EIOS, then the PHY asserts its reset and stops the clock", $realtime);
    eios_seen = 0;
    feeding = 1'b0;
    rx.push(ordered_set(KIND_EIOS));
    rx.push_bits(32 * 30);
    while (eios_seen == 0) @(negedge core_clk);
    wait_core(2);
    core_link_idle = 1'b1;
    wait_stream();
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (8) @(negedge rx_clk);
    rx_running = 1'b0;
    wait_core(30);
    wake_rises.delete();
    bench_report::expect_true(core_rx_idle === 1'b1, "idle", "core_rx_idle low with the receive reset asserted");
    bench_report::expect_true(core_wake === 1'b0, "idle", "core_wake high with the receive buffer empty");
    expect_status(1'b0, 1'b0, 1'b1, "status in electrical idle");
    bench_report::expect_true(core_wake === 1'b0 && wake_rises.size() == 0, "idle", "core_wake rose in idle");

    // exit: the first word raises core_wake and the read starts 4 cycles later
    $display("%0.1f ns: exit: the first word raises core_wake and the read starts 4 cycles later", $realtime);
    wake_rises.delete();
    first_read_cycle = -1;
    release_receive();
    wait_core(10);
    bench_report::expect_true(core_rx_idle === 1'b0, "idle", "core_rx_idle high after the release");
    start_stream();
    push_traffic(60);
    feeding = 1'b1;
    hold = 2 + $urandom % 8;
    while (wake_rises.size() == 0) @(negedge core_clk);
    wait_core(hold);
    core_link_idle = 1'b0;
    wait_stream();
    expect_wake("wake after the receive reset");

    // idle without a receive reset; the link is held idle well past the wake
    $display("%0.1f ns: idle without a receive reset; the link is held idle well past the wake", $realtime);
    eios_seen = 0;
    feeding = 1'b0;
    rx.push(ordered_set(KIND_EIOS));
    rx.push_bits(32 * 40);
    while (eios_seen == 0) @(negedge core_clk);
    wait_core(1);
    core_link_idle = 1'b1;
    wait_stream();
    wait_core(40);
    wake_rises.delete();
    first_read_cycle = -1;
    bench_report::expect_true(core_wake === 1'b0, "idle", "core_wake high with the receive buffer empty");
    for (int i = 0; i < 4; i++) rx.push(data_block());
    rx.push(ordered_set(KIND_EIEOS));
    push_traffic(60);
    rx.push(ordered_set(KIND_EIOS));
    rx.push_bits(32 * 30);
    while (wake_rises.size() == 0) @(negedge core_clk);
    wait_core(40);
    core_link_idle = 1'b0;
    wait_stream();
    expect_wake("wake without a receive reset");
    expect_stream_done("wake without a receive reset");

    // the gate closes again while the buffer is empty, and every word after it is read
    $display("%0.1f ns: the gate closes again while the buffer is empty, and every word after it is read", $realtime);
    core_link_idle = 1'b1;
    wake_rises.delete();
    first_read_cycle = -1;
    wait_core(20);
    for (int i = 0; i < 4; i++) rx.push(data_block());
    rx.push(ordered_set(KIND_EIEOS));
    push_traffic(20);
    rx.push(ordered_set(KIND_EIOS));
    rx.push_bits(32 * 30);
    wait_stream();
    expect_wake("wake on a locked lane");
    expect_stream_done("wake on a locked lane");
    core_link_idle = 1'b0;
  endtask

  // each reset alone in mid-traffic, and an access right after it

  task automatic test_resets();
    bit [7:0] frame [$];
    bit [7:0] data_out [$];
    int stops;

    bring_up(2'b00);
    core_tx_lane = 4'(lane_number);
    skp_gate_en = 1'b1;
    forwarding = 1'b1;
    skp_control = 1'b1;
    tx.skp_any = 1'b1;
    start_stream();
    feeding = 1'b1;
    form_link();
    expect_running("link up");

    // transmit reset
    $display("%0.1f ns: transmit reset", $realtime);
    @(negedge tx_clk);
    tx_rst_n = 1'b0;
    transmit_held = 1'b1;
    wait_tx(40);
    transmit_held = 1'b0;
    tx_rst_n = 1'b1;
    form_link();
    expect_running("after the transmit reset");

    // receive reset, with an EIEOS in the first cycle after it
    $display("%0.1f ns: receive reset, with an EIEOS in the first cycle after it", $realtime);
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    feeding = 1'b0;
    forget_receive(1'b1);
    rx.receive_reset(int'(lane_number_reg));
    repeat (40) @(negedge rx_clk);
    bench_report::expect_true(core_rx_idle === 1'b1, "receive reset", "core_rx_idle low during the receive reset");
    rx.push(ordered_set(KIND_EIEOS));
    for (int i = 0; i < 30; i++) rx.push(data_block());
    rx.push(ordered_set(KIND_EIEOS));
    rx_rst_n = 1'b1;
    feeding = 1'b1;
    form_link();
    expect_running("after the receive reset");

    // core reset; a word is written in the first cycle after it
    $display("%0.1f ns: core reset; a word is written in the first cycle after it", $realtime);
    // words written shortly before the core reset may not reach the read side, so its cut is not checked
    @(negedge core_clk);
    tx.cut_unknown = 1'b1;
    core_rst_n = 1'b0;
    core_held = 1'b1;
    forget_receive(1'b0);
    wait_core(30);
    core_held = 1'b0;
    core_rst_n = 1'b1;
    #120ns;
    tx.cut_unknown = 1'b0;
    bench_report::expect_true(core_rx_lane === lane_number_reg, "core reset",
      $sformatf("core_rx_lane %0d after the core reset, expected %0d", core_rx_lane, lane_number_reg));
    form_link();
    expect_running("after the core reset");

    // ring reset: a frame in the reset is dropped, the others domains run on
    $display("%0.1f ns: ring reset: a frame in the reset is dropped, the others domains run on", $realtime);
    stops = tx_stops;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    frame = '{8'h00, 8'h80, 8'h03, 8'h00};
    ring_frames(frame, data_out, 1'b0);
    ring_rst_n = 1'b1;
    lane_number_reg = '0;
    polarity_reg = 2'b10;
    rx.error_count = 0;
    @(negedge ring_clk);
    frame = '{8'h00, 8'h01, 8'h00, 8'h00};
    ring_frames(frame, data_out);
    bench_report::expect_true(data_out.size() == 1 && data_out[0] == 8'h02, "ring reset",
      "POLARITY is not at its reset value after the ring reset");
    expect_register(7'h00, 8'h00, "ring reset");
    expect_register(7'h09, 8'(rx.error_count), "ring reset");
    bench_report::expect_true(core_rx_lane === 4'(lane_number), "ring reset", "core_rx_lane changed with the ring reset");
    expect_running("after the ring reset");
    bench_report::expect_true(tx_stops == stops, "ring reset", "the transmit lane stopped on the ring reset");

    // the lane number of 0 reaches the core side at its release and the receive side at its own
    $display("%0.1f ns: the lane number of 0 reaches the core side at its release and the receive side at its own", $realtime);
    @(negedge core_clk);
    tx.cut_unknown = 1'b1;
    core_rst_n = 1'b0;
    forget_receive(1'b0);
    wait_core(10);
    core_rst_n = 1'b1;
    #120ns;
    bench_report::expect_true(core_rx_lane === 4'd0, "core reset",
      $sformatf("core_rx_lane %0d after the ring reset and a core reset, expected 0", core_rx_lane));
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    feeding = 1'b0;
    forget_receive(1'b1);
    rx.receive_reset(0);
    repeat (30) @(negedge rx_clk);
    rx_rst_n = 1'b1;
    core_tx_lane = 4'd0;
    start_stream();
    feeding = 1'b1;
    form_link();
    expect_running("lane number 0");
    end_stream();
    wait_tx(200);
    expect_stream_done("resets");
    bench_report::expect_true(tx_eios_stops == 1, "resets", "the transmit lane did not stop after the EIOS");
  endtask

  // register ring

  task automatic test_ring();
    bit [6:0] unused [$] = '{7'h02, 7'h03, 7'h07, 7'h0A, 7'h10, 7'h48, 7'h7F};
    bit [7:0] frame [$];
    bit [7:0] data_out [$];
    bit [7:0] value;

    void'($urandom(seed));
    release_ring();
    release_core();
    release_transmit();

    // frames for other stations pass with the address less one
    $display("%0.1f ns: frames for other stations pass with the address less one", $realtime);
    for (int i = 0; i < 12; i++) begin
      bit [7:0] address = (i < 10) ? 8'(i + 1) : 8'($urandom);
      if (address == 0) address = 8'h33;
      frame = '{address, 8'($urandom), 8'($urandom), 8'($urandom)};
      ring_frames(frame, data_out);
    end

    // reset values, status in the receive reset, unused addresses
    $display("%0.1f ns: reset values, status in the receive reset, unused addresses", $realtime);
    expect_register(7'h00, 8'h00, "LANE_NUMBER reset");
    expect_register(7'h01, 8'h02, "POLARITY reset");
    expect_register(7'h08, 8'h04, "LANE_STATUS in the receive reset");
    expect_register(7'h09, 8'h00, "ERROR_COUNT reset");
    foreach (unused[i]) begin
      expect_register(unused[i], 8'h00, "unused address");
    end

    // named bits only
    $display("%0.1f ns: named bits only", $realtime);
    ring_write(7'h00, 8'hFF);
    expect_register(7'h00, 8'h0F, "LANE_NUMBER bits");
    ring_write(7'h01, 8'hFC);
    expect_register(7'h01, 8'h00, "POLARITY bits");
    ring_write(7'h01, 8'hFF);
    expect_register(7'h01, 8'h03, "POLARITY bits");
    ring_write(7'h08, 8'hFF);
    ring_write(7'h05, 8'hFF);
    expect_register(7'h05, 8'h00, "write of an unused address");
    expect_register(7'h08, 8'h04, "write of LANE_STATUS");

    // write then read in back-to-back frames
    $display("%0.1f ns: write then read in back-to-back frames", $realtime);
    frame = '{8'h00, 8'h80, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00, 8'h80, 8'h00, 8'h81, 8'h01, 8'h00,
              8'h00, 8'h01, 8'hFF, 8'h00, 8'h02, 8'h81, 8'h03, 8'h01};
    ring_frames(frame, data_out);
    bench_report::expect_true(data_out[1] == 8'h06 && data_out[3] == 8'h01, "ring order",
      $sformatf("reads after writes returned %02h and %02h", data_out[1], data_out[3]));
    lane_number_reg = 4'd6;
    lane_number = 6;
    polarity_reg = 2'b01;
    ring_write(7'h01, 8'h00);

    // a saturating count of invalid headers while locked
    $display("%0.1f ns: a saturating count of invalid headers while locked", $realtime);
    release_receive();
    start_stream();
    feeding = 1'b1;
    for (int burst = 0; burst < 88; burst++) begin
      for (int i = 0; i < 3; i++) rx.push(data_block(($urandom % 2) ? 2'b11 : 2'b00));
      for (int i = 0; i < 17; i++) rx.push(data_block());
    end
    wait_stream();
    expect_status(1'b1, 1'b0, 1'b0, "LANE_STATUS locked");
    expect_register(7'h09, 8'hFF, "ERROR_COUNT saturated");
    ring_write(7'h09, 8'h00);
    expect_register(7'h09, 8'h00, "ERROR_COUNT cleared");
    for (int i = 0; i < 5; i++) begin
      rx.push(data_block(2'b00));
      for (int k = 0; k < 17; k++) rx.push(data_block());
    end
    end_stream();
    expect_stream_done("error count");
    #200ns;
    expect_register(7'h09, 8'd5, "ERROR_COUNT");

    // the count survives a receive reset, and a ring reset clears it
    $display("%0.1f ns: the count survives a receive reset, and a ring reset clears it", $realtime);
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    #300ns;
    expect_register(7'h09, 8'd5, "ERROR_COUNT through a receive reset");
    expect_status(1'b0, 1'b0, 1'b1, "LANE_STATUS in the receive reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    frame = '{8'h00, 8'h09, 8'h00, 8'h00};
    ring_frames(frame, data_out, 1'b0);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    frame = '{8'h00, 8'h09, 8'h77, 8'h00};
    ring_frames(frame, data_out);
    bench_report::expect_true(data_out.size() == 1 && data_out[0] == 8'h00, "ring reset",
      "ERROR_COUNT not cleared by the ring reset, or the first frame after it not taken");
    expect_register(7'h00, 8'h00, "LANE_NUMBER after the ring reset");
  endtask

  // sustained run with every path busy: received words looped back to the transmit side

  task automatic test_workload();
    bit [7:0] data_out [$];
    rx_period = 1.0;
    bring_up(2'b10);
    core_tx_lane = 4'(lane_number);
    core_training = 1'b1;
    skp_gate_en = 1'b1;
    forwarding = 1'b1;
    skp_control = 1'b1;
    tx.skp_any = 1'b1;
    feed_errors = 1'b1;
    start_stream();
    feeding = 1'b1;
    form_link();
    tx_first = $realtime;
    tx.sent_bits = 0;
    fork
      begin
        #8us;
      end
      forever begin
        bit [7:0] frame [$];
        frame = '{8'h00, 8'h08, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h03, 8'h80, 8'($urandom), 8'h00,
                  8'h00, 8'h89, 8'h00, 8'h00, 8'h00, 8'h80, 8'(lane_number), 8'h00};
        ring_frames(frame, data_out);
      end
    join_any
    disable fork;
    $display("FIGURE words_per_ns %0.4f", real'(tx.sent_bits) / 32.0 / (tx_last - tx_first));
    bench_report::expect_true(tx_stops == 0, "workload", $sformatf("%0d transmit stops", tx_stops));
    end_stream();
    wait_tx(200);
    expect_stream_done("workload");
  endtask

  // a SKP with a line error in one of its AA words is still framed by its E1

  function automatic block_t skp_line_error(int symbols, int word, bit [7:0] value);
    block_t block = skp_block(symbols);
    block.plain[32 * word +: 8] = value;
    block.malformed = 1'b1;
    return block;
  endfunction

  task automatic test_skp_error();
    bring_up(2'b00);
    start_stream();
    feed_plain = 1'b1;
    feeding = 1'b1;
    wait_stream();

    // the case of the rule: a 20-symbol SKP whose symbol 8 reads 3C, in L0 with no EIEOS after it
    $display("%0.1f ns: a 20-symbol SKP whose symbol 8 reads 3C", $realtime);
    word_rule = "Block lock and Ordered sets, a malformed SKP is framed by its E1";
    rx.push(skp_line_error(20, 2, 8'h3C));
    wait_stream();
    expect_status(1'b1, 1'b0, 1'b0, "Block lock, lock kept after a SKP with a line error");

    // symbol 0 of every AA word after the first, for each length that has one
    $display("%0.1f ns: a line error in symbol 0 of each inner AA word", $realtime);
    for (int length = 12; length <= 24; length += 4) begin
      for (int word = 1; word < length / 4 - 1; word++) begin
        bit [7:0] value;
        do begin
          value = 8'($urandom);
        end while (value == SYM_SKP || value == SYM_SKP_END);
        rx.push(skp_line_error(length, word, value));
        for (int i = 0; i < 6; i++) rx.push(traffic_block(1'b0));
      end
    end
    wait_stream();
    expect_status(1'b1, 1'b0, 1'b0, "Block lock, lock kept after SKP ordered sets with line errors");
    end_stream();
    expect_stream_done(word_rule);
    expect_register(7'h09, 8'(rx.error_count), "Lane registers, ERROR_COUNT after SKP ordered sets with line errors");
  endtask

  // a SKP with no E1 in its second to sixth word loses lock at the SKP

  task automatic test_skp_lost();
    bit [7:0] lose [$] = '{SYM_SKP, SYM_SKP, 8'h3C};
    int       lengths [$] = '{20, 24, 24};
    longint   skp_end;
    int       sixth;
    bring_up(2'b00);
    start_stream();
    feed_plain = 1'b1;
    feeding = 1'b1;
    wait_stream();
    word_rule = "Block lock, a SKP with no E1 in its second to sixth word loses lock";

    foreach (lose[k]) begin
      block_t block = skp_block(lengths[k]);
      block.plain[8 * (lengths[k] - 4) +: 8] = lose[k];
      $display("%0.1f ns: a %0d-symbol SKP whose E1 reads %02h", $realtime, lengths[k], lose[k]);
      feeding = 1'b0;
      rx.push(data_block(2'b00));
      for (int i = 0; i < 20; i++) rx.push(data_block());
      rx.push(block, 1'b1);
      skp_end = rx_bits_sent + rx.wire_bits.size();
      sixth = rx.wire_bits.size();

      // out of lock nothing is delivered or counted, invalid headers included
      for (int i = 0; i < 100; i++) begin
        rx.push(data_block((i % 25 == 3) ? 2'b11 : (i % 25 == 4) ? 2'b00 : SYNC_DATA));
      end

      // the sixth word that the lane reads in search of the E1 may be delivered with the SKP
      if (lengths[k] < 24) begin
        expected_t entry = '0;
        bit [31:0] bits;
        for (int b = 0; b < 32; b++) bits[b] = rx.wire_bits[sixth + b];
        entry.word = lane_word(block, 0, 1'b0);
        entry.word[31:0] = bits;
        entry.word[34] = 1'b0;
        entry.word[41:39] = 3'd5;
        entry.optional = 1'b1;
        entry.loose = 1'b1;
        entry.block = rx.expected[rx.expected.size() - 1].block;
        rx.expected.push_back(entry);
      end
      while (rx_bits_sent < skp_end + 32 * 20) @(negedge rx_clk);
      expect_status(1'b0, 1'b0, 1'b0, "Block lock, lock lost at a SKP with no E1");
      rx.push(ordered_set(KIND_EIEOS));
      for (int i = 0; i < 20; i++) rx.push(traffic_block(1'b0));
      feeding = 1'b1;
      wait_stream();
      expect_register(7'h09, 8'(rx.error_count), "Lane registers, ERROR_COUNT counts only while locked");
    end
    end_stream();
    expect_stream_done(word_rule);
  endtask

  // error bit 1 around a relock, watched from before the loss until the stream after it
  bit    relock_watch = 1'b0;
  int    relock_eieos = 0;
  bit    relock_first_error = 1'b0;
  int    relock_later = 0;
  string relock_stray = "";

  always @(negedge core_clk) begin
    bit eieos_start;
    if (relock_watch && core_rst_n && core_rx_word[35] === 1'b1) begin
      eieos_start = core_rx_word[38:36] == KIND_EIEOS && core_rx_word[41:39] == 0;
      relock_eieos += eieos_start;
      if (eieos_start && relock_eieos == 1) begin
        relock_first_error = core_rx_word[43];
      end else if (core_rx_word[43] === 1'b1) begin
        if (relock_later == 0) begin
          relock_stray = $sformatf("%s, after %0d EIEOS", describe(core_rx_word), relock_eieos - eieos_start);
        end
        relock_later++;
      end
    end
  end

  task automatic expect_relock(string name);
    bench_report::expect_true(relock_eieos == 2, name,
      $sformatf("%0d EIEOS delivered, expected the one that takes lock and the one after it", relock_eieos));
    bench_report::expect_true(relock_first_error, name, "error bit 1 clear on the first word of the EIEOS that takes lock");
    bench_report::expect_true(relock_later == 0, name,
      $sformatf("%0d later words with error bit 1, the first %s", relock_later, relock_stray));
    relock_eieos = 0;
    relock_first_error = 1'b0;
    relock_later = 0;
    relock_stray = "";
  endtask

  // a word that the lane reads at a place where the bench put no word boundary
  function automatic expected_t wire_word(int position, bit [1:0] header, bit [2:0] kind, int index, bit [31:0] key,
                                          int block);
    expected_t entry = '0;
    for (int b = 0; b < 32; b++) begin
      entry.word[b] = rx.wire_bits[position + b] ^ rx.invert ^ key[b];
    end
    entry.word[33:32] = header;
    entry.word[34] = (index == 0);
    entry.word[35] = 1'b1;
    entry.word[38:36] = kind;
    entry.word[41:39] = 3'(index);
    entry.optional = 1'b1;
    entry.loose = 1'b1;
    entry.block = block;
    return entry;
  endfunction

  // A 12-symbol SKP whose E1 reads AA is cut short by an EIEOS, a second EIEOS and TS2 blocks
  // follow. The lane reads the SKP for six words, the last three from the first EIEOS, and loses
  // lock at the sixth as it finds that EIEOS at its own offset. The SKP header takes each even or
  // each odd bit offset of the word in turn.
  task automatic test_skp_relock();
    bring_up({1'b0, invert});
    start_stream();
    feed_plain = 1'b1;
    feeding = 1'b1;
    wait_stream();
    word_rule = "Block lock, error bit 1 on the first word after lock is regained";
    relock_watch = 1'b1;

    for (int round = 0; round < 16; round++) begin
      block_t skp = skp_block(12);
      int     phase = int'((rx_bits_sent + rx.wire_bits.size()) % 32);
      int     target = phase % 2 + 2 * round;
      int     blocks = 4 + ((target - phase + 32) % 32) / 2;
      int     first;
      int     tail;
      skp.plain[8 * 8 +: 8] = SYM_SKP;
      skp.malformed = 1'b1;
      $display("%0.1f ns: TS1 blocks, a SKP at bit offset %0d whose E1 reads AA, two EIEOS, TS2 blocks", $realtime,
               (phase + 2 * blocks) % 32);
      for (int i = 0; i < blocks; i++) rx.push(ordered_set(KIND_TS1));
      rx.push(skp, 1'b1);
      first = rx.expected.size();
      tail = rx.wire_bits.size();
      rx.push(ordered_set(KIND_EIEOS));
      rx.push(ordered_set(KIND_EIEOS));
      for (int i = 0; i < 8; i++) rx.push(ordered_set(KIND_TS2));

      // words 3 to 5 of the SKP as the lane reads them, if they get through before the lock block
      for (int j = 3; j < 6; j++) begin
        rx.expected.insert(first + j - 3,
          wire_word(tail + 32 * (j - 3), SYNC_ORDERED_SET, KIND_SKP, j, '0, rx.expected[first - 1].block));
      end

      wait_stream();
      expect_relock("Block lock, error bit 1 once after a SKP cut short by an EIEOS");
    end
    relock_watch = 1'b0;
    end_stream();
    expect_stream_done(word_rule);
  endtask

  // The third of three invalid headers starts a block that is cut short by an EIEOS, so that the
  // place where the lane looks for the next header falls into a run of that EIEOS. The lane reads
  // a fourth invalid header there and loses lock, while the EIEOS search completes at another bit
  // offset. Each round moves the EIEOS to another distance from that header, with the header on
  // two equal bits, so that the search completes before, with or after the fourth header.
  task automatic test_header_relock();
    int distances [$];
    for (int distance = 34; distance < 96; distance++) begin
      if (distance != 64 && distance != 65) distances.push_back(distance);
    end
    distances.shuffle();

    bring_up({1'b0, invert});
    start_stream();
    feed_plain = 1'b1;
    feeding = 1'b1;
    wait_stream();
    word_rule = "Block lock, error bit 1 on the first word after lock is regained";
    relock_watch = 1'b1;

    foreach (distances[round]) begin
      int        distance = distances[round];
      int        blocks = 2 + $urandom % 8;
      bit        whole [130];
      int        start;
      int        first;
      int        third;
      bit [1:0]  header;
      bit [31:0] key;
      scrambler  probe = new(0);
      $display("%0.1f ns: three invalid headers, the third block cut short by an EIEOS %0d bits before the fourth header",
               $realtime, distance);
      for (int i = 0; i < blocks; i++) rx.push(ordered_set(KIND_TS1));
      rx.push(data_block(2'b00));
      rx.push(data_block(2'b11));
      rx.push(data_block(2'b00));
      start = rx.wire_bits.size() - 130;
      first = rx.expected.size() - 4;
      third = rx.expected[first].block;
      for (int b = 0; b < 130; b++) whole[b] = rx.wire_bits[start + b];
      repeat (distance) void'(rx.wire_bits.pop_back());

      // the fourth header lies in the EIEOS, which takes lock again; the key runs on over it
      probe.state = rx.lfsr.state;
      for (int s = 0; s < 4; s++) key[8 * s +: 8] = probe.next_key();
      rx.locked = 1'b0;
      rx.lock_error = 1'b1;
      rx.push(ordered_set(KIND_EIEOS));
      rx.push(ordered_set(KIND_EIEOS));
      for (int i = 0; i < 8; i++) rx.push(ordered_set(KIND_TS2));

      // words of the cut block carry EIEOS bits past the cut, and the lock block may overtake them
      for (int j = 0; j < 4; j++) begin
        bit [31:0] change;
        for (int b = 0; b < 32; b++) change[b] = whole[2 + 32 * j + b] ^ rx.wire_bits[start + 2 + 32 * j + b];
        rx.expected[first + j].word[31:0] ^= change;
        rx.expected[first + j].optional = 1'b1;
        rx.expected[first + j].loose = (change != 0);
      end
      header = {rx.wire_bits[start + 131], rx.wire_bits[start + 130]} ^ {2{rx.invert}};
      rx.expected.insert(first + 4, wire_word(start + 132, header, KIND_DATA, 0, key, third));

      wait_stream();
      expect_relock("Block lock, error bit 1 once after the fourth invalid header meets an EIEOS");
    end
    relock_watch = 1'b0;
    end_stream();
    expect_stream_done(word_rule);
  endtask

  // the top's idle rule for the lane's own link: idle after an EIOS or in the receive reset,
  // awake a few cycles after core_wake rises
  bit follow_idle = 1'b0;
  int idle_countdown = 0;
  int awake_countdown = 0;
  bit wake_last = 1'b0;

  always @(negedge core_clk) begin
    bit eios_read;
    eios_read = core_rx_word[35] === 1'b1 && core_rx_word[38:36] == KIND_EIOS && core_rx_word[41:39] == 3
                && core_rx_word[44] === 1'b0;
    if (follow_idle) begin
      if (core_link_idle && core_wake === 1'b1 && !wake_last) begin
        awake_countdown = 3;
      end
      if (!core_link_idle && idle_countdown == 0 && (eios_read || core_rx_idle === 1'b1)) begin
        idle_countdown = 2;
      end
      if (idle_countdown > 0) begin
        idle_countdown--;
        if (idle_countdown == 0) core_link_idle = 1'b1;
      end
      if (awake_countdown > 0) begin
        awake_countdown--;
        if (awake_countdown == 0) core_link_idle = 1'b0;
      end
    end
    wake_last = core_wake === 1'b1;
  end

  // The PHY asserts its reset some cycles after the last bit of an EIOS, counted from the rx_clk
  // edge that samples that bit, and stops its clock 8 cycles later.
  task automatic receive_reset_after(longint eios_end, int cycles);
    while (rx_bits_sent < eios_end) @(negedge rx_clk);
    repeat (cycles + 1) @(negedge rx_clk);
    rx_rst_n = 1'b0;
    rx.receive_reset(int'(lane_number_reg));
    repeat (8) @(negedge rx_clk);
    rx_running = 1'b0;
  endtask

  // an invalid header shortly before a well-formed EIOS, and the PHY's reset right after it

  task automatic test_count_eios();
    longint eios_end;
    bring_up(2'b00);
    follow_idle = 1'b1;
    word_rule = "Receive PHY contract, the EIOS reaches the core before the reset";
    for (int round = 0; round < 6; round++) begin
      int cycles = 16 + round % 5;
      int distance = (round < 2) ? 2 : 1 + $urandom % 3;
      $display("%0.1f ns: an invalid header %0d blocks before the EIOS, the receive reset %0d cycles after it",
               $realtime, distance, cycles);
      start_stream();
      for (int i = 0; i < 20; i++) rx.push(traffic_block(1'b0));
      rx.push(data_block(($urandom % 2) ? 2'b11 : 2'b00));
      for (int i = 1; i < distance; i++) rx.push(data_block());
      rx.push(ordered_set(KIND_EIOS));
      eios_end = rx_bits_sent + rx.wire_bits.size();
      rx.push_bits(32 * 40);
      receive_reset_after(eios_end, cycles);
      #300ns;
      expect_register(7'h09, 8'(rx.error_count),
        "Lane registers, ERROR_COUNT keeps a header counted before the EIOS through the receive reset");
      release_receive();
      wait_core(100);
    end
    start_stream();
    push_traffic(20);
    end_stream();
    expect_stream_done(word_rule);
    expect_register(7'h09, 8'(rx.error_count), "Lane registers, ERROR_COUNT after the last wake");
  endtask

  // An EIOS whose header arrived invalid keeps lock, so the lane counts the headers of the line
  // noise after it until the PHY's reset. The noise is made of blocks, so that every header is
  // known. Headers that reach the lane fewer than 10 cycles before the reset are valid, because
  // the lane may or may not have taken them.
  task automatic test_count_noise();
    longint eios_end;
    bring_up(2'b00);
    follow_idle = 1'b1;
    for (int round = 0; round < 8; round++) begin
      int cycles = 16 + round % 5;
      block_t eios = ordered_set(KIND_EIOS);
      scrambler probe = new(0);
      int counted = 0;
      int count_before = rx.error_count;
      start_stream();
      for (int i = 0; i < 20; i++) rx.push(traffic_block(1'b0));
      if (round % 2 == 1) begin
        rx.push(data_block(2'b11));
        rx.push(data_block());
      end

      // the EIOS symbols stand unscrambled on the wire, and the lane descrambles them as data
      probe.state = rx.lfsr.state;
      for (int s = 0; s < 16; s++) begin
        eios.plain[8 * s +: 8] = SYM_EIOS ^ probe.next_key();
      end
      eios.header = ($urandom % 2) ? 2'b11 : 2'b00;
      eios.kind = KIND_DATA;
      rx.push(eios);
      eios_end = rx_bits_sent + rx.wire_bits.size();
      for (int i = 0; 130 * i < 32 * (cycles + 6); i++) begin
        longint header_word = (eios_end + 130 * i + 1) / 32 - (eios_end - 1) / 32;
        bit taken = header_word <= cycles - 10;
        bit [1:0] header = SYNC_DATA;
        if (taken && $urandom % 4 != 0) header = ($urandom % 2) ? 2'b11 : 2'b00;
        counted += taken && !header_valid(header);
        rx.push(data_block(header));
      end
      $display("%0.1f ns: an EIOS with header %b, %0d invalid headers in the noise, the receive reset %0d cycles after it",
               $realtime, eios.header, counted, cycles);
      receive_reset_after(eios_end, cycles);
      forget_receive(1'b1);
      #300ns;
      expect_register(7'h09, 8'(rx.error_count),
        $sformatf("Lane registers, ERROR_COUNT holds every invalid header counted while locked (%0d in this round)",
                  rx.error_count - count_before));
      release_receive();
      wait_core(100);
    end
    start_stream();
    push_traffic(20);
    end_stream();
    expect_stream_done("count_noise");
  endtask

  // A change of core_tx_lane a few ns before a seed load, at the EIEOS and at a start. The lane
  // number is the top's register on core_clk, written from LANE_NUMBER during traffic.
  task automatic change_tx_lane();
    int from_lane = int'(core_tx_lane);
    int to_lane = (from_lane + 1 + $urandom % 7) % 8 + 8 * ($urandom % 2);
    tx.change_lane(from_lane, to_lane, 40ns);
    core_tx_lane = 4'(to_lane);
  endtask

  task automatic test_lane_change();
    bring_up(2'b00);
    core_tx_lane = 4'(lane_number);
    skp_gate_en = 1'b1;
    capturing = 1'b1;
    tx.name = "Where requests meet, LANE_NUMBER during traffic, a load takes the old or the new number";
    write_traffic(6, 1'b0);
    wait_written();
    wait_core(10);
    tx_pulse(skp_start);

    // after each EIEOS written, a change at a later core cycle, so that one lands just before its load
    $display("%0.1f ns: changes of core_tx_lane around the reseed after an EIEOS", $realtime);
    for (int offset = 10; offset < 60; offset++) begin
      while (write_queue.size() > 16) @(negedge core_clk);
      write_block(ordered_set(KIND_EIEOS));
      for (int i = 0; i < 15; i++) write_block(data_block());
      while (write_queue.size() > 60) @(negedge core_clk);
      wait_core(offset);
      change_tx_lane();
    end
    wait_sent(0);
    bench_report::expect_true(tx_stops == 0 && tx_starts == 1, "transmit", $sformatf("%0d stops, %0d starts", tx_stops, tx_starts));

    // a change shortly before the start pulse, after the read side has stopped and drained
    $display("%0.1f ns: changes of core_tx_lane just before a start", $realtime);
    for (int step = 0; step < 16; step++) begin
      realtime lead = 0.3 + 0.6 * step;
      wait_written();
      tx_pulse(skp_stop);
      wait_tx(60);
      tx.blocks.delete();
      building_words = 0;
      write_traffic(6, 1'b0);
      wait_written();
      wait_core(10);
      @(negedge tx_clk);
      #(10.0 * tx_period - lead);
      change_tx_lane();
      tx_pulse(skp_start);
      write_traffic(20, 1'b0);
      wait_sent(0);
    end
    wait_tx(40);
    $display("loads near a change: %0d took the old number, %0d the new", tx.loads_old, tx.loads_new);
    bench_report::expect_true(tx_starts == 17, "transmit", $sformatf("%0d starts", tx_starts));
  endtask

  // LANE_STATUS bit 2 at the release of the receive reset (Interface, Lane registers): a read whose
  // data byte the station takes on the fourth ring_clk edge after rx_rst_n rises reads receive
  // idle, one taken on the fifth or sixth reads it released. The PHY releases the reset 1 ns after
  // a ring_clk edge with its clock running. The lane samples a byte on the edge after the bench
  // drives it and takes the data byte into its output register one edge later, so a frame started
  // right after the release has its data byte taken on the fourth edge. The fifth edge comes
  // first, so that the fourth is tried on a synchronizer that has been released once.
  task automatic test_status_release();
    int edges [3] = '{5, 4, 6};
    bit [7:0] value;

    void'($urandom(seed));
    release_ring();
    release_core();
    release_transmit();
    rx_running = 1'b1;
    foreach (edges[k]) begin
      bit [7:0] frame [$] = '{8'h00, {1'b0, 7'h08}, 8'($urandom), 8'($urandom) & 8'hFE};
      bit [7:0] data_out [$];
      rx.receive_reset(int'(lane_number_reg));
      repeat (20) @(negedge rx_clk);
      @(posedge ring_clk);
      #1ns;
      rx_rst_n = 1'b1;
      repeat (edges[k] - 4) @(posedge ring_clk);
      ring_frames(frame, data_out);
      value = (data_out.size() > 0) ? data_out[0] : 8'hXX;
      bench_report::expect_true(value[2] === (edges[k] <= 4), "receive idle at the release",
        $sformatf("LANE_STATUS taken on ring_clk edge %0d after rx_rst_n rose reads %02h, expected bit 2 %0d",
                  edges[k], value, edges[k] <= 4));
      @(negedge rx_clk);
      rx_rst_n = 1'b0;
      repeat (4) @(posedge ring_clk);
    end
  endtask

  // Receive PHY contract: the PHY may stop its clock at the falling edge at which it asserts the
  // reset, 17 cycles after the last bit of an EIOS, so that no receive clock edge clears the write
  // pointer until the clock starts again. Each round feeds a different amount of traffic, so the
  // write pointer stands away from zero in most rounds. The lane must read as idle with core_wake
  // low, and every word of the streams after the restarts must arrive.
  task automatic test_idle_stop();
    longint eios_end;
    bring_up(2'b00);
    for (int round = 0; round < 3; round++) begin
      $display("%0.1f ns: round %0d: the PHY stops its clock as it asserts the receive reset", $realtime, round);
      wake_rises.delete();
      start_stream();
      feeding = 1'b1;
      #((600 + 170 * round + $urandom % 100) * 1ns);
      eios_seen = 0;
      feeding = 1'b0;
      rx.push(ordered_set(KIND_EIOS));
      eios_end = rx_bits_sent + rx.wire_bits.size();
      rx.push_bits(32 * 40);
      while (eios_seen == 0) @(negedge core_clk);
      wait_core(2);
      core_link_idle = 1'b1;
      while (rx_bits_sent < eios_end) @(negedge rx_clk);
      repeat (17) @(negedge rx_clk);
      rx_rst_n = 1'b0;
      rx_running = 1'b0;
      wait_core(100);
      bench_report::expect_true(core_rx_idle === 1'b1, "idle with the clock stopped",
        "core_rx_idle low with the receive reset asserted");
      bench_report::expect_true(core_wake === 1'b0, "idle with the clock stopped",
        "core_wake high 100 core cycles after the receive reset, with the link idle and the receive clock stopped");
      release_receive();
      wait_core(10);
      core_link_idle = 1'b0;
    end
    start_stream();
    push_traffic(20);
    end_stream();
    expect_stream_done("idle with the clock stopped");
  endtask

  task automatic run_scenario();
    int checks = bench_report::checks;
    int errors = bench_report::errors;
    $display("%0.1f ns: run %s lane %0d seed %0d", $realtime, test, lane_number, seed);
    watchdog_until = $realtime + 150us;
    case (test)
      "receive": test_receive();
      "errors": test_errors();
      "polarity": test_polarity();
      "overflow": test_overflow();
      "transmit": test_transmit();
      "skp_close": test_skp_close();
      "idle": test_idle();
      "resets": test_resets();
      "ring": test_ring();
      "status_release": test_status_release();
      "idle_stop": test_idle_stop();
      "workload": test_workload();
      "skp_error": test_skp_error();
      "skp_lost": test_skp_lost();
      "skp_relock": test_skp_relock();
      "header_relock": test_header_relock();
      "count_eios": test_count_eios();
      "count_noise": test_count_noise();
      "lane_change": test_lane_change();
      default: bench_report::fail("bench", {"no test ", test});
    endcase
    $display("%s lane %0d seed %0d: %0d words checked, %0d skipped while finding the stream again, %0d blocks sent",
             test, lane_number, seed, words_checked, words_skipped, tx.sent_blocks);
    $display("%0.1f ns: run %s ends: %0d checks, %0d errors", $realtime, test, bench_report::checks - checks,
             bench_report::errors - errors);
  endtask

  // Between scenarios of one simulation every reset is asserted, the clocks are held low and
  // the bench is rebuilt as at time zero. The clocks then start again with the periods and phases
  // of time zero, so that the next scenario starts as it would alone. A block cut by the transmit
  // reset is not judged.
  task automatic restart(real run_core_period, real run_rx_period, real run_tx_period);
    feeding = 1'b0;
    forwarding = 1'b0;
    follow_idle = 1'b0;
    skp_control = 1'b0;
    write_queue.delete();
    tx.cut_unknown = 1'b1;
    wait_core(4);
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    rx_running = 1'b1;
    core_tx_lane = '0;
    core_link_idle = 1'b0;
    core_training = 1'b0;
    skp_add = 1'b0;
    skp_drop = 1'b0;
    skp_start = 1'b0;
    skp_stop = 1'b0;
    skp_gate_en = 1'b0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;

    // the synchronous resets take effect on running clocks
    #200ns;
    clocks_held = 1'b1;
    #20ns;
    core_period = run_core_period;
    rx_period = run_rx_period;
    tx_period = run_tx_period;

    // receive side
    rx = new();
    rx.invert = invert;
    rx_data = '0;
    rx_bits_sent = 0;
    feed_errors = 1'b0;
    feed_plain = 1'b0;
    feed_since_error = 0;
    words_checked = 0;
    words_skipped = 0;
    resync_mode = 0;
    gap_mode = 1'b0;
    gaps = 0;
    last_word = '0;
    first_read_cycle = -1;
    wake_cycle = -1;
    word_rule = "lane word";

    // transmit side
    tx = new();
    core_tx_word = '0;
    pacing = 1'b1;
    write_budget = -1;
    forward_armed = 1'b0;
    forward_hold = 1'b0;
    capturing = 1'b0;
    building = '0;
    building_words = 0;
    words_written = 0;
    tx_starts = 0;
    tx_stops = 0;
    tx_eios_stops = 0;
    tx_words = 0;
    tx_first = 0;
    tx_last = 0;

    // ring and monitors
    ring_seen.delete();
    lane_number_reg = '0;
    polarity_reg = 2'b10;
    ring_run_bytes = 0;
    wake_rises.delete();
    eios_seen = 0;
    wake_before = 1'b0;
    core_held = 1'b0;
    transmit_held = 1'b0;
    fill_words.delete();
    fill_seen.delete();
    idle_countdown = 0;
    awake_countdown = 0;
    wake_last = 1'b0;
    relock_watch = 1'b0;
    relock_eieos = 0;
    relock_first_error = 1'b0;
    relock_later = 0;
    relock_stray = "";
    clocks_held = 1'b0;
  endtask

  // +then= names further scenarios, separated by commas, each as NAME, which takes the run's
  // lane number and seed, or as NAME:LANE:SEED
  function automatic void split_list(string list, byte separator, ref string items [$]);
    int from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == separator) begin
        if (i > from) begin
          items.push_back(list.substr(from, i - 1));
        end
        from = i + 1;
      end
    end
  endfunction

  initial begin
    string then_list;
    string more [$];
    int    run_lane;
    int    run_seed;
    real   run_core_period;
    real   run_rx_period;
    real   run_tx_period;

    // read here too, so that the order of the initial blocks does not matter
    read_arguments();
    if ($value$plusargs("then=%s", then_list)) begin
      split_list(then_list, ",", more);
    end
    run_lane = lane_number;
    run_seed = seed;
    run_core_period = core_period;
    run_rx_period = rx_period;
    run_tx_period = tx_period;

    rx.invert = invert;
    run_scenario();
    foreach (more[i]) begin
      string fields [$];
      restart(run_core_period, run_rx_period, run_tx_period);
      fields.delete();
      split_list(more[i], ":", fields);
      test = fields[0];
      lane_number = (fields.size() > 1) ? fields[1].atoi() : run_lane;
      seed = (fields.size() > 2) ? fields[2].atoi() : run_seed;
      if (fields.size() == 2 || fields.size() > 3) begin
        bench_report::fail("bench", {"a scenario is NAME or NAME:LANE:SEED, not ", more[i]});
      end
      run_scenario();
    end

    $display("%0d checks, %0d errors", bench_report::checks, bench_report::errors);
    if (bench_report::errors == 0 && bench_report::checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
