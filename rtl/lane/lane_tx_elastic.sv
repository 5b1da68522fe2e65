module lane_tx_elastic #(
  parameter int ELASTIC_DEPTH = 32
) (
  input  logic        core_clk_free,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic [1:0]  write_sync,
  input  logic [2:0]  write_kind,
  input  logic [2:0]  write_index,
  input  logic        write_malformed,
  output logic        write_hold,

  input  logic        tx_clk_free,
  input  logic        tx_clk,
  input  logic        tx_reset_n,
  input  logic        skp_add,
  input  logic        skp_drop,
  input  logic        skp_start,
  input  logic        skp_stop,
  input  logic        advance,
  output logic        read_hold,
  output logic [2:0]  fill_flags,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [1:0]  word_sync,
  output logic        word_start,
  output logic        word_skp,
  output logic        word_reseed,
  output logic        word_scramble_low,
  output logic        word_scramble_high
);

  import rtmr_pkg::*;

  localparam int ADDRESS_BITS = $clog2(ELASTIC_DEPTH);
  localparam int POINTER_BITS = $clog2(2 * ELASTIC_DEPTH);
  localparam int SLOTS = ELASTIC_DEPTH / 2;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // pointer code of rtmr_gray_pointer, 2 * ELASTIC_DEPTH values centred on HALF and XORed so that
  // the cleared pointer reads zero
  localparam int HALF = 2 ** (POINTER_BITS - 1);
  localparam logic [POINTER_BITS-1:0] FIRST = POINTER_BITS'(HALF - ELASTIC_DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(HALF + ELASTIC_DEPTH - 1);
  localparam logic [POINTER_BITS-1:0] GRAY_FIRST = FIRST ^ (FIRST >> 1);
  localparam logic [POINTER_BITS:0] SPAN = (POINTER_BITS + 1)'(2 * ELASTIC_DEPTH);

  // The write side finds the buffer full at a fill of about D - 3, because the fill leaves out
  // the prefetch queue and each side sees the other late, and a start leaves the fill 3 to 5
  // words over the low mark. The high mark grows with depth so that the start level at depth
  // 48 lies inside the band, while depth 16 keeps a band of two words clear of full.
  localparam logic [POINTER_BITS:0] HIGH_MARK = (POINTER_BITS + 1)'(5 * ELASTIC_DEPTH / 8 - 2);
  localparam logic [POINTER_BITS:0] LOW_MARK = (POINTER_BITS + 1)'(ELASTIC_DEPTH / 2 - 2);
  localparam logic [POINTER_BITS:0] NEAR_EMPTY_LEVEL = (POINTER_BITS + 1)'(2);

  typedef struct packed {
    logic [31:0] data;
    logic [1:0]  sync;
    logic        start;
    logic        skp;
    logic        skp_add_point;
    logic        skp_drop_point;
    logic        reseed;
    logic        eios_last;
    logic        scramble_low;
    logic        scramble_high;
  } queue_entry_t;

  function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] code;
    logic [POINTER_BITS-1:0] binary;
    code = gray ^ GRAY_FIRST;
    binary[POINTER_BITS-1] = code[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ code[i];
    end
    return binary;
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1) ^ GRAY_FIRST;
  endfunction

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] binary);
    return (binary == LAST) ? FIRST : binary + 1'b1;
  endfunction

  // The two sides restart through a handshake of plain levels, each through a two-flop
  // synchronizer. The write side opens once the read side is ready and seen stopped with its
  // pointer cleared, and closes when the read side is no longer ready. The read side, after its
  // own reset, is ready only once it has seen the write side closed, and runs while the write
  // side is open. Either reset therefore passes a closed write side and a stopped read side
  // through both domains before the pointers move again, however short it is. The write pointer
  // clears only once the read side is seen stopped, and the write side opens only once it reads
  // zero, because its jump to zero is no Gray step and a running read side must never see it.
  logic                    read_ready;
  logic                    read_ready_seen;
  logic                    read_run_seen;
  logic                    write_run;
  logic                    write_rst_n;
  logic                    write_enable;
  logic                    write_full;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_ahead;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_seen;

  rtmr_sync u_read_ready_sync (
    .clk(core_clk_free),
    .d(read_ready),
    .q(read_ready_seen)
  );

  rtmr_sync u_read_run_sync (
    .clk(core_clk_free),
    .d(read_run),
    .q(read_run_seen)
  );

  rtmr_sync #(.WIDTH(POINTER_BITS)) u_read_gray_sync (
    .clk(core_clk_free),
    .d(read_gray),
    .q(read_gray_seen)
  );

  always_ff @(posedge core_clk_free) begin
    if (!core_reset_n) begin
      write_run <= 1'b0;
    end else begin
      write_run <= read_ready_seen && (write_run || (!read_run_seen && read_gray_seen == '0 && write_gray == '0));
    end
  end

  // the gate stays open while the write side does not run, so the gated pointer takes its reset
  assign write_hold = !write_run;
  assign write_rst_n = write_run || read_run_seen;
  assign write_full = read_gray_seen == write_gray_ahead;
  assign write_enable = write_run && write_valid && !write_full;

  rtmr_gray_pointer #(.DEPTH(ELASTIC_DEPTH), .AHEAD(1'b1)) u_write_pointer (
    .clk(core_clk),
    .rst_n(write_rst_n),
    .advance(write_enable),
    .address(write_address),
    .gray(write_gray),
    .gray_ahead(write_gray_ahead),
    .gray_ahead_next()
  );

  // storage in even and odd banks, with the word decoded on the way in so that the read path is
  // a plain mux
  queue_entry_t stored;
  queue_entry_t memory [2][SLOTS];
  logic         write_ts;
  logic         block_malformed;
  logic         write_void;

  assign write_ts = (write_kind == KIND_TS1) || (write_kind == KIND_TS2);

  // A block whose first word carries the malformed flag acts as no ordered set: a SKP takes no
  // added or dropped word and an EIOS does not stop the read side. Only the first word counts,
  // because the top marks the SKP start of every member of a link when one member's is malformed.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      block_malformed <= 1'b0;
    end else if (write_valid) begin
      block_malformed <= write_void;
    end
  end

  assign write_void = (write_index == 3'd0) ? write_malformed : block_malformed;

  assign stored.data = write_data;
  assign stored.sync = write_sync;
  assign stored.start = write_index == 3'd0;
  assign stored.skp = write_kind == KIND_SKP;
  assign stored.skp_add_point = (write_kind == KIND_SKP) && (write_data[7:0] == SYM_SKP_END) && (write_index < 3'd5)
                             && !write_void;
  assign stored.skp_drop_point = (write_kind == KIND_SKP) && (write_index == 3'd1) && (write_data[7:0] != SYM_SKP_END)
                              && !write_void;
  assign stored.reseed = (write_kind == KIND_EIEOS) && (write_index == 3'd3);
  assign stored.eios_last = (write_kind == KIND_EIOS) && (write_index == 3'd3) && !write_void;
  assign stored.scramble_low = (write_kind == KIND_DATA) || (write_ts && (write_index != 3'd0));
  assign stored.scramble_high = (write_kind == KIND_DATA) || write_ts;

  always_ff @(posedge core_clk) begin
    if (write_enable) begin
      memory[write_address[0]][write_address[ADDRESS_BITS-1:1]] <= stored;
    end
  end

  logic                    write_run_seen;
  logic                    read_run;
  logic                    read_rst_n;
  logic                    read_empty;
  logic                    fetch_one;
  logic                    fetch_two;
  logic [1:0]              fetch_count;
  logic                    publish;
  logic [POINTER_BITS-1:0] publish_lag;
  logic [POINTER_BITS-1:0] position;
  logic [POINTER_BITS-1:0] position_next;
  logic [POINTER_BITS-1:0] position_gray;
  logic [POINTER_BITS-1:0] position_gray_ahead;
  logic [ADDRESS_BITS-1:0] position_address;
  logic [ADDRESS_BITS:0]   position_address_sum;
  logic [ADDRESS_BITS-1:0] position_address_next;
  logic [SLOT_BITS-1:0]    even_slot;
  logic [SLOT_BITS-1:0]    odd_slot;
  logic                    pair_ready;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS:0]   read_fill;
  logic [1:0]              queue_count;
  logic                    discarding;

  rtmr_sync u_write_run_sync (
    .clk(tx_clk_free),
    .d(write_run),
    .q(write_run_seen)
  );

  rtmr_sync #(.WIDTH(POINTER_BITS)) u_write_gray_sync (
    .clk(tx_clk),
    .d(write_gray),
    .q(write_gray_seen)
  );

  always_ff @(posedge tx_clk_free) begin
    if (!tx_reset_n) begin
      read_ready <= 1'b0;
      read_run <= 1'b0;
    end else begin
      read_ready <= read_ready || !write_run_seen;
      read_run <= read_ready && write_run_seen;
    end
  end

  assign read_hold = !read_run;
  assign read_rst_n = tx_reset_n && read_run;
  assign read_empty = position_gray == write_gray_seen;
  assign pair_ready = !read_empty && (position_gray_ahead != write_gray_seen);

  // two words are fetched at once to refill the queue after a drop, so that a drop on the next
  // SKP does not wait for a serializer stall
  assign fetch_two = read_run && !discarding && pair_ready && (queue_count <= 2'd1);
  assign fetch_one = read_run && !read_empty && (discarding || (queue_count != 2'd3)) && !fetch_two;
  assign fetch_count = {fetch_two, fetch_one};

  // fetch position, which can move two words in a cycle
  assign position_next = fetch_two ? step(step(position)) : fetch_one ? step(position) : position;
  assign position_address_sum = {1'b0, position_address} + {{(ADDRESS_BITS-1){1'b0}}, fetch_count};
  assign position_address_next = (position_address_sum >= (ADDRESS_BITS + 1)'(ELASTIC_DEPTH))
                               ? ADDRESS_BITS'(position_address_sum - (ADDRESS_BITS + 1)'(ELASTIC_DEPTH))
                               : position_address_sum[ADDRESS_BITS-1:0];

  always_ff @(posedge tx_clk) begin
    if (!read_rst_n) begin
      position <= FIRST;
      position_gray <= '0;
      position_gray_ahead <= to_gray(step(FIRST));
      position_address <= '0;
      even_slot <= '0;
      odd_slot <= '0;
    end else if (fetch_count != 2'd0) begin
      position <= position_next;
      position_gray <= to_gray(position_next);
      position_gray_ahead <= to_gray(step(position_next));
      position_address <= position_address_next;
      even_slot <= (position_address_next[ADDRESS_BITS-1:1] == SLOT_BITS'(SLOTS - 1) && position_address_next[0])
                 ? '0 : position_address_next[ADDRESS_BITS-1:1] + SLOT_BITS'(position_address_next[0]);
      odd_slot <= position_address_next[ADDRESS_BITS-1:1];
    end
  end

  // The pointer seen by the write side moves one word a cycle, so that its Gray code changes one
  // bit at a time, and trails the fetch position by a word after each double fetch. The write
  // side therefore sees the buffer at most that much fuller, never emptier.
  assign publish = (fetch_count != 2'd0) || (publish_lag != '0);

  always_ff @(posedge tx_clk) begin
    if (!read_rst_n) begin
      publish_lag <= '0;
    end else begin
      publish_lag <= publish_lag + POINTER_BITS'(fetch_count) - POINTER_BITS'(publish);
    end
  end

  rtmr_gray_pointer #(.DEPTH(ELASTIC_DEPTH)) u_read_pointer (
    .clk(tx_clk),
    .rst_n(read_rst_n),
    .advance(publish),
    .address(),
    .gray(read_gray),
    .gray_ahead(),
    .gray_ahead_next()
  );

  // fill for the flags, a cycle behind the pointers
  logic [POINTER_BITS-1:0] write_count_seen;
  logic [POINTER_BITS-1:0] read_count;

  assign write_count_seen = to_binary(write_gray_seen);
  assign read_count = position;

  always_ff @(posedge tx_clk) begin
    if (!read_rst_n) begin
      read_fill <= '0;
    end else if (write_count_seen >= read_count) begin
      read_fill <= {1'b0, write_count_seen} - {1'b0, read_count};
    end else begin
      read_fill <= {1'b0, write_count_seen} + SPAN - {1'b0, read_count};
    end
  end

  // flags read as near empty and low while the read side does not run
  assign fill_flags[0] = read_run && (read_fill > HIGH_MARK);
  assign fill_flags[1] = !read_run || (read_fill < LOW_MARK);
  assign fill_flags[2] = !read_run || (read_fill <= NEAR_EMPTY_LEVEL);

  queue_entry_t even_word;
  queue_entry_t odd_word;
  queue_entry_t fetched;
  queue_entry_t fetched_second;

  assign even_word = memory[0][even_slot];
  assign odd_word = memory[1][odd_slot];
  assign fetched = position_address[0] ? odd_word : even_word;
  assign fetched_second = position_address[0] ? even_word : odd_word;

  // prefetch queue, three words so that a drop can pass two in one cycle
  queue_entry_t queue [3];
  queue_entry_t head;
  queue_entry_t next;
  logic         running;
  logic         reading;
  logic         started;
  logic         start;
  logic         stop;
  logic         add_pending;
  logic         drop_pending;
  logic [1:0]   consume;
  logic [1:0]   remaining;
  logic         emit_head;
  logic         emit_next;
  logic         emit_skp;
  logic         underflow;

  assign head = queue[0];
  assign next = queue[1];

  // stop wins over start, a start while running is ignored, and a start reads in its own cycle
  assign start = skp_start && !skp_stop && !running;
  assign reading = (running && !skp_stop) || start;

  always_comb begin
    consume = 2'd0;
    emit_head = 1'b0;
    emit_next = 1'b0;
    emit_skp = 1'b0;
    underflow = 1'b0;
    if (advance && reading && !read_hold) begin
      if (!started) begin
        if (queue_count != 2'd0) begin
          consume = 2'd1;
          emit_head = head.start;
        end
      end else if (queue_count == 2'd0) begin
        underflow = 1'b1;
      end else if (head.skp_drop_point && drop_pending && (queue_count >= 2'd2)) begin
        consume = 2'd2;
        emit_next = 1'b1;
      end else if (head.skp_add_point && add_pending) begin
        emit_skp = 1'b1;
      end else begin
        consume = 2'd1;
        emit_head = 1'b1;
      end
    end
  end

  assign stop = skp_stop || underflow || (emit_head && head.eios_last);
  assign remaining = queue_count - consume;

  always_ff @(posedge tx_clk) begin
    if (read_hold || discarding) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= remaining + fetch_count;
    end
  end

  // entries past the count are don't care, so the shift ignores them
  always_ff @(posedge tx_clk) begin
    if ((fetch_count != 2'd0) && (remaining == 2'd0)) begin
      queue[0] <= fetched;
    end else if (consume == 2'd1) begin
      queue[0] <= queue[1];
    end else if (consume == 2'd2) begin
      queue[0] <= queue[2];
    end

    if (fetch_two && (remaining == 2'd0)) begin
      queue[1] <= fetched_second;
    end else if ((fetch_count != 2'd0) && (remaining == 2'd1)) begin
      queue[1] <= fetched;
    end else if (consume == 2'd1) begin
      queue[1] <= queue[2];
    end

    if (fetch_two && (remaining == 2'd1)) begin
      queue[2] <= fetched_second;
    end else if ((fetch_count != 2'd0) && (remaining == 2'd2)) begin
      queue[2] <= fetched;
    end
  end

  // read control
  always_ff @(posedge tx_clk) begin
    if (read_hold || stop) begin
      running <= 1'b0;
      started <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      started <= emit_head;
    end else if (emit_head) begin
      started <= 1'b1;
    end
  end

  // A stopped read side drops what its buffer holds until it sees the buffer empty, then keeps
  // every word. Every stop, even of a stopped side, drains again, because a re-form counts on
  // all member buffers being empty when the first word after the drain is written. A reset
  // leaves the buffer empty, so the words written right after it are kept.
  always_ff @(posedge tx_clk) begin
    if (read_hold) begin
      discarding <= 1'b0;
    end else if (stop) begin
      discarding <= 1'b1;
    end else if (start || read_empty) begin
      discarding <= 1'b0;
    end
  end

  // skp decision, taken once per ordered set at its first word
  always_ff @(posedge tx_clk) begin
    if (!tx_reset_n) begin
      add_pending <= 1'b0;
      drop_pending <= 1'b0;
    end else if (emit_head && head.start && head.skp) begin
      add_pending <= skp_add && !skp_drop;
      drop_pending <= skp_drop && !skp_add;
    end else if (emit_skp) begin
      add_pending <= 1'b0;
    end
  end

  // output word
  always_ff @(posedge tx_clk) begin
    if (!tx_reset_n) begin
      word_valid <= 1'b0;
    end else if (advance) begin
      word_valid <= emit_head || emit_next || emit_skp;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (advance) begin
      if (emit_skp) begin
        word_data <= {4{SYM_SKP}};
        word_sync <= SYNC_ORDERED_SET;
        word_start <= 1'b0;
        word_skp <= 1'b1;
        word_reseed <= 1'b0;
        word_scramble_low <= 1'b0;
        word_scramble_high <= 1'b0;
      end else if (emit_next) begin
        word_data <= next.data;
        word_sync <= next.sync;
        word_start <= next.start;
        word_skp <= next.skp;
        word_reseed <= next.reseed;
        word_scramble_low <= next.scramble_low;
        word_scramble_high <= next.scramble_high;
      end else begin
        word_data <= head.data;
        word_sync <= head.sync;
        word_start <= head.start;
        word_skp <= head.skp;
        word_reseed <= head.reseed;
        word_scramble_low <= head.scramble_low;
        word_scramble_high <= head.scramble_high;
      end
    end
  end

endmodule
