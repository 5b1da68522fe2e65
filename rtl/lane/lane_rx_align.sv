module lane_rx_align (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        config_valid,
  input  logic [31:0] corrected_data,
  output logic        aligned_valid,
  output logic [31:0] aligned_data,
  output logic [1:0]  aligned_sync,
  output logic        aligned_start,
  output logic [2:0]  aligned_index,
  output logic        aligned_lost,
  output logic        check_start,
  output logic        check_malformed,
  output logic        reseed,
  output logic        lock_block,
  output logic        lock_block_lost,
  output logic        block_lock,
  output logic        header_error
);

  import rtmr_pkg::*;

  // Offsets count from the oldest bit of the window. A block header sits at window bits
  // offset+1:offset and each payload word at offset+33:offset+2. The offset moves up two
  // bits after the last word of every block, and a move past bit 31 costs one empty cycle.
  //
  // Lock is taken on an EIEOS in either polarity. It is lost at the fourth invalid sync
  // header counted since lock was taken, where 16 valid headers in a row clear the count.

  logic        active;
  logic [31:0] current;
  logic [31:0] previous;
  logic [1:0]  oldest;

  assign active = rx_rst_n & config_valid;

  // raw window
  always_ff @(posedge rx_clk) begin
    current <= corrected_data;
    previous <= current;
    oldest <= previous[31:30];
  end

  // EIEOS search, one word ahead of the extraction window

  logic [32:0] search;
  logic [31:0] current_zero;
  logic [31:0] current_one;
  logic [31:0] incoming_zero;
  logic [31:0] incoming_one;
  logic [31:0] span_zero;
  logic [31:0] span_one;
  logic [31:0] found_vector;
  logic [31:0] inverted_vector;

  assign search = {current[30:0], previous[31:30]};

  // runs of equal bits as parallel prefixes, five gates deep
  function automatic logic [31:0] prefix_and(input logic [31:0] value);
    logic [31:0] result;
    result = value;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (i[level]) begin
          result[i] = result[i] & result[((i >> level) << level) - 1];
        end
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] reverse(input logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = value[31 - i];
    end
    return result;
  endfunction

  // the span at offset q is current[31:q] followed by corrected_data[q-1:0]
  assign current_zero = reverse(prefix_and(reverse(~current)));
  assign current_one = reverse(prefix_and(reverse(current)));
  assign incoming_zero = prefix_and({~corrected_data[30:0], 1'b1});
  assign incoming_one = prefix_and({corrected_data[30:0], 1'b1});

  assign span_zero = current_zero & incoming_zero;
  assign span_one = current_one & incoming_one;

  // per offset: header then four spans alternating zero and one, or the complement
  for (genvar q = 0; q < 32; q++) begin : g_search
    logic [1:0] step;
    logic       inverted;
    logic       expect_one;
    logic       proceed;
    logic       begin_normal;
    logic       begin_inverted;

    assign expect_one = step[0] ^ inverted;
    assign inverted_vector[q] = inverted;
    assign proceed = (step != 2'd0) & (expect_one ? span_one[q] : span_zero[q]);
    assign begin_normal = (search[q+1:q] == SYNC_ORDERED_SET) & span_zero[q];
    assign begin_inverted = (search[q+1:q] == SYNC_DATA) & span_one[q];

    always_ff @(posedge rx_clk) begin
      if (!active) begin
        step <= 2'd0;
        inverted <= 1'b0;
        found_vector[q] <= 1'b0;
      end else begin
        found_vector[q] <= proceed & (step == 2'd3);
        if (proceed) begin
          step <= step + 2'd1;
        end else if (begin_normal || begin_inverted) begin
          step <= 2'd1;
          inverted <= begin_inverted;
        end else begin
          step <= 2'd0;
        end
      end
    end
  end

  // found offset, one cycle after the search

  logic       found_any;
  logic [4:0] found_offset;
  logic       found;
  logic       found_same;
  logic [4:0] offset;
  logic       lock;

  assign found_any = |found_vector;

  always_comb begin
    found_offset = 5'd0;
    for (int q = 0; q < 32; q++) begin
      if (found_vector[q]) begin
        found_offset = found_offset | 5'(q);
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!active) begin
      found <= 1'b0;
      found_same <= 1'b0;
    end else begin
      found <= found_any;
      found_same <= lock & (offset == found_offset);
    end
  end

  // extraction, two spare bits on top for the word after a block end

  logic [67:0] window;
  logic [35:0] extract;

  assign window = {2'b00, current, previous, oldest};

  always_ff @(posedge rx_clk) begin
    if (lock || found) begin
      extract <= window[{2'b00, offset} +: 36];
    end
  end

  // block tracking

  logic        shifted;
  logic        bubble;
  logic [2:0]  index;
  logic        block_skp;
  logic        block_eieos;
  logic        block_eios;
  logic [1:0]  block_sync;
  logic [1:0]  bad_count;
  logic [3:0]  good_count;
  logic        lost_pending;
  logic [1:0]  header;
  logic [31:0] payload;
  logic        at_start;
  logic        tracking;
  logic        skp_end;
  logic        last;
  logic        acquire;
  logic        advance;
  logic        emit;
  logic        header_valid;
  logic        header_bad;
  logic        lose;
  logic        skp_long;
  logic        lock_block_sent;
  logic [31:0] offset_vector;
  logic [31:0] lock_vector;
  logic        start_skp;
  logic        start_eieos;
  logic        start_eios;

  assign header = shifted ? extract[3:2] : extract[1:0];
  assign payload = shifted ? extract[35:4] : extract[33:2];
  assign at_start = shifted | (index == 3'd0);
  assign start_skp = (header == SYNC_ORDERED_SET) & (payload[7:0] == SYM_SKP);
  assign start_eieos = (header == SYNC_ORDERED_SET) & (payload[7:0] == SYM_EIEOS_LOW);
  assign start_eios = (header == SYNC_ORDERED_SET) & (payload[7:0] == SYM_EIOS);
  assign tracking = lock & ~bubble;

  // A SKP ends at the word whose symbol 0 is E1, and at its sixth word at the latest. Only a
  // word after the first can end a block, so its symbol 0 needs no shift.
  assign skp_end = (extract[9:2] == SYM_SKP_END) | (index == 3'd5);
  assign last = ~at_start & (block_skp ? skp_end : (index == 3'd3));

  // an EIEOS that ends the current block where the tracking expects it changes nothing
  assign acquire = found & ~(found_same & tracking & last);
  assign advance = acquire | (tracking & last);
  assign emit = tracking & ~acquire;

  assign header_valid = header[1] ^ header[0];
  assign header_bad = emit & at_start & ~header_valid;
  assign lose = header_bad & (bad_count == 2'd3);

  // a sixth SKP word without E1 leaves the framing in doubt, so lock is lost
  assign skp_long = emit & ~at_start & block_skp & (index == 3'd5) & (extract[9:2] != SYM_SKP_END);

  always_ff @(posedge rx_clk) begin
    if (!active) begin
      offset <= 5'd0;
      shifted <= 1'b0;
      bubble <= 1'b0;
      index <= 3'd0;
      lock <= 1'b0;
      bad_count <= 2'd0;
      good_count <= 4'd0;
      lost_pending <= 1'b0;
      block_sync <= 2'b00;
      block_skp <= 1'b0;
      block_eieos <= 1'b0;
      block_eios <= 1'b0;
    end else begin
      if (found_any) begin
        offset <= found_offset;
      end else if (advance) begin
        offset[4:1] <= offset[4:1] + 4'd1;
      end

      shifted <= advance & (offset[4:1] != 4'hF);
      bubble <= advance & (offset[4:1] == 4'hF);

      if (acquire) begin
        index <= 3'd0;
      end else if (emit) begin
        index <= last ? 3'd0 : index + 3'd1;
      end

      // lock and header errors
      if (acquire) begin
        lock <= 1'b1;
        bad_count <= 2'd0;
        good_count <= 4'd0;
      end else if (header_bad) begin
        lock <= ~lose & lock;
        bad_count <= bad_count + 2'd1;
        good_count <= 4'd0;
      end else if (emit && last && block_eios && !check_malformed) begin
        lock <= 1'b0;
      end else if (emit && at_start && bad_count != 2'd0) begin
        if (good_count == 4'd15) begin
          bad_count <= 2'd0;
          good_count <= 4'd0;
        end else begin
          good_count <= good_count + 4'd1;
        end
      end

      // never with acquire or a block start, so it stays out of the chain above
      if (skp_long) begin
        lock <= 1'b0;
      end

      // the lock block reports a loss of its own cycle through lock_block_lost, so it clears
      // the pending loss ahead of any new one
      if (lock_block) begin
        lost_pending <= 1'b0;
      end else if ((acquire && lock && !lock_block_sent) || lose || skp_long) begin
        lost_pending <= 1'b1;
      end else if (emit) begin
        lost_pending <= 1'b0;
      end

      if (emit && at_start) begin
        block_sync <= header;
        block_skp <= start_skp;
        block_eieos <= start_eieos;
        block_eios <= start_eios;
      end
    end
  end

  // Fixed symbols of SKP, EIEOS and EIOS, checked on the extracted word. These kinds are not
  // scrambled, so the check needs no key, and it comes two cycles ahead of the parser, which
  // holds the words of a block until its last word has been checked here.
  logic       word_skp;
  logic       word_eieos;
  logic       word_eios;
  logic       skp_bad;
  logic       eieos_bad;
  logic       eios_bad;
  logic       word_bad;
  logic       block_bad;

  assign word_skp = at_start ? start_skp : block_skp;
  assign word_eieos = at_start ? start_eieos : block_eieos;
  assign word_eios = at_start ? start_eios : block_eios;

  assign skp_bad = (payload[7:0] == SYM_SKP_END) ? 1'b0 : ((payload != {4{SYM_SKP}}) | (index == 3'd5));
  assign eieos_bad = index[0] ? (payload != 32'hFFFFFFFF) : (payload != 32'h00000000);
  assign eios_bad = payload != {4{SYM_EIOS}};
  assign word_bad = (word_skp & skp_bad) | (word_eieos & eieos_bad) | (word_eios & eios_bad);

  always_ff @(posedge rx_clk) begin
    if (!active) begin
      block_bad <= 1'b0;
    end else if (emit) begin
      block_bad <= word_bad | (block_bad & ~at_start);
    end
  end

  assign check_start = emit & at_start;
  assign check_malformed = emit & (word_bad | (block_bad & ~at_start));

  // output word

  always_ff @(posedge rx_clk) begin
    if (!active) begin
      aligned_valid <= 1'b0;
      reseed <= 1'b0;
      header_error <= 1'b0;
      lock_block_sent <= 1'b0;
    end else begin
      aligned_valid <= emit;
      reseed <= acquire;
      header_error <= header_bad;
      lock_block_sent <= lock_block;
    end
  end

  // The EIEOS that takes lock has left the extraction window by the time it is found, and the
  // next block is five cycles behind. The parser rebuilds its four words in that gap, so the
  // signal is taken from the found vector itself, a cycle ahead of acquire. An EIEOS at the
  // current offset passes as a normal block, and one found inverted reads as data and is not sent.
  // the offset again, one-hot, so that the lock block needs no compare; lock masks it, so it
  // needs no reset
  always_ff @(posedge rx_clk) begin
    if (found_any) begin
      offset_vector <= found_vector;
    end else if (advance) begin
      offset_vector <= {offset_vector[29:0], offset_vector[31:30]};
    end
  end

  assign lock_vector = lock ? offset_vector : 32'h0;
  assign lock_block = active & (|(found_vector & ~inverted_vector & ~lock_vector));
  assign lock_block_lost = lost_pending | lock;

  always_ff @(posedge rx_clk) begin
    if (emit) begin
      aligned_data <= payload;
      aligned_sync <= at_start ? header : block_sync;
      aligned_start <= at_start;
      aligned_index <= index;
      aligned_lost <= lost_pending;
    end
  end

  assign block_lock = lock;

endmodule
