`timescale 1ps/1ps

module rtmr_lane_loop_tb;
  import rtmr_pkg::*;

  parameter int DEPTH = 32;
  parameter int LANE = 5;
  parameter int BLOCKS = 2000;
  parameter int SKP_EVERY = 30;
  parameter int RX_HALF = 500;     // rx half period, ps
  parameter int IDLE_TEST = 1;

  logic rx_clk = 0, core_clk = 0, tx_clk = 0, ring_clk = 0;
  bit rx_run = 1;
  always #(RX_HALF) if (rx_run) rx_clk = ~rx_clk;
  always #470 core_clk = ~core_clk;
  always #500 tx_clk = ~tx_clk;
  always #5000 ring_clk = ~ring_clk;

  logic rx_rst_n = 0, core_rst_n = 0, tx_rst_n = 0, ring_rst_n = 0;
  logic [31:0] rx_data = 0;
  logic [31:0] tx_data;
  logic tx_idle;
  logic [45:0] core_rx_word, core_tx_word;
  logic [3:0] core_rx_lane, core_tx_lane;
  logic core_rx_idle, core_wake;
  logic core_link_idle = 1, core_training = 0;
  logic [2:0] skp_fill;
  logic skp_add = 0, skp_drop = 0, skp_start = 0, skp_stop = 0, skp_gate_en = 0;
  logic [7:0] ring_in_data = 0, ring_out_data;
  logic ring_in_frame = 0, ring_out_frame;
  logic [3:0] scan_out;

  rtmr_lane #(.ELASTIC_DEPTH(DEPTH)) dut (
    .rx_clk, .rx_rst_n, .rx_data, .tx_data, .tx_idle,
    .core_clk, .core_rst_n, .core_rx_word, .core_rx_lane, .core_rx_idle, .core_wake,
    .core_tx_word, .core_tx_lane, .core_link_idle, .core_training,
    .tx_clk, .tx_rst_n, .skp_fill, .skp_add, .skp_drop, .skp_start, .skp_stop, .skp_gate_en,
    .ring_clk, .ring_rst_n, .ring_in_data, .ring_in_frame, .ring_out_data, .ring_out_frame,
    .scan_clk(1'b0), .scan_en(1'b0), .scan_mode(1'b0), .scan_in(4'h0), .scan_out);

  int errors = 0;

  // top model, core side: one register each way, like the top's interface registers
  logic [45:0] top_word;
  always @(posedge core_clk) begin
    top_word <= core_rx_word;
    core_tx_word <= top_word;
    core_tx_lane <= core_rx_lane;
  end

  // top model, transmit side: grouped SKP for a one-lane link
  logic [2:0] fill_seen;
  bit want_start = 0;
  bit stopped = 1;
  bit stop_seen = 0;
  int stops = 0;
  always @(posedge tx_clk) begin
    fill_seen <= skp_fill;
    skp_add <= fill_seen[1] & ~fill_seen[0];
    skp_drop <= fill_seen[0] & ~fill_seen[1];
    skp_start <= 0;
    skp_stop <= 0;
    if (!tx_rst_n || stop_seen) begin stopped <= 1; stop_seen = 0; end
    else if (!stopped && fill_seen[2] && !tx_idle && expected_raw.size() > 3) begin
      skp_stop <= 1; stopped <= 1; stops++;
    end else if (stopped && want_start && !fill_seen[1] && !skp_start) begin
      skp_start <= 1; stopped <= 0;
    end
  end

  // ring access
  task automatic ring_frame(input logic [7:0] a, c, d, output logic [7:0] rd, output logic [7:0] st);
    logic [7:0] bytes [4];
    int got;
    bytes = '{a, c, d, 8'h00};
    got = 0;
    for (int cycle = 0; cycle < 12 && got < 4; cycle++) begin
      @(posedge ring_clk);
      ring_in_frame <= cycle < 4;
      ring_in_data <= cycle < 4 ? bytes[cycle] : 8'h00;
      if (ring_out_frame) begin
        if (got == 0 && ring_out_data != a - 8'd1) begin
          $display("ERROR: ring address %h, expected %h", ring_out_data, a - 8'd1); errors++;
        end
        if (got == 2) rd = ring_out_data;
        if (got == 3) st = ring_out_data;
        got++;
      end
    end
    if (got != 4) begin $display("ERROR: ring frame lost"); errors++; end
  endtask

  // receive stream: raw bits of the blocks in order
  typedef struct {
    logic [1:0]  sync;
    logic [2:0]  kind;
    int          words;
    logic [31:0] w [6];
  } block_t;

  block_t expected_raw [$];
  int bad_headers = 0;
  bit rx_bits [$];
  logic [22:0] lfsr;

  function automatic logic [31:0] key_word(ref logic [22:0] s);
    logic [31:0] k;
    for (int i = 0; i < 32; i++) begin
      k[i] = s[22];
      s = {s[21:0], 1'b0} ^ (s[22] ? 23'h210125 : 23'h0);
    end
    return k;
  endfunction

  function automatic void send_block(int kind_sel, int skp_words = 4, bit bad_header = 0);
    block_t b;
    logic [31:0] plain [6];
    plain = '{default: 32'h0};
    case (kind_sel)
      0: begin b.sync = SYNC_DATA; b.kind = KIND_DATA; b.words = 4; for (int i = 0; i < 4; i++) plain[i] = $urandom; end
      1: begin b.sync = SYNC_ORDERED_SET; b.kind = KIND_SKP; b.words = skp_words;
               for (int i = 0; i < b.words - 1; i++) plain[i] = 32'hAAAAAAAA;
               plain[b.words-1] = {8'h5A, 8'h3C, 8'h00, 8'hE1}; end
      2: begin b.sync = SYNC_ORDERED_SET; b.kind = KIND_EIEOS; b.words = 4;
               plain[0] = 0; plain[1] = '1; plain[2] = 0; plain[3] = '1; end
      3: begin b.sync = SYNC_ORDERED_SET; b.kind = KIND_EIOS; b.words = 4; for (int i = 0; i < 4; i++) plain[i] = 32'h66666666; end
      4: begin b.sync = SYNC_ORDERED_SET; b.kind = KIND_TS1; b.words = 4;
               for (int i = 0; i < 4; i++) plain[i] = $urandom; plain[0][7:0] = SYM_TS1; end
      default: begin b.sync = SYNC_ORDERED_SET; b.kind = KIND_TS2; b.words = 4;
               for (int i = 0; i < 4; i++) plain[i] = $urandom; plain[0][7:0] = SYM_TS2; end
    endcase
    for (int i = 0; i < b.words; i++) begin
      logic [31:0] k;
      case (b.kind)
        KIND_DATA: b.w[i] = plain[i] ^ key_word(lfsr);
        KIND_TS1, KIND_TS2: begin k = key_word(lfsr); b.w[i] = plain[i] ^ (i == 0 ? {k[31:8], 8'h0} : k); end
        KIND_SKP: b.w[i] = plain[i];
        default: begin b.w[i] = plain[i]; void'(key_word(lfsr)); end
      endcase
    end
    if (b.kind == KIND_EIEOS) lfsr = SEED[LANE];
    if (bad_header) begin
      b.sync = 2'b11;
      bad_headers++;
    end
    expected_raw.push_back(b);
    rx_bits.push_back(b.sync[0]);
    rx_bits.push_back(b.sync[1]);
    for (int i = 0; i < b.words; i++)
      for (int j = 0; j < 32; j++) rx_bits.push_back(b.w[i][j]);
  endfunction

  bit rx_sending = 0;
  always @(posedge rx_clk) begin
    if (rx_sending && rx_bits.size() >= 32) begin
      logic [31:0] w;
      for (int j = 0; j < 32; j++) w[j] = rx_bits.pop_front();
      rx_data <= w;
    end else begin
      rx_data <= $urandom;
    end
  end

  // transmit check: raw blocks against the blocks sent, from the first one that matches
  bit tx_bits [$];
  int blocks_checked = 0, adds = 0, drops = 0;
  bit synced = 0;
  int skipped = 0;
  int unsynced = 0;
  bit eieos_seen = 0;

  function automatic logic [31:0] take(int pos);
    logic [31:0] w;
    for (int i = 0; i < 32; i++) w[i] = tx_bits[pos + i];
    return w;
  endfunction

  function automatic bit same(block_t a, block_t b);
    if (a.sync != b.sync || a.words != b.words) return 0;
    for (int i = 0; i < a.words; i++) if (a.w[i] != b.w[i]) return 0;
    return 1;
  endfunction

  task automatic parse_tx();
    forever begin
      block_t got, e;
      int nw;
      if (tx_bits.size() < 34) return;
      got.sync = {tx_bits[1], tx_bits[0]};
      nw = 4;
      if (got.sync == SYNC_ORDERED_SET && take(2)[7:0] == 8'hAA) begin
        nw = -1;
        for (int k = 1; k < 7 && 2 + 32 * (k + 1) <= tx_bits.size(); k++)
          if (take(2 + 32 * k)[7:0] == 8'hE1) begin nw = k + 1; break; end
        if (nw < 0) return;
      end
      if (tx_bits.size() < 2 + 32 * nw) return;
      got.words = nw;
      for (int i = 0; i < nw; i++) got.w[i] = take(2 + 32 * i);
      repeat (2 + 32 * nw) void'(tx_bits.pop_front());
      // the transmit scrambler follows the receive one from the first EIEOS that passes; the
      // block after that EIEOS places the output in the stream sent
      if (!synced) begin
        int at;
        if (!eieos_seen) begin
          eieos_seen = got.sync == SYNC_ORDERED_SET && got.words == 4 && got.w[0] == 0 && got.w[1] == '1;
          unsynced++;
          if (unsynced > 40) begin $display("ERROR: no EIEOS through after %0d blocks", unsynced); errors++; end
          continue;
        end
        at = -1;
        for (int i = 1; i < expected_raw.size() && at < 0; i++)
          if (expected_raw[i-1].kind == KIND_EIEOS && same(expected_raw[i], got)) at = i;
        if (at < 0) begin $display("ERROR: block after the EIEOS not in the stream"); errors++; continue; end
        repeat (at) begin void'(expected_raw.pop_front()); skipped++; end
        synced = 1;
      end
      e = expected_raw.pop_front();
      if (e.kind == KIND_SKP) begin
        if (got.words == e.words + 1) adds++;
        else if (got.words == e.words - 1) drops++;
        else if (got.words != e.words) begin $display("ERROR: skp %0d words, sent %0d", got.words, e.words); errors++; end
        if (got.sync != e.sync || got.w[got.words-1] != e.w[e.words-1]) begin $display("ERROR: skp end"); errors++; end
      end else if (!same(e, got)) begin
        $display("ERROR: block %0d kind %0d differs: %h %h %h %h, sent %h %h %h %h", blocks_checked, e.kind,
                 got.w[0], got.w[1], got.w[2], got.w[3], e.w[0], e.w[1], e.w[2], e.w[3]);
        errors++;
      end
      blocks_checked++;
    end
  endtask

  always @(posedge tx_clk) begin
    if (!tx_idle) begin
      for (int j = 0; j < 32; j++) tx_bits.push_back(tx_data[j]);
      parse_tx();
    end else begin
      tx_bits.delete();
    end
  end

  always @(posedge core_clk) begin
    if (core_rx_word[W_VALID] && core_rx_word[W_ERROR_LSB + ERR_ELASTIC]) begin
      $display("ERROR: %0t receive elastic overflow flagged", $time); errors++;
    end
    if (dut.u_tx_elastic.write_run && dut.u_tx_elastic.write_valid && dut.u_tx_elastic.write_full) begin
      $display("ERROR: %0t transmit elastic full", $time); errors++;
    end
  end

  int fill_max = 0;
  always @(posedge tx_clk) if (dut.u_tx_elastic.read_fill > fill_max) fill_max = dut.u_tx_elastic.read_fill;
  always @(posedge tx_clk) if (dut.u_tx_elastic.underflow) begin
    $display("ERROR: %0t transmit underflow", $time); errors++;
  end

  // gate and wake observation
  int gate_closed_cycles = 0;
  always @(posedge core_clk) if (!dut.core_gate_enable) gate_closed_cycles++;

  initial begin
    logic [7:0] rd, st;
    lfsr = SEED[LANE];
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1;
    core_rst_n = 1;
    tx_rst_n = 1;
    skp_gate_en = 1;
    repeat (2) @(posedge ring_clk);

    // lane number, then read back
    ring_frame(8'h00, 8'h80, 8'(LANE), rd, st);
    if (st[0] !== 1'b1) begin $display("ERROR: write not taken"); errors++; end
    ring_frame(8'h00, 8'h00, 8'h00, rd, st);
    if (rd !== 8'(LANE) || st[0] !== 1'b1) begin $display("ERROR: LANE_NUMBER reads %h", rd); errors++; end
    ring_frame(8'h00, 8'h01, 8'h00, rd, st);
    if (rd !== 8'h02) begin $display("ERROR: POLARITY reads %h", rd); errors++; end
    ring_frame(8'h03, 8'h00, 8'h00, rd, st);
    if (st[0] !== 1'b0) begin $display("ERROR: frame for another station taken"); errors++; end
    ring_frame(8'h00, 8'h08, 8'h00, rd, st);
    if (rd[2] !== 1'b1) begin $display("ERROR: LANE_STATUS %h, receive idle expected", rd); errors++; end

    // receive side out of reset with the lane number already set
    rx_rst_n = 1;
    repeat (30) @(posedge rx_clk);
    if (core_rx_lane !== 4'(LANE)) begin $display("ERROR: core_rx_lane %0d", core_rx_lane); errors++; end
    for (int i = 0; i < 3; i++) send_block(0);
    send_block(2);
    send_block(4);
    send_block(4);
    send_block(2);
    send_block(4);
    send_block(5);
    for (int i = 0; i < BLOCKS; i++) begin
      if (i % SKP_EVERY == SKP_EVERY - 1) send_block(1, 2 + (i / SKP_EVERY) % 5);
      else if (i % 41 == 20) send_block(5);
      else if (i > 0 && i % (BLOCKS / 20) == 0 && i <= BLOCKS / 4) send_block(0, 4, 1);
      else send_block(0);
    end
    send_block(3);
    repeat (64) rx_bits.push_back(1'b0);
    rx_sending = 1;
    core_link_idle = 0;
    want_start = 1;

    wait (blocks_checked > BLOCKS / 2);
    ring_frame(8'h00, 8'h08, 8'h00, rd, st);
    $display("LANE_STATUS %h mid-stream", rd);
    if (rd[2:0] !== 3'b001) begin $display("ERROR: LANE_STATUS mid-stream %h, lock expected", rd); errors++; end
    ring_frame(8'h00, 8'h09, 8'h00, rd, st);
    if (rd !== 8'(bad_headers)) begin $display("ERROR: ERROR_COUNT %0d mid-stream, %0d sent", rd, bad_headers); errors++; end

    wait (rx_bits.size() < 32);
    // the PHY keeps the clock at least 16 cycles after the last EIOS bit
    repeat (20) @(posedge rx_clk);
    core_link_idle = 1;
    repeat (40) @(posedge tx_clk);
    // the link is idle after its EIOS: the top starts the transmit side again after the next wake
    stop_seen = 1;
    ring_frame(8'h00, 8'h09, 8'h00, rd, st);
    $display("header errors counted after the stream ends in random bits: %0d", rd);
    ring_frame(8'h00, 8'h89, 8'h00, rd, st);
    ring_frame(8'h00, 8'h09, 8'h00, rd, st);
    if (rd > 8'd2) begin $display("ERROR: ERROR_COUNT %0d after clearing", rd); errors++; end

    if (IDLE_TEST != 0) begin
      int closed_before;
      // electrical idle: reset held, clock stopped; the gate must close
      repeat (3) @(posedge rx_clk);
      rx_run = 0;
      #1000;
      rx_rst_n = 0;
      repeat (50) @(posedge core_clk);
      closed_before = gate_closed_cycles;
      repeat (100) @(posedge core_clk);
      if (gate_closed_cycles - closed_before < 90) begin
        $display("ERROR: core gate open in idle (%0d of 100 closed)", gate_closed_cycles - closed_before); errors++;
      end
      if (!core_rx_idle || core_wake) begin $display("ERROR: idle flags rx_idle %0d wake %0d", core_rx_idle, core_wake); errors++; end
      ring_frame(8'h00, 8'h08, 8'h00, rd, st);
      if (rd[2:0] !== 3'b100) begin $display("ERROR: LANE_STATUS %h in idle", rd); errors++; end
      // wake: a new stream after the reset, bit-exact through again
      rx_sending = 0;
      lfsr = SEED[LANE];
      synced = 0;
      eieos_seen = 0;
      unsynced = 0;
      expected_raw.delete();
      rx_run = 1;
      repeat (20) @(posedge rx_clk);
      rx_rst_n = 1;
      repeat (20) @(posedge rx_clk);
      for (int i = 0; i < 2; i++) send_block(0);
      // training repeats EIEOS; the first ones may pass before the lane number is taken
      repeat (4) begin
        send_block(2);
        send_block(4);
        send_block(4);
      end
      for (int i = 0; i < BLOCKS / 4; i++) begin
        if (i % SKP_EVERY == SKP_EVERY - 1) send_block(1, 3);
        else send_block(0);
      end
      send_block(3);
      repeat (64) rx_bits.push_back(1'b0);
      rx_sending = 1;
      core_link_idle = 0;
      @(posedge tx_clk);
      wait (core_wake);
      wait (rx_bits.size() < 32);
      repeat (200) @(posedge tx_clk);
    end

    if (expected_raw.size() > 0) begin $display("ERROR: %0d blocks not transmitted", expected_raw.size()); errors++; end
    if (!tx_idle) begin $display("ERROR: transmitter not idle after EIOS"); errors++; end
    if (stops != 0) begin $display("ERROR: %0d near-empty stops", stops); errors++; end
    $display("lane %0d depth %0d: %0d blocks through, %0d skipped before lock, %0d before the first EIEOS, %0d adds, %0d drops, gate closed %0d cycles, %0d errors",
             LANE, DEPTH, blocks_checked, skipped, unsynced, adds, drops, gate_closed_cycles, errors);
    $display("largest transmit fill seen on the read side %0d of %0d", fill_max, DEPTH);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #(64'd50_000 * BLOCKS);
    $fatal(1, "timeout");
  end

endmodule
