package rtmr_lane_model_pkg;

  timeunit 1ns;
  timeprecision 1fs;

  import rtmr_pkg::*;
  import rtmr_model_pkg::bench_report;
  import rtmr_model_pkg::scrambler;

  localparam int LONG_SYMBOLS = 32;
  localparam int DEPTH = 48;

  // one block, symbols before scrambling
  typedef struct packed {
    bit [1:0]   header;
    bit [2:0]   kind;
    bit [5:0]   symbols;
    bit         malformed;
    bit [3:0]   written;
    bit [255:0] plain;
  } block_t;

  // one expected lane word with its place in the stream
  typedef struct packed {
    bit [45:0] word;
    bit        optional;
    bit        loose;
    bit        resync;
    bit        after_eieos;
    int        block;
  } expected_t;

  function automatic bit [7:0] symbol_of(block_t block, int s);
    return block.plain[8 * s +: 8];
  endfunction

  function automatic string describe(logic [45:0] word);
    return $sformatf("data %08h sync %b start %b valid %b kind %0d index %0d error %b",
                     word[31:0], word[33:32], word[34], word[35], word[38:36], word[41:39], word[45:42]);
  endfunction

  function automatic bit header_valid(bit [1:0] header);
    return header == SYNC_DATA || header == SYNC_ORDERED_SET;
  endfunction

  // scrambler rules of a block kind: advance over the symbol, scramble the symbol
  function automatic bit advances(block_t block);
    return !header_valid(block.header) || (block.kind != KIND_SKP && block.kind != KIND_EIEOS);
  endfunction

  function automatic bit scrambles(block_t block, int s);
    if (!header_valid(block.header) || block.kind == KIND_DATA) begin
      return 1'b1;
    end
    return (block.kind == KIND_TS1 || block.kind == KIND_TS2) && s > 0;
  endfunction

  function automatic bit reseeds(block_t block);
    return header_valid(block.header) && block.kind == KIND_EIEOS;
  endfunction

  // block builders

  function automatic block_t data_block(bit [1:0] header = SYNC_DATA);
    block_t block = '0;
    block.header = header;
    block.kind = KIND_DATA;
    block.symbols = 16;
    for (int s = 0; s < 16; s++) begin
      block.plain[8 * s +: 8] = 8'($urandom);
    end
    return block;
  endfunction

  function automatic block_t ordered_set(bit [2:0] kind, bit [7:0] first = 8'h00);
    block_t block = data_block(SYNC_ORDERED_SET);
    block.kind = kind;
    case (kind)
      KIND_TS1: block.plain[7:0] = SYM_TS1;
      KIND_TS2: block.plain[7:0] = SYM_TS2;
      KIND_EIOS: for (int s = 0; s < 16; s++) block.plain[8 * s +: 8] = SYM_EIOS;
      KIND_EIEOS: for (int s = 0; s < 16; s++) block.plain[8 * s +: 8] = ((s / 4) % 2 == 1) ? SYM_EIEOS_HIGH : SYM_EIEOS_LOW;
      default: block.plain[7:0] = first;
    endcase
    return block;
  endfunction

  // a wrong bit in one fixed symbol other than symbol 0
  function automatic block_t malformed(block_t block, int s);
    block.plain[8 * s +: 8] ^= 8'(1 << ($urandom % 8));
    block.malformed = 1'b1;
    return block;
  endfunction

  function automatic block_t skp_block(int symbols);
    block_t block = '0;
    block.header = SYNC_ORDERED_SET;
    block.kind = KIND_SKP;
    block.symbols = 6'(symbols);
    for (int s = 0; s < symbols - 4; s++) begin
      block.plain[8 * s +: 8] = SYM_SKP;
    end
    block.plain[8 * (symbols - 4) +: 8] = SYM_SKP_END;
    for (int s = symbols - 3; s < symbols; s++) begin
      block.plain[8 * s +: 8] = 8'($urandom);
    end
    return block;
  endfunction

  function automatic block_t traffic_block(bit with_eieos = 1'b1);
    int choice = $urandom % 100;
    if (choice < 52) return data_block();
    if (choice < 66) return skp_block(8 + 4 * ($urandom % 5));
    if (choice < 74) return ordered_set(KIND_TS1);
    if (choice < 82) return ordered_set(KIND_TS2);
    if (choice < 90) return ordered_set(KIND_OTHER, 8'h87);
    if (with_eieos) return ordered_set(KIND_EIEOS);
    return data_block();
  endfunction

  // lane word of payload word j of a delivered block
  function automatic bit [45:0] lane_word(block_t block, int j, bit lock_error);
    bit [45:0] word = '0;
    word[31:0] = block.plain[32 * j +: 32];
    word[33:32] = block.header;
    word[34] = (j == 0);
    word[35] = 1'b1;
    word[38:36] = header_valid(block.header) ? block.kind : KIND_DATA;
    word[41:39] = 3'(j);
    word[42] = !header_valid(block.header);
    word[43] = lock_error && j == 0;
    word[44] = block.malformed;
    return word;
  endfunction

  // the receive PHY's bit stream and the lane words that the specification makes of it
  class receive_model;
    bit          wire_bits [$];
    expected_t   expected [$];
    scrambler    lfsr;
    int          seed_lane = 0;
    bit          invert = 1'b0;
    bit          locked = 1'b0;
    bit          lock_error = 1'b0;
    bit          carry_error = 1'b0;
    int          invalid_count = 0;
    int          valid_run = 0;
    int          error_count = 0;
    int          blocks = 0;
    int          delivered = 0;
    int          kinds [8];

    function new();
      lfsr = new(0);
    endfunction

    // receive reset: the lane forgets lock, and takes its lane number at the release
    function void receive_reset(int lane_number);
      locked = 1'b0;
      lock_error = 1'b0;
      invalid_count = 0;
      valid_run = 0;
      seed_lane = lane_number;
      carry_error = 1'b0;
      wire_bits.delete();
    endfunction

    function void push_bits(int count);
      for (int b = 0; b < count; b++) begin
        wire_bits.push_back(1'($urandom));
      end
    endfunction

    // words after this mark are found again on the next data word, or on the first block after an EIEOS
    function void mark_resync(bit after_eieos);
      expected_t mark = '0;
      mark.resync = 1'b1;
      mark.after_eieos = after_eieos;
      expected.push_back(mark);
    endfunction

    function void push(block_t block, bit lose_lock = 1'b0, bit lossy = 1'b0, bit maybe = 1'b0);
      bit [7:0] sent;
      bit deliver = 1'b0;
      bit optional = lossy;
      bit first_error = 1'b0;
      int words = block.symbols / 4;

      // wire
      wire_bits.push_back(block.header[0] ^ invert);
      wire_bits.push_back(block.header[1] ^ invert);
      for (int s = 0; s < block.symbols; s++) begin
        sent = symbol_of(block, s);
        if (advances(block)) begin
          bit [7:0] key = lfsr.next_key();
          if (scrambles(block, s)) begin
            sent ^= key;
          end
        end
        for (int b = 0; b < 8; b++) begin
          wire_bits.push_back(sent[b] ^ invert);
        end
      end
      if (reseeds(block)) begin
        lfsr.reseed(seed_lane);
      end
      blocks++;

      // block lock
      if (!locked) begin
        if (block.header == SYNC_ORDERED_SET && block.kind == KIND_EIEOS && !block.malformed) begin
          locked = 1'b1;
          invalid_count = 0;
          valid_run = 0;
          deliver = 1'b1;
          first_error = lock_error;
          lock_error = 1'b0;
        end
      end else begin
        deliver = 1'b1;
        first_error = carry_error;
        carry_error = 1'b0;
        if (!header_valid(block.header)) begin
          invalid_count++;
          valid_run = 0;
          error_count = (error_count < 255) ? error_count + 1 : 255;
          if (invalid_count == 4) begin
            locked = 1'b0;
            lock_error = 1'b1;
            optional = 1'b1;
            lossy = 1'b1;
          end
        end else begin
          valid_run++;
          if (valid_run >= 16) begin
            invalid_count = 0;
          end
        end
        if (lose_lock) begin
          locked = 1'b0;
          lock_error = 1'b1;
          optional = 1'b1;
          lossy = 1'b1;
        end
        if (header_valid(block.header) && block.kind == KIND_EIOS && !block.malformed) begin
          locked = 1'b0;
        end
      end

      if (!deliver && !maybe) begin
        return;
      end
      optional |= !deliver;
      delivered++;
      kinds[header_valid(block.header) ? block.kind : KIND_DATA]++;
      for (int j = 0; j < words && j < 6; j++) begin
        expected_t entry = '0;
        entry.word = lane_word(block, j, first_error);
        entry.optional = optional;
        entry.loose = optional && lossy;
        entry.block = blocks;
        expected.push_back(entry);
      end
    endfunction

    // An EIEOS in the inverse of the applied polarity reads as a data block. It takes lock and
    // reseeds the descrambler but is not delivered, so a lock error goes to the next block.
    function void push_inverse_eieos();
      block_t block = ordered_set(KIND_EIEOS);
      if (locked) begin
        bench_report::fail("bench", "an inverse EIEOS is modelled only on a lane out of lock");
      end
      wire_bits.push_back(!block.header[0] ^ invert);
      wire_bits.push_back(!block.header[1] ^ invert);
      for (int b = 0; b < 128; b++) begin
        wire_bits.push_back(!block.plain[b] ^ invert);
      end
      lfsr.reseed(seed_lane);
      blocks++;
      locked = 1'b1;
      invalid_count = 0;
      valid_run = 0;
      carry_error = lock_error;
      lock_error = 1'b0;
    endfunction
  endclass

  // the transmitted bit stream that the specification makes of the words written since a start
  class transmit_model;
    block_t   blocks [$];
    scrambler lfsr;
    int       seed_lane = 0;
    bit       received [$];
    bit       running = 1'b0;
    int       skp_change = 0;
    bit       skp_any = 1'b0;
    int       sent_blocks = 0;
    int       sent_bits = 0;
    logic [2:0] last_kind = 3'd7;
    string    name = "transmit";
    bit       cut_unknown = 1'b0;

    // a load shortly after a change of core_tx_lane may take either number
    scrambler old_lfsr;
    bit       old_live = 1'b0;
    int       old_lane = -1;
    realtime  old_until = 0;
    int       loads_old = 0;
    int       loads_new = 0;

    function new();
      lfsr = new(0);
      old_lfsr = new(0);
    endfunction

    function void change_lane(int from_lane, int to_lane, realtime window);
      old_lane = from_lane;
      seed_lane = to_lane;
      old_until = $realtime + window;
    endfunction

    function void load(int lane_number);
      lfsr.reseed(lane_number);
      old_live = old_lane >= 0 && $realtime < old_until && old_lane % 8 != lane_number % 8;
      if (old_live) begin
        old_lfsr.reseed(old_lane);
      end
    endfunction

    // the first scrambled symbol whose keys differ tells which number the load took
    function bit [7:0] next_key(bit [7:0] plain, bit [7:0] got, bit scrambled);
      bit [7:0] key = lfsr.next_key();
      bit [7:0] key_old;
      if (!old_live) begin
        return key;
      end
      key_old = old_lfsr.next_key();
      if (!scrambled || key == key_old) begin
        return key;
      end
      old_live = 1'b0;
      if (got == (plain ^ key_old) && got != (plain ^ key)) begin
        lfsr.state = old_lfsr.state;
        loads_old++;
        return key_old;
      end
      loads_new++;
      return key;
    endfunction

    function void begin_run(int lane_number);
      seed_lane = lane_number;
      load(lane_number);
      received.delete();
      running = 1'b1;
      last_kind = 3'd7;
    endfunction

    // a slice from the end of a queue gives one stale element in Verilator, so bits are popped
    function void drop_bits(int count);
      for (int b = 0; b < count && received.size() > 0; b++) begin
        void'(received.pop_front());
      end
    endfunction

    function bit [7:0] take_symbol(int offset);
      bit [7:0] value;
      for (int b = 0; b < 8; b++) begin
        value[b] = received[offset + b];
      end
      return value;
    endfunction

    // 1 when the head block was checked and taken, 0 when more bits are needed
    function bit check_head();
      block_t block;
      int need;
      bit [7:0] want;
      bit [7:0] got;

      // the rest of the word after the last block written is not defined, a whole word is a fault
      if (blocks.size() == 0) begin
        if (received.size() >= 32) begin
          bench_report::fail(name, $sformatf("%0d bits sent with no block written for them", received.size()));
          received.delete();
        end
        return 1'b0;
      end
      block = blocks[0];

      if (header_valid(block.header) && block.kind == KIND_SKP) begin
        int words = block.symbols / 4;
        int sent_words = 0;
        int offset = 2;

        // find the E1 word first, so that nothing is checked twice
        while (1) begin
          if (received.size() < offset + 32) begin
            return 1'b0;
          end
          sent_words++;
          offset += 32;
          if (take_symbol(offset - 32) == SYM_SKP_END || sent_words > 8) begin
            break;
          end
        end

        bench_report::expect_true(received[0] == block.header[0] && received[1] == block.header[1], name,
          $sformatf("SKP block %0d header %b%b", sent_blocks, received[1], received[0]));
        for (int j = 0; j < sent_words - 1; j++) begin
          for (int s = 0; s < 4; s++) begin
            got = take_symbol(2 + 32 * j + 8 * s);
            want = block.malformed ? symbol_of(block, 4 * j + s) : SYM_SKP;
            bench_report::expect_true(got == want, name,
              $sformatf("SKP block %0d word %0d symbol %0d is %02h", sent_blocks, j, s, got));
          end
        end
        for (int s = 0; s < 4; s++) begin
          want = symbol_of(block, block.symbols - 4 + s);
          got = take_symbol(offset - 32 + 8 * s);
          bench_report::expect_true(got == want, name,
            $sformatf("SKP block %0d last word symbol %0d is %02h, expected %02h", sent_blocks, s, got, want));
        end
        if (skp_any && !block.malformed) begin
          bench_report::expect_true(sent_words >= words - 1 && sent_words <= words + 1, name,
            $sformatf("SKP block %0d of %0d words left with %0d", sent_blocks, words, sent_words));
        end else begin
          int change = block.malformed ? 0 : skp_change;
          if (change > 0 && block.symbols >= 24) change = 0;
          if (change < 0 && block.symbols <= 8) change = 0;
          bench_report::expect_true(sent_words == words + change, name,
            $sformatf("SKP block %0d of %0d words left with %0d, expected %0d", sent_blocks, words, sent_words,
                      words + change));
        end
        sent_bits += 2 + 32 * words;
        drop_bits(offset);
      end else begin
        need = 2 + 8 * block.symbols;
        if (received.size() < need) begin
          return 1'b0;
        end
        bench_report::expect_true(received[0] == block.header[0] && received[1] == block.header[1], name,
          $sformatf("block %0d kind %0d header %b%b, expected %b", sent_blocks, block.kind, received[1], received[0],
                    block.header));
        for (int s = 0; s < block.symbols; s++) begin
          want = symbol_of(block, s);
          got = take_symbol(2 + 8 * s);
          if (advances(block)) begin
            bit [7:0] key = next_key(want, got, scrambles(block, s));
            if (scrambles(block, s)) begin
              want ^= key;
            end
          end
          bench_report::expect_true(got == want, name,
            $sformatf("block %0d kind %0d symbol %0d is %02h, expected %02h", sent_blocks, block.kind, s, got, want));
        end
        if (reseeds(block)) begin
          load(seed_lane);
        end
        sent_bits += need;
        drop_bits(need);
      end
      last_kind = !header_valid(block.header) ? KIND_DATA : (block.malformed ? 3'd7 : block.kind);
      void'(blocks.pop_front());
      sent_blocks++;
      return 1'b1;
    endfunction

    function void take_word(bit [31:0] data);
      for (int b = 0; b < 32; b++) begin
        received.push_back(data[b]);
      end
      while (check_head()) begin
      end
    endfunction

    // The read side stopped: after an EIOS the rest of its word is 0, otherwise the block was cut.
    // A cut block has sent its header and at least one whole word, so fewer than 34 bits after
    // the last whole block are the rest of the serializer's last word, sent when the stop came
    // right after the last word of a block. The specification leaves those bits open.
    function void stopped(output bit after_eios);
      after_eios = 1'b0;
      running = 1'b0;
      if (last_kind == KIND_EIOS && received.size() < 32) begin
        after_eios = 1'b1;
        foreach (received[b]) begin
          bench_report::expect_true(received[b] == 1'b0, name, "bits after the EIOS in its last word are not 0");
        end
      end else if (blocks.size() > 0 && received.size() >= 34 && !cut_unknown) begin
        scrambler probe = new(0);
        block_t block = blocks[0];
        probe.state = lfsr.state;
        bench_report::expect_true(received.size() < 2 + 8 * block.symbols, name, "cut block longer than its block");
        bench_report::expect_true(received[0] == block.header[0], name, "cut block header");
        // the last word written may be lost to a reset, and what follows it is not defined
        for (int s = 0; 2 + 8 * s + 8 <= received.size() && s < block.symbols; s++) begin
          bit [7:0] want = symbol_of(block, s);
          if (header_valid(block.header) && block.kind == KIND_SKP || s / 4 >= int'(block.written) - 1) begin
            continue;
          end
          if (advances(block)) begin
            bit [7:0] key = probe.next_key();
            if (scrambles(block, s)) want ^= key;
          end
          bench_report::expect_true(take_symbol(2 + 8 * s) == want, name,
            $sformatf("cut block %0d symbol %0d", sent_blocks, s));
        end
      end
      received.delete();
    endfunction
  endclass

endpackage
