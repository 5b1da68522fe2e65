`timescale 1ps/1ps

module lane_tx_chain_tb;
  import rtmr_pkg::*;

  parameter int DEPTH = 32;
  parameter int PPM = 4000;          // write rate offset against tx, signed
  parameter int BLOCKS = 3000;
  parameter int SKP_EVERY = 24;
  parameter int SKEW = 2;            // core cycles between the lanes' writes
  parameter int LANE = 5;
  parameter int RESETS = 1;          // mid-traffic core and tx resets

  localparam int NL = 2;

  logic core_clk = 0;
  logic tx_clk = 0;
  always #470 core_clk = ~core_clk;
  always #500 tx_clk = ~tx_clk;

  logic core_reset_n = 0;
  logic tx_reset_n = 0;

  // lane words per lane
  logic        wvalid [NL];
  logic [31:0] wdata [NL];
  logic [1:0]  wsync [NL];
  logic [2:0]  wkind [NL];
  logic [2:0]  windex [NL];
  logic        whold [NL];
  logic        rhold [NL];
  logic [2:0]  flags [NL];
  logic [2:0]  flag_port [NL];
  logic        add_in, drop_in, start_in, stop_in;
  logic        top_add, top_drop, top_start, top_stop;
  logic        advance [NL];
  logic        bvalid [NL];
  logic [31:0] bdata [NL];
  logic [1:0]  bsync [NL];
  logic        bstart [NL], bskp [NL], breseed [NL], blow [NL], bhigh [NL];
  logic        svalid [NL];
  logic [31:0] sdata [NL];
  logic [1:0]  ssync [NL];
  logic        sstart [NL];
  logic [31:0] tx_data [NL];
  logic        tx_idle [NL];

  for (genvar l = 0; l < NL; l++) begin : g_lane
    lane_tx_elastic #(.ELASTIC_DEPTH(DEPTH)) u_elastic (
      .core_clk_free(core_clk), .core_clk(core_clk), .core_reset_n(core_reset_n),
      .write_valid(wvalid[l]), .write_data(wdata[l]), .write_sync(wsync[l]),
      .write_kind(wkind[l]), .write_index(windex[l]), .write_malformed(1'b0), .write_hold(whold[l]),
      .tx_clk_free(tx_clk), .tx_clk(tx_clk), .tx_reset_n(tx_reset_n),
      .skp_add(add_in), .skp_drop(drop_in), .skp_start(start_in), .skp_stop(stop_in),
      .advance(advance[l]), .read_hold(rhold[l]), .fill_flags(flags[l]),
      .word_valid(bvalid[l]), .word_data(bdata[l]), .word_sync(bsync[l]), .word_start(bstart[l]),
      .word_skp(bskp[l]), .word_reseed(breseed[l]), .word_scramble_low(blow[l]),
      .word_scramble_high(bhigh[l]));
    lane_tx_scramble u_scramble (
      .tx_clk(tx_clk), .tx_reset_n(tx_reset_n), .advance(advance[l]), .lane_number(3'(LANE)),
      .in_valid(bvalid[l]), .in_data(bdata[l]), .in_sync(bsync[l]), .in_start(bstart[l]),
      .in_skp(bskp[l]), .in_reseed(breseed[l]), .in_scramble_low(blow[l]), .in_scramble_high(bhigh[l]),
      .out_valid(svalid[l]), .out_data(sdata[l]), .out_sync(ssync[l]), .out_start(sstart[l]));
    lane_tx_serialize u_serialize (
      .tx_clk(tx_clk), .tx_reset_n(tx_reset_n), .in_valid(svalid[l]), .in_data(sdata[l]),
      .in_sync(ssync[l]), .in_start(sstart[l]), .advance(advance[l]),
      .tx_data(tx_data[l]), .tx_idle(tx_idle[l]));
  end

  // top model: flag port register, one decision register, lane input register; near empty
  // stops the lanes only while the source has words, as an idle member is ignored
  logic low_any, high_any, empty_any;
  logic want_start;
  bit force_stop = 0;
  int stop_wait = 0;
  int idle_entries = 0;
  logic idle_last = 1;
  always @(posedge tx_clk) begin
    if (stop_wait > 0) stop_wait--;
    if (tx_idle[0] && !idle_last && bench_running) idle_entries++;
    idle_last <= tx_idle[0];
  end
  logic stopped;

  // a reset empties the buffers, so the near empty stop that follows it is expected
  int settle = 0;
  always @(posedge tx_clk) begin
    if (!tx_reset_n || rhold[0]) settle = 64;
    else if (settle > 0) settle--;
  end
  assign low_any = flag_port[0][1] | flag_port[1][1];
  assign high_any = flag_port[0][0] | flag_port[1][0];
  assign empty_any = flag_port[0][2] | flag_port[1][2];

  always @(posedge tx_clk) begin
    for (int l = 0; l < NL; l++) flag_port[l] <= tx_reset_n ? flags[l] : 3'b110;
    top_add <= low_any & ~high_any;
    top_drop <= high_any & ~low_any;
    top_stop <= 1'b0;
    top_start <= 1'b0;
    if (!tx_reset_n) begin
      stopped <= 1'b1;
    end else if (!stopped && force_stop) begin
      top_stop <= 1'b1;
      stopped <= 1'b1;
      force_stop = 0;
      stop_wait = 40;
    end else if (!stopped && empty_any && bench_running && sendq[0].size() > 0) begin
      top_stop <= 1'b1;
      stopped <= 1'b1;
      if (expected.size() > 2 && settle == 0) stops++;
    end else if (stopped && want_start && stop_wait == 0 && !low_any && !top_start && !start_in) begin
      top_start <= 1'b1;
      stopped <= 1'b0;
    end
    add_in <= top_add;
    drop_in <= top_drop;
    start_in <= top_start;
    stop_in <= top_stop;
  end

  // block stream
  typedef struct {
    logic [1:0]  sync;
    logic [2:0]  kind;
    int          words;
    logic [31:0] w [6];
  } block_t;

  block_t expected [$];
  logic [45:0] sendq [NL][$];
  int stops = 0;
  bit bench_running = 0;
  int errors = 0;
  int adds = 0, drops = 0, blocks_checked = 0;

  function automatic block_t make_block(int kind_sel);
    block_t b;
    b.w = '{default: 32'h0};
    case (kind_sel)
      0: begin b.sync = SYNC_DATA; b.kind = KIND_DATA; b.words = 4;
               for (int i = 0; i < 4; i++) b.w[i] = $urandom; end
      1: begin b.sync = SYNC_ORDERED_SET; b.kind = KIND_SKP; b.words = 2 + $urandom_range(0, 4);
               for (int i = 0; i < b.words - 1; i++) b.w[i] = 32'hAAAAAAAA;
               b.w[b.words-1] = {$urandom_range(0, 32'hFFFFFF), 8'hE1}; end
      2: begin b.sync = SYNC_ORDERED_SET; b.kind = KIND_EIEOS; b.words = 4;
               b.w[0] = 0; b.w[1] = '1; b.w[2] = 0; b.w[3] = '1; end
      3: begin b.sync = SYNC_ORDERED_SET; b.kind = KIND_EIOS; b.words = 4;
               for (int i = 0; i < 4; i++) b.w[i] = 32'h66666666; end
      4: begin b.sync = SYNC_ORDERED_SET; b.kind = KIND_TS1; b.words = 4;
               for (int i = 0; i < 4; i++) b.w[i] = $urandom; b.w[0][7:0] = 8'h1E; end
      default: begin b.sync = SYNC_ORDERED_SET; b.kind = KIND_TS2; b.words = 4;
               for (int i = 0; i < 4; i++) b.w[i] = $urandom; b.w[0][7:0] = 8'h2D; end
    endcase
    return b;
  endfunction

  function automatic void push_block(block_t b);
    expected.push_back(b);
    for (int l = 0; l < NL; l++)
      for (int i = 0; i < b.words; i++)
        sendq[l].push_back({4'h0, 3'(i), b.kind, 1'b1, i == 0, b.sync, b.w[i]});
  endfunction

  // writer: the rx rate, 64 of 65 cycles at 1 GHz plus PPM, in core cycles of 0.94 ns
  real credit [NL];
  int  skew_count = 0;
  always @(posedge core_clk) begin
    for (int l = 0; l < NL; l++) begin
      wvalid[l] <= 1'b0;
      if (!core_reset_n) begin
        credit[l] = 0.0;
      end else if (l == 0 || skew_count >= SKEW) begin
        credit[l] = credit[l] + 0.94 * (64.0 / 65.0) * (1.0 + PPM * 1.0e-6);
        if (credit[l] > 2.0) credit[l] = 2.0;
        if (credit[l] >= 1.0 && sendq[l].size() > 0 && !whold[l]) begin
          logic [45:0] w;
          credit[l] = credit[l] - 1.0;
          w = sendq[l].pop_front();
          wvalid[l] <= 1'b1;
          wdata[l] <= w[31:0];
          wsync[l] <= w[33:32];
          wkind[l] <= w[38:36];
          windex[l] <= w[41:39];
        end
      end
    end
    if (core_reset_n && skew_count < SKEW) skew_count++;
  end

  // checker on lane 0, and lane 1 must match it bit for bit
  bit bits [$];
  bit resync = 0;
  logic [22:0] lfsr;
  int idle_words = 0;
  int lane_mismatch = 0;
  int words_out = 0;

  function automatic logic [31:0] take_word(int pos);
    logic [31:0] w;
    for (int i = 0; i < 32; i++) w[i] = bits[pos + i];
    return w;
  endfunction

  function automatic logic [31:0] key_word(ref logic [22:0] s, input bit advance_it);
    logic [31:0] k;
    logic [22:0] t;
    t = s;
    for (int i = 0; i < 32; i++) begin
      k[i] = t[22];
      t = {t[21:0], 1'b0} ^ (t[22] ? 23'h210125 : 23'h0);
    end
    if (advance_it) s = t;
    return k;
  endfunction

  task automatic check_blocks();
    forever begin
      logic [1:0] hdr;
      int nw;
      block_t got, exp_b;
      if (bits.size() < 34) return;
      hdr = {bits[1], bits[0]};
      nw = 4;
      if (hdr == SYNC_ORDERED_SET && take_word(2)[7:0] == 8'hAA) begin
        nw = -1;
        for (int k = 1; 2 + 32 * (k + 1) <= bits.size(); k++) begin
          if (take_word(2 + 32 * k)[7:0] == 8'hE1) begin nw = k + 1; break; end
          if (k > 6) break;
        end
        if (nw < 0) return;
      end
      if (bits.size() < 2 + 32 * nw) return;
      got.sync = hdr;
      got.words = nw;
      for (int i = 0; i < nw && i < 6; i++) got.w[i] = take_word(2 + 32 * i);
      for (int i = 0; i < 2 + 32 * nw; i++) void'(bits.pop_front());
      if (expected.size() == 0) begin
        $display("ERROR: block with nothing expected"); errors++; return;
      end
      exp_b = expected.pop_front();
      // descramble by the expected kind
      for (int i = 0; i < nw && i < 6; i++) begin
        logic [31:0] k;
        case (exp_b.kind)
          KIND_DATA: got.w[i] = got.w[i] ^ key_word(lfsr, 1);
          KIND_TS1, KIND_TS2: begin
            k = key_word(lfsr, 1);
            got.w[i] = got.w[i] ^ (i == 0 ? {k[31:8], 8'h0} : k);
          end
          KIND_SKP: ;
          default: void'(key_word(lfsr, 1));
        endcase
      end
      if (exp_b.kind == KIND_EIEOS) lfsr = SEED[LANE];
      if (got.sync != exp_b.sync) begin
        $display("ERROR: block %0d sync %b expected %b", blocks_checked, got.sync, exp_b.sync); errors++;
      end
      if (exp_b.kind == KIND_SKP) begin
        if (got.words == exp_b.words + 1) adds++;
        else if (got.words == exp_b.words - 1) drops++;
        else if (got.words != exp_b.words) begin
          $display("ERROR: skp length %0d expected %0d", got.words, exp_b.words); errors++;
        end
        if (got.words < 2 || got.words > 6) begin $display("ERROR: skp length %0d out of range", got.words); errors++; end
        for (int i = 0; i < got.words - 1; i++)
          if (got.w[i] != 32'hAAAAAAAA) begin $display("ERROR: skp word %0d %h", i, got.w[i]); errors++; end
        if (got.w[got.words-1] != exp_b.w[exp_b.words-1]) begin
          $display("ERROR: skp end %h expected %h", got.w[got.words-1], exp_b.w[exp_b.words-1]); errors++;
        end
      end else begin
        if (got.words != exp_b.words) begin $display("ERROR: length"); errors++; end
        for (int i = 0; i < exp_b.words; i++)
          if (got.w[i] != exp_b.w[i]) begin
            $display("ERROR: block %0d kind %0d word %0d got %h expected %h", blocks_checked, exp_b.kind, i, got.w[i], exp_b.w[i]);
            errors++;
          end
      end
      blocks_checked++;
    end
  endtask

  always @(posedge tx_clk) begin
    if (tx_reset_n) begin
      if (tx_data[0] !== tx_data[1] || tx_idle[0] !== tx_idle[1]) lane_mismatch++;
      if (resync) begin
        // words of the old stream still leave until the lane goes idle
        if (tx_idle[0]) resync = 0;
        bits.delete();
      end else if (!tx_idle[0]) begin
        words_out++;
        for (int i = 0; i < 32; i++) bits.push_back(tx_data[0][i]);
        check_blocks();
      end else begin
        // the residue flushed before idle is padding after the last block
        idle_words++;
        bits.delete();
      end
    end
  end

  always @(posedge core_clk)
      if (wvalid[0] && g_lane[0].u_elastic.write_run && g_lane[0].u_elastic.write_full) begin
        $display("ERROR: %0t lane 0 write dropped on full", $time); errors++;
      end
  always @(posedge tx_clk)
    if (g_lane[0].u_elastic.underflow) begin
      $display("ERROR: %0t lane 0 underflow", $time); errors++;
    end

  task automatic push_segment(int blocks);
    push_block(make_block(2));
    push_block(make_block(4));
    push_block(make_block(5));
    for (int i = 0; i < blocks; i++) begin
      if (i % SKP_EVERY == SKP_EVERY - 1) push_block(make_block(1));
      else if (i % 97 == 50) push_block(make_block(4));
      else push_block(make_block(0));
    end
  endtask

  task automatic flush_stream();
    for (int l = 0; l < NL; l++) sendq[l].delete();
    expected.delete();
    bits.delete();
    resync = 1;
  endtask

  int resets_done = 0;

  // watchdog
  initial begin
    #(64'd60_000_000 * BLOCKS / 1000);
    $fatal(1, "lane_tx_chain_tb watchdog at %0t", $time);
  end

  initial begin
    lfsr = SEED[LANE];
    want_start = 0;
    push_segment(BLOCKS);
    push_block(make_block(3));
    repeat (20) @(posedge core_clk);
    core_reset_n = 1;
    repeat (3) @(posedge tx_clk);
    tx_reset_n = 1;
    bench_running = 1;
    want_start = 1;
    if (RESETS != 0) begin
      // re-form mid-stream as the top does it: the writer stops, then the read side, which
      // drops what its buffer holds; the link restarts on a fresh segment
      wait (blocks_checked >= BLOCKS / 5);
      flush_stream();
      repeat (8) @(posedge core_clk);
      @(posedge tx_clk);
      force_stop = 1;
      repeat (40) @(posedge tx_clk);
      lfsr = SEED[LANE];
      push_segment(BLOCKS / 2);
      // core reset alone, mid-traffic
      wait (blocks_checked >= 2 * BLOCKS / 5);
      @(posedge core_clk);
      core_reset_n = 0;
      flush_stream();
      repeat (4) @(posedge core_clk);
      core_reset_n = 1;
      push_segment(BLOCKS / 2);
      resets_done++;
      // transmit reset alone, mid-traffic
      wait (blocks_checked >= 3 * BLOCKS / 5);
      @(posedge tx_clk);
      tx_reset_n = 0;
      flush_stream();
      lfsr = SEED[LANE];
      @(posedge tx_clk);
      tx_reset_n = 1;
      push_segment(BLOCKS / 2);
      push_block(make_block(3));
      resets_done++;
    end
    while (expected.size() != 0 && $time < 64'd20_000_000 * BLOCKS / 1000) @(posedge tx_clk);
    repeat (40) @(posedge tx_clk);
    if (expected.size() != 0) begin $display("ERROR: %0d blocks not seen", expected.size()); errors++; end
    if (!tx_idle[0]) begin $display("ERROR: not idle after EIOS"); errors++; end
    if (lane_mismatch != 0) begin $display("ERROR: lanes differ in %0d cycles", lane_mismatch); errors++; end
    if (stops != 0) begin $display("ERROR: %0d near-empty stops", stops); errors++; end
    $display("depth %0d ppm %0d: %0d blocks, %0d words out, %0d adds, %0d drops, %0d resets, %0d idle entries, %0d errors",
             DEPTH, PPM, blocks_checked, words_out, adds, drops, resets_done, idle_entries, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
