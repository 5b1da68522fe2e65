package rtmr_model_pkg;

  timeunit 1ns;
  timeprecision 1fs;

  import rtmr_pkg::*;

  localparam int MAX_SYMBOLS = 24;
  localparam int LANES = 8;
  localparam int STATIONS = 9;

  // checks and reports

  class bench_report;
    static int errors;
    static int checks;
    static int shown;

    static function void fail(string check, string message);
      errors++;
      if (shown < 40) begin
        $display("BENCH FAIL %0.1f ns %s: %s", $realtime, check, message);
      end
      shown++;
    endfunction

    static function void pass_check();
      checks++;
    endfunction

    static function void expect_true(bit condition, string check, string message);
      if (condition) begin
        checks++;
      end else begin
        fail(check, message);
      end
    endfunction
  endclass

  // scrambler of the 128b/130b code

  class scrambler;
    bit [22:0] state = '0;

    function new(int lane_number);
      reseed(lane_number);
    endfunction

    function void reseed(int lane_number);
      state = SEED[lane_number % 8];
    endfunction

    function bit [7:0] next_key();
      bit [7:0] key = '0;
      for (int i = 0; i < 8; i++) begin
        key[i] = state[22];
        state = {state[21:0], 1'b0} ^ (state[22] ? 23'h210125 : 23'h0);
      end
      return key;
    endfunction
  endclass

  // training set fields, symbols 1 to 15 before scrambling

  class training_fields;
    bit [7:0] link_number = 8'h01;
    bit [7:0] lane_number = '0;
    bit [7:0] fast_training = 8'h20;
    bit [7:0] rate = 8'h3E;
    bit [7:0] control = '0;
    bit [7:0] equalization [4] = '{default: '0};
    bit [7:0] identifier [6] = '{default: '0};

    function training_fields copy();
      training_fields other = new();
      other.link_number = link_number;
      other.lane_number = lane_number;
      other.fast_training = fast_training;
      other.rate = rate;
      other.control = control;
      other.equalization = equalization;
      other.identifier = identifier;
      return other;
    endfunction

    function void fill(logic [2:0] kind, ref bit [7:0] symbol [MAX_SYMBOLS]);
      symbol[0] = (kind == KIND_TS1) ? SYM_TS1 : SYM_TS2;
      symbol[1] = link_number;
      symbol[2] = lane_number;
      symbol[3] = fast_training;
      symbol[4] = rate;
      symbol[5] = control;
      for (int i = 0; i < 4; i++) begin
        symbol[6 + i] = equalization[i];
      end
      for (int i = 0; i < 6; i++) begin
        symbol[10 + i] = (identifier[i] != 0) ? identifier[i] : ((kind == KIND_TS1) ? 8'h4A : 8'h45);
      end
    endfunction
  endclass

  // retimer field rewrite of TS1 and TS2: Retimer Present, or Two Retimers Present when it is already set

  class retimer_rules;
    static bit rewrite_enable = 1'b1;

    static function void rewrite(logic [2:0] kind, ref bit [7:0] symbol [MAX_SYMBOLS]);
      if (!rewrite_enable) begin
        return;
      end
      if (!symbol[5][4]) begin
        symbol[5][4] = 1'b1;
      end else begin
        symbol[5][5] = 1'b1;
      end
    endfunction
  endclass

  // one block as planned for every lane of a link

  class block_plan;
    int index = 0;
    logic [2:0] kind = '0;
    int symbols = 16;
    training_fields fields;
    bit idle_after = 1'b0;
    bit may_lose = 1'b0;
    bit ends_losing = 1'b0;
    bit [7:0] shared_payload [MAX_SYMBOLS] = '{default: '0};
    // symbol 0 and the other symbols of a block of kind other
    bit [7:0] other_first = 8'hE1;
    bit [7:0] other_fill = 8'h55;
    // random bits after the block up to this bit of the word (0 to 31), -1 for none
    int noise_to = -1;
    bit invert_after = 1'b0;
    // a member carries this SKP malformed, so every member sends it as received
    bit skp_fixed = 1'b0;
  endclass

  // one block as sent on one lane

  class lane_block;
    block_plan plan;
    logic [2:0] kind = '0;
    int symbols = 0;
    bit [1:0] sync = '0;
    bit [7:0] plain [MAX_SYMBOLS] = '{default: '0};
    bit [7:0] key [MAX_SYMBOLS] = '{default: '0};
    bit [7:0] raw [MAX_SYMBOLS] = '{default: '0};
    bit scrambled [MAX_SYMBOLS] = '{default: 1'b0};
    longint first_bit = 0;
    bit corrupt = 1'b0;
    bit malformed = 1'b0;
    bit skipped = 1'b0;
    // sent while a LANE_NUMBER write may leave the lane's two scramblers on different seeds, and
    // the window of such a write that this EIEOS closes
    bit windowed = 1'b0;
    int closes = 0;
    bit delivered = 1'b0;
    bit unchanged = 1'b0;

    function int length();
      return 2 + 8 * symbols;
    endfunction

    function bit may_lose();
      return plan.may_lose || skipped || windowed;
    endfunction

    // symbols as they must leave the transmitter, before any SKP change. A block with an invalid
    // header passes as data, so a TS sent that way is not rewritten
    function void expected_symbols(ref bit [7:0] symbol [MAX_SYMBOLS]);
      bit [7:0] text [MAX_SYMBOLS] = '{default: '0};
      text = plain;
      if ((kind == KIND_TS1 || kind == KIND_TS2) && !corrupt) begin
        retimer_rules::rewrite(kind, text);
      end
      for (int i = 0; i < MAX_SYMBOLS; i++) begin
        symbol[i] = scrambled[i] ? (text[i] ^ key[i]) : text[i];
      end
    endfunction

    // the first count bits of a transmit start are this block as it must leave, a SKP in its header
    // and first four symbols only, since its length may change
    function bit starts(bit [159:0] bits, int count);
      bit [7:0] symbol [MAX_SYMBOLS] = '{default: '0};
      int width = (kind == KIND_SKP) ? 34 : length();
      width = (count < width) ? count : width;
      expected_symbols(symbol);
      for (int i = 0; i < width; i++) begin
        if (bits[i] != ((i < 2) ? sync[i] : symbol[(i - 2) / 8][(i - 2) % 8])) begin
          return 1'b0;
        end
      end
      return width > 0;
    endfunction

    function bit [63:0] head();
      bit [63:0] value = '0;
      value[1:0] = sync;
      for (int i = 0; i < 62; i++) begin
        value[2 + i] = raw[i / 8][i % 8];
      end
      return value;
    endfunction

    // symbols 8 to 15, clear of the retimer fields
    function bit [63:0] tail();
      bit [63:0] value = '0;
      for (int i = 0; i < 8; i++) begin
        value[8 * i +: 8] = raw[8 + i];
      end
      return value;
    endfunction
  endclass

  // bit buffer, bit 0 earliest

  class bit_buffer;
    bit [1023:0] data = '0;
    int count = 0;

    function void clear();
      data = '0;
      count = 0;
    endfunction

    function void push(bit [255:0] value, int width);
      bit [1023:0] wide = '0;
      wide[255:0] = value;
      if (width < 256) begin
        wide[255:0] = value & ((256'd1 << width) - 256'd1);
      end
      data = data | (wide << count);
      count += width;
    endfunction

    function bit [63:0] peek(int offset);
      return data[offset +: 64];
    endfunction

    function bit [7:0] symbol(int offset);
      return data[offset +: 8];
    endfunction

    function void pop(int width);
      data = data >> width;
      count -= width;
    endfunction
  endclass

  // block schedule of one receive link, shared by its lanes

  class link_source;
    int first_lane = 0;
    int width = 0;
    block_plan schedule [$];
    block_plan script [$];
    int skp_interval = 32;
    int wake_gap = 24;
    int skp_shortest = 8;
    int skp_longest = 24;
    int since_skp = 0;
    bit shared_data = 1'b0;
    bit losing = 1'b0;
    int partial_index = -1;
    bit [7:0] partial_lanes = '0;

    function new(int first, int lanes);
      first_lane = first;
      width = lanes;
    endfunction

    function block_plan make(logic [2:0] kind, int symbols = 16);
      block_plan plan = new();
      plan.kind = kind;
      plan.symbols = symbols;
      plan.may_lose = losing;
      for (int i = 0; i < MAX_SYMBOLS; i++) begin
        plan.shared_payload[i] = 8'($urandom);
      end
      return plan;
    endfunction

    function int random_skp_length();
      int steps = (skp_longest - skp_shortest) / 4;
      return skp_shortest + 4 * int'($urandom_range(steps, 0));
    endfunction

    function void add_data(int count);
      for (int i = 0; i < count; i++) begin
        script.push_back(make(KIND_DATA));
      end
    endfunction

    function void add_skp(int symbols = 0);
      script.push_back(make(KIND_SKP, (symbols == 0) ? random_skp_length() : symbols));
    endfunction

    function void add_kind(logic [2:0] kind, int count = 1);
      for (int i = 0; i < count; i++) begin
        script.push_back(make(kind));
      end
    endfunction

    // Training sets at the same distance from an EIEOS carry the same scrambler key, so they
    // differ only in symbol 3. The checker finds a block by its bits, and two equal sets a few
    // blocks apart read as a skip to the later one, so symbol 3 is not reused within 64 sets.
    bit [7:0] recent_fast_training [$];

    function bit recently_used(bit [7:0] value);
      foreach (recent_fast_training[i]) begin
        if (recent_fast_training[i] == value) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void add_training(logic [2:0] kind, int count, training_fields fields);
      for (int i = 0; i < count; i++) begin
        block_plan plan = make(kind);
        bit [7:0] value = 8'($urandom);
        while (recently_used(value)) begin
          value++;
        end
        recent_fast_training.push_back(value);
        if (recent_fast_training.size() > 64) begin
          void'(recent_fast_training.pop_front());
        end
        plan.fields = fields.copy();
        plan.fields.fast_training = value;
        script.push_back(plan);
      end
    endfunction

    function void add_eios_idle();
      block_plan plan = make(KIND_EIOS);
      plan.idle_after = 1'b1;
      script.push_back(plan);
    endfunction

    // electrical idle exit: the aligner locks only on an EIEOS that begins 100 or more rx_clk cycles
    // after the reset release, so 28 blocks come first. Each lane's rejoin at the block after that
    // EIEOS re-forms the link, and its drain of 64 core cycles must end before the block after the
    // second EIEOS; 24 blocks hold when the lanes wake within about 20 ns of each other, and runs
    // with more skew lengthen the gap by the skew
    function void add_wake_sequence(bit training);
      training_fields fields = new();
      losing = 1'b1;
      for (int i = 0; i < 2; i++) begin
        if (training) begin
          add_training(KIND_TS1, (i == 0) ? 28 : wake_gap, fields);
        end else begin
          add_data((i == 0) ? 28 : wake_gap);
        end
        add_kind(KIND_EIEOS);
      end
      losing = 1'b0;
      if (training) begin
        add_training(KIND_TS1, 4, fields);
        add_training(KIND_TS2, 8, fields);
      end
      add_skp();
      add_kind(KIND_OTHER);
    endfunction

    // after a re-form the bits are exact again from the next EIEOS; blocks up to it may be lost
    function void add_recovery(int gap);
      block_plan plan;
      add_data(gap);
      plan = make(KIND_EIEOS);
      plan.ends_losing = 1'b1;
      script.push_back(plan);
    endfunction

    // lose window opened by a test, reaching back over blocks already in flight
    function void start_losing(int back);
      losing = 1'b1;
      for (int i = schedule.size() - 1; i >= 0 && i >= schedule.size() - back; i--) begin
        schedule[i].may_lose = 1'b1;
      end
    endfunction

    function void stop_losing();
      losing = 1'b0;
    endfunction

    function block_plan get(int index);
      while (schedule.size() <= index) begin
        block_plan plan;
        if (script.size() > 0) begin
          plan = script.pop_front();
        end else if (since_skp >= skp_interval) begin
          plan = make(KIND_SKP, random_skp_length());
        end else begin
          plan = make(KIND_DATA);
        end
        if (plan.kind == KIND_SKP || plan.kind == KIND_EIEOS) begin
          since_skp = 0;
        end else begin
          since_skp++;
        end
        plan.index = schedule.size();
        plan.may_lose = plan.may_lose || losing;
        if (plan.ends_losing) begin
          losing = 1'b0;
        end
        schedule.push_back(plan);
      end
      return schedule[index];
    endfunction
  endclass

  // one receive lane as the PHY delivers it

  class lane_source;
    int lane = 0;
    int logical = 0;
    link_source link;
    scrambler lfsr;
    bit invert = 1'b0;
    bit_buffer pending;
    longint next_bit = 0;
    int next_index = 0;
    int filler_bits = 0;
    lane_block blocks [$];
    int key_index [longint][$];
    shortint word_bits_ok [$];
    realtime word_time [$];
    int header_errors [int];
    int planted [int];
    // SKP ordered sets of another length on this lane only, by block index
    int skp_symbols [int];
    // ordered sets sent with one fixed symbol wrong, by block index: the symbol number
    int malformed [int];
    bit quiet = 1'b0;
    bit trace = 1'b0;
    bit eios_sent = 1'b0;
    longint eios_end = 0;
    int phase_override = -1;
    int window = 0;
    int window_eieos = 2;
    realtime window_from = 0.0;
    longint invert_from = -1;

    function new(int lane_id, int logical_number, link_source source_link);
      lane = lane_id;
      logical = logical_number;
      link = source_link;
      lfsr = new(logical_number);
      pending = new();
      pending.clear();
    endfunction

    function lane_block build(block_plan plan);
      lane_block block = new();
      block.plan = plan;
      block.kind = plan.kind;
      block.symbols = plan.symbols;
      if (plan.kind == KIND_SKP && skp_symbols.exists(plan.index)) begin
        block.symbols = skp_symbols[plan.index];
      end
      block.sync = (plan.kind == KIND_DATA) ? SYNC_DATA : SYNC_ORDERED_SET;
      for (int i = 0; i < MAX_SYMBOLS; i++) begin
        block.plain[i] = 8'h00;
        block.scrambled[i] = 1'b0;
      end
      case (plan.kind)
        KIND_DATA: begin
          for (int i = 0; i < 16; i++) begin
            block.plain[i] = link.shared_data ? plan.shared_payload[i] : 8'($urandom);
            block.scrambled[i] = 1'b1;
          end
        end
        KIND_SKP: begin
          for (int i = 0; i < block.symbols - 4; i++) begin
            block.plain[i] = SYM_SKP;
          end
          block.plain[block.symbols - 4] = SYM_SKP_END;
          block.plain[block.symbols - 3] = {^lfsr.state, lfsr.state[22:16]};
          block.plain[block.symbols - 2] = lfsr.state[15:8];
          block.plain[block.symbols - 1] = lfsr.state[7:0];
        end
        KIND_EIEOS: begin
          for (int i = 0; i < 16; i++) begin
            block.plain[i] = ((i / 4) % 2 == 1) ? SYM_EIEOS_HIGH : SYM_EIEOS_LOW;
          end
        end
        KIND_EIOS: begin
          for (int i = 0; i < 16; i++) begin
            block.plain[i] = SYM_EIOS;
          end
        end
        KIND_TS1, KIND_TS2: begin
          training_fields fields = plan.fields;
          if (fields == null) begin
            fields = new();
          end
          fields.lane_number = 8'(logical);
          fields.fill(plan.kind, block.plain);
          if (phase_override >= 0) begin
            block.plain[6][1:0] = 2'(phase_override);
          end
          for (int i = 1; i < 16; i++) begin
            block.scrambled[i] = 1'b1;
          end
        end
        default: begin
          block.plain[0] = plan.other_first;
          for (int i = 1; i < 16; i++) begin
            block.plain[i] = plan.other_fill;
          end
        end
      endcase

      // SKP, EIEOS or EIOS with a wrong fixed symbol after a correct symbol 0
      if (malformed.exists(plan.index) && (plan.kind == KIND_SKP || plan.kind == KIND_EIEOS || plan.kind == KIND_EIOS)) begin
        block.plain[malformed[plan.index]] ^= 8'h01;
        block.malformed = 1'b1;
      end

      // scrambling, held over SKP and reseeded after EIEOS
      for (int i = 0; i < block.symbols; i++) begin
        block.key[i] = (plan.kind == KIND_SKP) ? 8'h00 : lfsr.next_key();
      end
      if (plan.kind == KIND_EIEOS) begin
        lfsr.reseed(logical);
      end

      // data block whose symbol 0 reads as an inverted TS identifier on the wire
      if (plan.kind == KIND_DATA && planted.exists(plan.index)) begin
        block.plain[0] = planted[plan.index][7:0] ^ block.key[0];
      end

      for (int i = 0; i < MAX_SYMBOLS; i++) begin
        block.raw[i] = block.scrambled[i] ? (block.plain[i] ^ block.key[i]) : block.plain[i];
      end
      if (header_errors.exists(plan.index)) begin
        block.sync = 2'(header_errors[plan.index]);
        block.corrupt = 1'b1;
      end
      return block;
    endfunction

    function void add_block();
      block_plan plan = link.get(next_index);
      lane_block block;
      bit [255:0] value = '0;
      if (link.partial_index == next_index && link.partial_lanes[lane]) begin
        block_plan eios = link.make(KIND_EIOS);
        eios.index = next_index;
        eios.idle_after = 1'b1;
        eios.may_lose = plan.may_lose;
        plan = eios;
      end
      block = build(plan);
      block.first_bit = next_bit;
      if (window_eieos < 2) begin
        window_eieos += (block.kind == KIND_EIEOS && $realtime >= window_from) ? 1 : 0;
        block.windowed = window_eieos < 2;
        block.closes = (window_eieos == 2) ? window : 0;
      end
      value[1:0] = block.sync;
      for (int i = 0; i < block.symbols; i++) begin
        value[2 + 8 * i +: 8] = block.raw[i];
      end
      pending.push(value, block.length());
      if (trace) begin
        $display("%0.1f rx %0d block %0d kind %0d sync %b symbols %0d at bit %0d: %02h %02h %02h %02h %02h %02h %02h %02h",
                 $realtime, lane, next_index, block.kind, block.sync, block.symbols, next_bit,
                 block.raw[0], block.raw[1], block.raw[2], block.raw[3], block.raw[4], block.raw[5], block.raw[6], block.raw[7]);
      end
      next_bit += block.length();
      blocks.push_back(block);

      // a PHY that keeps its clock after an EIOS passes line noise and may swap the wire polarity
      // in it. 64 words of noise let the EIOS leave the transmitter before the lane wakes again,
      // because a wake re-forms the link and drops the words still in flight
      if (plan.noise_to >= 0) begin
        filler_bits += 2048 + (plan.noise_to - int'(next_bit % 32) + 32) % 32;
        if (plan.invert_after) begin
          invert_from = (next_bit + 31) / 32 * 32;
        end
      end
      if (block.kind == KIND_DATA && !block.corrupt) begin
        key_index[block.head()].push_back(next_index * 256);
      end
      if ((block.kind == KIND_TS1 || block.kind == KIND_TS2) && !block.corrupt) begin
        key_index[block.tail()].push_back(next_index * 256 + 66);
      end
      next_index++;
    endfunction

    // next 32-bit word on rx_data, and whether an EIOS that ends idle has just completed
    function bit [31:0] next_word(realtime now);
      bit [31:0] word = '0;
      if (quiet) begin
        return 32'h0;
      end
      while (pending.count < 32) begin
        if (eios_sent) begin
          // electrical idle after the EIOS: the rest of the word is 0
          int width = 32 - pending.count;
          pending.push(256'(0), width);
          next_bit += width;
        end else if (filler_bits > 0) begin
          int width = (filler_bits > 32) ? 32 : filler_bits;
          pending.push(256'($urandom), width);
          next_bit += width;
          filler_bits -= width;
        end else begin
          add_block();
          if (blocks[$].plan.idle_after) begin
            eios_sent = 1'b1;
            eios_end = next_bit;
          end
        end
      end
      if (invert_from >= 0 && next_bit - pending.count >= invert_from) begin
        invert = !invert;
        invert_from = -1;
      end
      word = pending.data[31:0];
      pending.pop(32);
      word_time.push_back(now);
      word_bits_ok.push_back(0);
      return invert ? ~word : word;
    endfunction

    // every bit of the EIOS that precedes idle has gone out
    function bit eios_done();
      return eios_sent && next_bit - pending.count >= eios_end;
    endfunction

    // idle entry: the rest of the word after the EIOS is dropped, and the stream restarts on a new word
    function void enter_idle();
      quiet = 1'b1;
      eios_sent = 1'b0;
      next_bit += pending.count;
      pending.clear();
      while (next_bit % 32 != 0) begin
        next_bit++;
      end
    endfunction

    // a lane that went idle alone rejoins at the link's current block, and the blocks that the
    // other lanes sent meanwhile never exist on it
    function void leave_idle();
      quiet = 1'b0;
      while (link.partial_lanes[lane] && next_index < link.schedule.size()) begin
        lane_block block = new();
        block.plan = link.schedule[next_index];
        block.kind = block.plan.kind;
        block.symbols = block.plan.symbols;
        block.skipped = 1'b1;
        block.first_bit = next_bit;
        blocks.push_back(block);
        next_index++;
      end
    endfunction

    // A LANE_NUMBER write that has reached the lane's domains by the given time. The blocks from the
    // last EIEOS sent before the call may leave with another key, up to the second EIEOS sent
    // after that time, from which the bits are exact again. Returns the window's number
    function int open_window(realtime reach);
      window++;
      window_from = reach;
      window_eieos = 0;
      for (int k = blocks.size() - 1; k >= 0 && blocks[k].kind != KIND_EIEOS; k--) begin
        blocks[k].windowed = 1'b1;
      end
      return window;
    endfunction

    function void mark_unchanged(lane_block block);
      longint last = block.first_bit + block.length() - 1;
      for (longint word = block.first_bit / 32; word <= last / 32; word++) begin
        longint low = (word * 32 > block.first_bit) ? word * 32 : block.first_bit;
        longint high = (word * 32 + 31 < last) ? word * 32 + 31 : last;
        if (word < word_bits_ok.size()) begin
          word_bits_ok[word] += shortint'(high - low + 1);
        end
      end
    endfunction

    function int words_ok_between(realtime from_time, realtime to_time, output int total);
      int count = 0;
      total = 0;
      for (int w = 0; w < word_time.size(); w++) begin
        if (word_time[w] >= from_time && word_time[w] < to_time) begin
          total++;
          if (word_bits_ok[w] >= 32) begin
            count++;
          end
        end
      end
      return count;
    endfunction
  endclass

  // lane map from LINK_START, LINK_REVERSE and LINK_DEST, with the link forming rules

  class lane_map;
    bit [7:0] start = 8'h01;
    bit [7:0] reverse = '0;
    int dest [LANES] = '{default: 0};
    int link_first [LANES] = '{default: 0};
    int link_width [LANES] = '{default: 0};
    bit formed [LANES] = '{default: 1'b0};
    int tx_of_rx [LANES] = '{default: 0};
    int rx_of_tx [LANES] = '{default: 0};

    function new();
      for (int n = 0; n < LANES; n++) begin
        dest[n] = n;
      end
      resolve();
    endfunction

    function void resolve();
      bit [7:0] starts = start | 8'h01;
      bit [7:0] claimed = '0;
      for (int n = 0; n < LANES; n++) begin
        tx_of_rx[n] = -1;
        rx_of_tx[n] = -1;
        formed[n] = 1'b0;
      end
      for (int first = 0; first < LANES; first++) begin
        if (starts[first]) begin
          int width = 1;
          int base = dest[first] % 8;
          bit [7:0] lanes = '0;
          bit usable = 1'b0;
          while (first + width < LANES && !starts[first + width]) begin
            width++;
          end
          for (int n = first; n < first + width; n++) begin
            link_first[n] = first;
            link_width[n] = width;
          end
          usable = (width == 1 || width == 2 || width == 4 || width == 8) && first % width == 0 && base % width == 0;
          for (int i = 0; i < width && base + i < LANES; i++) begin
            lanes[base + i] = 1'b1;
          end
          usable = usable && (lanes & claimed) == 0;
          formed[first] = usable;
          if (usable) begin
            claimed |= lanes;
            for (int i = 0; i < width; i++) begin
              int receive = reverse[first] ? first + width - 1 - i : first + i;
              rx_of_tx[base + i] = receive;
              tx_of_rx[receive] = base + i;
            end
          end
        end
      end
    endfunction

    function bit is_start(int lane);
      return lane == 0 || start[lane];
    endfunction

    function bit is_formed(int lane);
      return is_start(lane) && formed[lane];
    endfunction

    function string describe();
      string text = "";
      for (int n = 0; n < LANES; n++) begin
        if (is_start(n)) begin
          text = {text, $sformatf(" x%0d rx%0d->tx%0d%s%s", link_width[n], n, dest[n], reverse[n] ? " reversed" : "",
                                  formed[n] ? "" : " (not formed)")};
        end
      end
      return text;
    endfunction
  endclass

  // block start positions shared by the transmit lanes of one link

  class lockstep_group;
    string name;
    longint start_of [int];
    int member_count = 0;
    int compared = 0;

    function void record(int index, longint position, int tx_lane);
      if (start_of.exists(index)) begin
        compared++;
        if (start_of[index] != position) begin
          bench_report::fail("lockstep", $sformatf("%s block %0d leaves tx lane %0d at bit %0d, another member at bit %0d",
                                                 name, index, tx_lane, position, start_of[index]));
        end
      end else begin
        start_of[index] = position;
      end
    endfunction
  endclass

  // checker of one transmit lane against the stream of the receive lane mapped to it

  class transmit_checker;
    int tx_lane = 0;
    lane_source source;
    lockstep_group group;
    bit_buffer bits;
    longint base_bit = 0;
    bit locked = 1'b0;
    int next_index = 0;
    int last_index = -1;
    int search_from = 0;
    bit tolerate = 1'b0;
    // blocks that leave are still judged while losses and cut blocks are tolerated
    bit judge_bits = 1'b0;
    bit eios_stop = 1'b0;
    int delivered = 0;
    int skp_added = 0;
    int skp_dropped = 0;
    int relocks = 0;
    int lost = 0;
    int unmatched_reports = 0;
    bit measure_throughput = 1'b0;
    // a window of the source lane that must close before losses stop being tolerated
    int hold = 0;

    function new(int lane);
      tx_lane = lane;
      bits = new();
      bits.clear();
    endfunction

    function void attach(lane_source lane, lockstep_group link_group);
      source = lane;
      group = link_group;
      last_index = -1;
      delivered = 0;
      skp_added = 0;
      skp_dropped = 0;
      relocks = 0;
      restart();
    endfunction

    function void restart();
      locked = 1'b0;
      bits.clear();
      search_from = 0;
      eios_stop = 1'b0;
    endfunction

    function void unmatched(string message);
      if (!tolerate || judge_bits) begin
        unmatched_reports++;
        if (unmatched_reports <= 4) begin
          bench_report::fail("unmatched output", $sformatf("tx lane %0d: %s", tx_lane, message));
        end
        if (unmatched_reports == 1) begin
          explain();
        end
      end
    endfunction

    // which receive and transmit seeds would give the bits seen, for the report of a failure
    function void explain();
      int tried [$];
      int first = 0;
      bit [7:0] keys [8][8][16] = '{default: '{default: '{default: '0}}};
      for (int k = source.blocks.size() - 1; k >= 0 && tried.size() < 8; k--) begin
        if (source.blocks[k].kind == KIND_DATA) begin
          tried.push_front(k);
        end
      end
      if (tried.size() == 0) begin
        return;
      end
      first = tried[0];
      while (first > 0 && source.blocks[first - 1].kind != KIND_EIEOS) begin
        first--;
      end

      // keys of the tried blocks for every seed, in one pass from the EIEOS
      for (int seed = 0; seed < 8; seed++) begin
        scrambler lfsr = new(seed);
        int slot = 0;
        for (int k = first; k <= tried[$]; k++) begin
          for (int i = 0; i < source.blocks[k].symbols; i++) begin
            bit [7:0] value = (source.blocks[k].kind == KIND_SKP) ? 8'h00 : lfsr.next_key();
            if (slot < tried.size() && k == tried[slot]) begin
              keys[seed][slot][i] = value;
            end
          end
          if (slot < tried.size() && k == tried[slot]) begin
            slot++;
          end
        end
      end

      foreach (tried[slot]) begin
        lane_block block = source.blocks[tried[slot]];
        for (int receive = 0; receive < 8; receive++) begin
          for (int send = 0; send < 8; send++) begin
            bit [63:0] head = '0;
            head[1:0] = block.sync;
            for (int i = 0; i < 62; i++) begin
              head[2 + i] = (block.raw[i / 8] ^ keys[receive][slot][i / 8] ^ keys[send][slot][i / 8]) >> (i % 8);
            end
            for (int offset = 0; offset + 64 <= bits.count; offset++) begin
              if (bits.peek(offset) == head) begin
                $display("  tx lane %0d sends block %0d of rx lane %0d (logical %0d) as if descrambled with seed %0d and scrambled with seed %0d",
                         tx_lane, tried[slot], source.lane, source.logical, receive, send);
                return;
              end
            end
          end
        end
      end
      $display("  tx lane %0d: no pair of seeds explains the bits", tx_lane);
    endfunction

    function void sample(bit [31:0] word, bit idle, longint cycle);
      if (source == null) begin
        return;
      end
      if (idle) begin
        if (word != 0) begin
          bench_report::fail("idle data", $sformatf("tx lane %0d sends %08h with tx_idle high", tx_lane, word));
        end
        if (bits.count > 0 && !tolerate) begin
          if (locked && eios_stop && bits.count < 32 && bits.data[31:0] == 0) begin
            bench_report::pass_check();
          end else if (locked && eios_stop) begin
            bench_report::fail("EIOS stop", $sformatf("tx lane %0d: the bits after the EIOS are not 0", tx_lane));
          end else if (locked) begin
            bench_report::fail("cut block", $sformatf("tx lane %0d stops %0d bits into block %0d", tx_lane, bits.count, next_index));
          end else begin
            unmatched($sformatf("%0d bits before idle match no block of rx lane %0d", bits.count, source.lane));
          end
        end
        restart();
        return;
      end
      if (eios_stop && bits.count < 32) begin
        bench_report::fail("EIOS stop", $sformatf("tx lane %0d keeps sending after the last word of an EIOS", tx_lane));
        eios_stop = 1'b0;
      end
      if (bits.count == 0) begin
        base_bit = cycle * 32;
      end
      if (bits.count + 32 > 1024) begin
        unmatched($sformatf("%0d bits match no block of rx lane %0d", bits.count, source.lane));
        drop(512);
      end
      bits.push(256'(word), 32);
      process();
    endfunction

    function void drop(int width);
      bits.pop(width);
      base_bit += width;
      search_from -= width;
      if (search_from < 0) begin
        search_from = 0;
      end
    endfunction

    function void process();
      forever begin
        if (!locked) begin
          if (!search()) begin
            return;
          end
        end else if (check_block() == 0) begin
          return;
        end
      end
    endfunction

    // search for a data or TS block of the source lane at any bit position
    function bit search();
      while (search_from + 64 <= bits.count) begin
        bit [63:0] key = bits.peek(search_from);
        if (source.key_index.exists(key)) begin
          int candidates [$] = source.key_index[key];
          int stale = -1;

          // training sets repeat bit for bit at the same distance from an EIEOS, so an earlier
          // block counts as resent only when no later block of the lane matches
          for (int i = candidates.size() - 1; i >= 0; i--) begin
            int index = candidates[i] / 256;
            int start = search_from - candidates[i] % 256;
            if (start >= 0) begin
              lane_block block = source.blocks[index];
              if (start + block.length() > bits.count) begin
                return 1'b0;
              end
              if (compare(block, start) == block.length()) begin
                if (index > last_index) begin
                  anchor(index, start);
                  return 1'b1;
                end
                stale = index;
              end
            end
          end
          if (stale >= 0) begin
            bench_report::fail("stale block", $sformatf("tx lane %0d sends block %0d of rx lane %0d again after block %0d",
                                                      tx_lane, stale, source.lane, last_index));
          end
        end
        search_from++;
      end
      if (search_from > 700) begin
        unmatched($sformatf("%0d bits match no block of rx lane %0d", search_from, source.lane));
        drop(search_from - 66);
      end
      return 1'b0;
    endfunction

    // the blocks ahead of the anchor, back to the first bit after the start, are checked too
    function void anchor(int index, int start);
      int position = start;
      int first = index;
      int lengths [$];
      while (position > 0 && first - 1 > last_index) begin
        lane_block block = source.blocks[first - 1];
        int length = -1;
        if (block.kind == KIND_SKP && skp_may_change(block)) begin
          for (int change = -4; change <= 4; change += 4) begin
            int candidate = 2 + 8 * (block.symbols + change);
            if (length < 0 && candidate <= position && skp_length(block, position - candidate) == candidate) begin
              length = candidate;
            end
          end
        end else if (block.length() <= position && compare(block, position - block.length()) == block.length()) begin
          length = block.length();
        end
        if (length < 0) begin
          break;
        end
        position -= length;
        lengths.push_front(length);
        first--;
      end
      if (position > 0) begin
        unmatched($sformatf("%0d bits ahead of block %0d of rx lane %0d match nothing", position, index, source.lane));
      end
      for (int k = last_index + 1; k < first; k++) begin
        if (!source.blocks[k].may_lose()) begin
          lost++;
          if (lost <= 4) begin
            bench_report::fail("lost block", $sformatf("tx lane %0d skips block %0d (kind %0d) of rx lane %0d",
                                                     tx_lane, k, source.blocks[k].kind, source.lane));
          end
        end
      end
      if (last_index >= 0) begin
        relocks++;
      end
      drop(position);
      search_from = 0;
      locked = 1'b1;
      next_index = first;
      foreach (lengths[i]) begin
        lane_block block = source.blocks[next_index];
        accept(block, lengths[i], lengths[i] == block.length());
      end
    endfunction

    // number of leading bits that match, the full length when the block matches
    function int compare(lane_block block, int start);
      bit [7:0] symbol [MAX_SYMBOLS] = '{default: '0};
      if (bits.data[start +: 2] != block.sync) begin
        return 0;
      end
      block.expected_symbols(symbol);
      for (int i = 0; i < block.symbols; i++) begin
        if (bits.symbol(start + 2 + 8 * i) != symbol[i]) begin
          return 2 + 8 * i;
        end
      end
      return block.length();
    endfunction

    // length of the SKP ordered set at the offset, one AA word more or less than sent allowed;
    // 0 when the bits are not that SKP, -1 when more bits are needed
    function int skp_length(lane_block block, int offset);
      if (offset + 2 + 8 * (block.symbols - 4) > bits.count) begin
        return -1;
      end
      if (bits.data[offset +: 2] != SYNC_ORDERED_SET) begin
        return 0;
      end
      for (int i = 0; i < 24; i++) begin
        bit [7:0] value = '0;
        if (offset + 2 + 8 * (i + 4) > bits.count) begin
          return -1;
        end
        value = bits.symbol(offset + 2 + 8 * i);
        if (value == SYM_SKP_END) begin
          if (i % 4 != 0 || i + 4 < block.symbols - 4 || i + 4 > block.symbols + 4 || i < 4) begin
            return 0;
          end
          for (int j = 1; j < 4; j++) begin
            if (bits.symbol(offset + 2 + 8 * (i + j)) != block.raw[block.symbols - 4 + j]) begin
              return 0;
            end
          end
          return 2 + 8 * (i + 4);
        end
        if (value != SYM_SKP || i + 4 > block.symbols + 4) begin
          return 0;
        end
      end
      return 0;
    endfunction

    function bit skp_may_change(lane_block block);
      return !block.malformed && !block.plan.skp_fixed;
    endfunction

    // 0: needs more bits, 1: progress made
    function int check_block();
      lane_block block;
      int length = 0;
      if (next_index >= source.blocks.size()) begin
        if (bits.count >= 130) begin
          unmatched($sformatf("a block that rx lane %0d has not sent", source.lane));
          locked = 1'b0;
          search_from = 1;
          return 1;
        end
        return 0;
      end
      block = source.blocks[next_index];
      if (block.kind == KIND_SKP && !skp_may_change(block)) begin
        length = block.length();
        if (bits.count < length) begin
          return 0;
        end
        if (compare(block, 0) == length) begin
          accept(block, length, 1'b1);
          return 1;
        end
        return mismatch(block, compare(block, 0));
      end
      if (block.kind == KIND_SKP) begin
        length = skp_length(block, 0);
        if (length < 0) begin
          return 0;
        end
        if (length > 0) begin
          if (length > block.length()) begin
            skp_added++;
          end
          if (length < block.length()) begin
            skp_dropped++;
          end
          accept(block, length, length == block.length());
          return 1;
        end
        return mismatch(block, 0);
      end
      length = block.length();
      if (bits.count < length) begin
        return 0;
      end
      if (compare(block, 0) == length) begin
        accept(block, length, 1'b1);
        return 1;
      end
      return mismatch(block, compare(block, 0));
    endfunction

    function int mismatch(lane_block block, int bit_number);
      if (!tolerate || judge_bits) begin
        bit [7:0] symbol [MAX_SYMBOLS] = '{default: '0};
        string expected = "";
        string actual = "";
        block.expected_symbols(symbol);
        for (int i = 0; i < block.symbols && 2 + 8 * i + 8 <= bits.count; i++) begin
          expected = {expected, $sformatf(" %02h", symbol[i])};
          actual = {actual, $sformatf(" %02h", bits.symbol(2 + 8 * i))};
        end
        bench_report::fail("block mismatch", $sformatf("tx lane %0d block %0d (kind %0d) of rx lane %0d differs at bit %0d: sync %b%s, expected sync %b%s",
                                                     tx_lane, next_index, block.kind, source.lane, bit_number,
                                                     bits.data[1:0], actual, block.sync, expected));
      end
      locked = 1'b0;
      search_from = 1;
      return 1;
    endfunction

    // blocks inside a disturbance can leave a lane that forwards a slipped stream at any bit
    function void accept(lane_block block, int length, bit unchanged);
      if (group != null) begin
        if (!block.may_lose()) begin
          group.record(next_index, base_bit, tx_lane);
        end
      end
      if (block.closes != 0 && block.closes == hold) begin
        hold = 0;
      end
      if (!block.may_lose() && hold == 0) begin
        tolerate = 1'b0;
      end
      block.delivered = 1'b1;
      block.unchanged = unchanged && !((block.kind == KIND_TS1 || block.kind == KIND_TS2) && retimer_rules::rewrite_enable);
      if (block.unchanged && measure_throughput) begin
        source.mark_unchanged(block);
      end
      delivered++;
      last_index = next_index;
      next_index++;
      drop(length);
      eios_stop = (block.kind == KIND_EIOS) && !block.malformed;
    endfunction

    // every block that must arrive and was sent before the given bit has arrived
    function void check_complete(longint sent_bit);
      int missing = 0;
      foreach (source.blocks[k]) begin
        lane_block block = source.blocks[k];
        if (block.first_bit + block.length() < sent_bit && !block.may_lose() && !block.delivered) begin
          missing++;
          if (missing <= 3) begin
            bench_report::fail("missing block", $sformatf("tx lane %0d never sent block %0d (kind %0d) of rx lane %0d",
                                                        tx_lane, k, block.kind, source.lane));
          end
        end
      end
      if (missing == 0) begin
        bench_report::pass_check();
      end
    endfunction
  endclass

endpackage
