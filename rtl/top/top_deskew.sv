module top_deskew
  import rtmr_pkg::*;
#(
  parameter int FULL_LEVEL = 31
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [WORD_BITS-1:0] lane_word,
  input  logic                 joined,
  input  logic                 drop,
  input  logic                 read,
  output logic                 lock,
  output logic                 pending,
  output logic                 ended,
  output logic                 suspect,
  output logic                 push,
  output logic                 keep_available,
  output logic                 keep_at_marker,
  output logic                 keep_at_wild,
  output logic                 keep_full,
  output logic                 step_available,
  output logic                 step_at_marker,
  output logic                 step_at_wild,
  output logic                 step_full,
  output logic [WORD_BITS-1:0] source_word,
  output logic                 busy,
  output logic                 missed,
  output logic                 overrun,
  output logic                 dropped
);

  logic                 lane_valid;
  logic                 word_valid;
  logic                 word_eios_last;
  logic                 word_eieos;
  logic                 lane_start;
  logic [2:0]           lane_kind;
  logic                 lane_marker;
  logic                 lane_wild;
  logic                 word_checked;
  logic                 after_eieos;
  logic                 after_bad_start;
  logic                 header_error;
  logic [WORD_BITS-1:0] input_word;
  logic                 input_valid;
  logic                 input_marker;
  logic                 input_wild;
  logic [2:0]           silence;

  logic [4:0]           write_pointer;
  logic [4:0]           read_pointer;
  logic [5:0]           count;
  logic [31:0]          marked;
  logic [31:0]          wild_marked;
  logic                 store;
  logic [6:0]           missed_words;
  logic                 holding;
  logic                 discard;
  logic [5:0]           total;
  logic [1:0]           discard_total;
  logic [2:0]           offset_marker;
  logic [2:0]           offset_wild;

  logic [WORD_BITS-1:0] read_data;
  logic                 read_done;
  logic [WORD_BITS-1:0] source_data;
  logic                 source_valid;

  // alignment markers: every SKP, and the first block after an EIEOS that is not an EIEOS
  assign word_valid = lane_word[W_VALID];
  assign lane_start = lane_word[W_START];
  assign lane_kind = lane_word[W_KIND_LSB +: 3];
  // A start with an invalid sync header is never a marker. Such a start may be an EIEOS, single
  // or the second of a pair, and the start after it the point itself, so the start after it is
  // taken as a start with an invalid header too, and neither is a marker on this lane.
  assign header_error = lane_word[W_ERROR_LSB + ERR_HEADER];
  assign lane_marker = lane_valid && lane_start && !header_error && !after_bad_start
                    && (lane_kind == KIND_SKP || (after_eieos && lane_kind != KIND_EIEOS));

  // A start with an invalid sync header may be any kind. It meets a marker of the other
  // members at a rendezvous, but is never a marker of its own. Each such start is marked in
  // the buffer beside the markers.
  assign lane_wild = lane_valid && lane_start && (header_error || after_bad_start);

  // The lane is idle from the last word of a well-formed EIOS. Words after it are not kept,
  // because they differ from lane to lane until the receive reset, and the next EIEOS ends the idle.
  assign word_eios_last = word_valid && lane_kind == KIND_EIOS && lane_word[W_INDEX_LSB +: 3] == 3'd3
                       && !lane_word[W_ERROR_LSB + ERR_ORDERED_SET];
  assign word_eieos = word_valid && lane_start && lane_kind == KIND_EIEOS;
  assign lane_valid = word_valid && (!ended || word_eieos);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended <= 1'b0;
    end else if (word_eieos) begin
      ended <= 1'b0;
    end else if (lane_valid && word_eios_last) begin
      ended <= 1'b1;
    end
  end

  // A malformed EIOS is in practice a real EIOS with a bit error. It is held as suspect until
  // the next SKP, EIEOS, TS1 or TS2 start, so that a receive reset in that time counts as a
  // reset after an EIOS, while the words that follow it are still forwarded.
  assign word_checked = lane_start && (lane_kind == KIND_SKP || lane_kind == KIND_EIEOS
                                    || lane_kind == KIND_TS1 || lane_kind == KIND_TS2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      suspect <= 1'b0;
    end else if (lane_valid && word_checked) begin
      suspect <= 1'b0;
    end else if (lane_valid && lane_kind == KIND_EIOS && lane_word[W_INDEX_LSB +: 3] == 3'd3
                 && lane_word[W_ERROR_LSB + ERR_ORDERED_SET]) begin
      suspect <= 1'b1;
    end
  end

  // top input register
  always_ff @(posedge clk) begin
    input_word <= lane_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_marker <= 1'b0;
      input_wild <= 1'b0;
      after_eieos <= 1'b0;
      after_bad_start <= 1'b0;
    end else begin
      input_valid <= lane_valid;
      input_marker <= lane_marker;
      input_wild <= lane_wild;
      if (lane_valid && lane_start) begin
        after_eieos <= lane_kind == KIND_EIEOS;
        after_bad_start <= header_error;
      end
    end
  end

  // A lane that discards a start with an invalid header outside the drop notes it, and keeps
  // no marker for its next 96 words, so that it cannot pair a later point of its own with the
  // other members' copies of the one it missed. The drop clears the note. The flag that the
  // link reads is a register of its own that is set whenever the count is not zero, so that
  // the link's retry term does not wait for a zero test of the count.
  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      missed_words <= 7'd0;
      missed <= 1'b0;
    end else if (discard && input_wild) begin
      missed_words <= 7'd96;
      missed <= 1'b1;
    end else if (input_valid && missed_words != 7'd0) begin
      missed_words <= missed_words - 7'd1;
      missed <= missed_words != 7'd1;
    end
  end

  assign push = input_marker && !missed;

  // every marker and every start with an invalid header that the drop discards, for the
  // link's drain rule
  assign dropped = drop && (input_marker || input_wild);

  // block lock as seen from the top: a valid word within the last seven cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      silence <= 3'd7;
    end else if (input_valid) begin
      silence <= 3'd0;
    end else if (silence != 3'd7) begin
      silence <= silence + 3'd1;
    end
  end

  assign lock = silence != 3'd7;

  // words still held for the link, a cycle late, so that a receive reset that follows an
  // EIOS does not count the lane idle before the EIOS has been read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= count != 6'd0 || input_valid || lane_valid;
    end
  end

  // buffer state. A lane that is not joined keeps its words only from a marker on.
  assign discard = drop || (!joined && !holding);

  // A word that arrives while 32 words are held and the buffer is neither read nor discarded
  // is not written, and the lane reports it to the link, which re-forms.
  assign store = input_valid && !(count == 6'd32 && !read && !discard);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= input_valid && !store;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      count <= 6'd0;
      marked <= '0;
      wild_marked <= '0;
    end else begin
      write_pointer <= write_pointer + 5'(store);
      if (store) begin
        marked[write_pointer] <= input_marker;
        wild_marked[write_pointer] <= input_wild;
      end
      if (read) begin
        read_pointer <= read_pointer + 5'd1;
        count <= count + 6'(store) - 6'd1;
      end else if (discard) begin
        read_pointer <= push ? write_pointer : write_pointer + 5'(input_valid);
        count <= {5'd0, push};
      end else begin
        count <= count + 6'(store);
      end
    end
  end

  // words in order from the read pointer: the buffer, then the input register, then the lane word
  assign total = count + 6'(input_valid) + 6'(lane_valid);
  assign discard_total = 2'(push) + 2'(lane_valid);

  always_comb begin
    for (int offset = 0; offset < 3; offset++) begin
      if (count > 6'(offset)) begin
        offset_marker[offset] = marked[read_pointer + 5'(offset)];
        offset_wild[offset] = wild_marked[read_pointer + 5'(offset)];
      end else if (count == 6'(offset)) begin
        offset_marker[offset] = input_valid ? input_marker : lane_marker;
        offset_wild[offset] = input_valid ? input_wild : lane_wild;
      end else if (count + 6'd1 == 6'(offset)) begin
        offset_marker[offset] = input_valid && lane_marker;
        offset_wild[offset] = input_valid && lane_wild;
      end else begin
        offset_marker[offset] = 1'b0;
        offset_wild[offset] = 1'b0;
      end
    end
  end

  // Link flags one cycle ahead, for the next cycle's state with and without a read in it.
  // The link controller registers its read decision from these, so that no lane flag
  // crosses the row and then goes through the decision and back in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
      keep_available <= 1'b0;
      keep_at_marker <= 1'b0;
      keep_at_wild <= 1'b0;
      keep_full <= 1'b0;
      step_available <= 1'b0;
      step_at_marker <= 1'b0;
      step_at_wild <= 1'b0;
      step_full <= 1'b0;
    end else if (read) begin
      holding <= step_at_marker;
      keep_available <= total >= 6'd2;
      keep_at_marker <= total >= 6'd2 && offset_marker[1];
      keep_at_wild <= total >= 6'd2 && offset_wild[1];
      keep_full <= total >= 6'(FULL_LEVEL + 1);
      step_available <= total >= 6'd3;
      step_at_marker <= total >= 6'd3 && offset_marker[2];
      step_at_wild <= total >= 6'd3 && offset_wild[2];
      step_full <= total >= 6'(FULL_LEVEL + 2);
    end else if (discard) begin
      holding <= push;
      keep_available <= discard_total != 2'd0;
      keep_at_marker <= push || lane_marker;
      keep_at_wild <= 1'b0;
      keep_full <= 1'b0;
      step_available <= discard_total == 2'd2;
      step_at_marker <= push && lane_marker;
      step_at_wild <= 1'b0;
      step_full <= 1'b0;
    end else begin
      holding <= keep_at_marker;
      keep_available <= total != 6'd0;
      keep_at_marker <= total != 6'd0 && offset_marker[0];
      keep_at_wild <= total != 6'd0 && offset_wild[0];
      keep_full <= total >= 6'(FULL_LEVEL);
      step_available <= total >= 6'd2;
      step_at_marker <= total >= 6'd2 && offset_marker[1];
      step_at_wild <= total >= 6'd2 && offset_wild[1];
      step_full <= total >= 6'(FULL_LEVEL + 1);
    end
  end

  // deskew memory, both ports on this lane's branch
  rtmr_sram_32x46 u_memory (
    .clk(clk),
    .write_enable(store),
    .write_address(write_pointer),
    .write_data(input_word),
    .read_enable(read),
    .read_address(read_pointer),
    .read_data(read_data)
  );

  // deskew register, which is also the crossbar source register. Read data is only
  // defined in the cycle after a read, so the valid bit comes from the read itself.
  always_ff @(posedge clk) begin
    source_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      source_valid <= 1'b0;
    end else begin
      read_done <= read;
      source_valid <= read_done;
    end
  end

  assign source_word = {source_data[WORD_BITS-1:W_VALID+1], source_valid, source_data[W_VALID-1:0]};

  // a read on its way to the crossbar keeps the branch running
  assign busy = read_done || source_valid;

  // No word is written into a full buffer, and the count never passes the depth. A simulation
  // that breaks either fails; synthesis leaves assertions out. Both fail only on known values,
  // since a four-state simulation holds the count unknown until the first reset.
  a_no_write_when_full: assert property (@(posedge clk) disable iff (!rst_n)
    (store && count == 6'd32 && !read && !discard) !== 1'b1);
  a_count_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    (count > 6'd32) !== 1'b1);
  // the note's flag is set exactly while its count is not zero
  a_missed_flag: assert property (@(posedge clk) disable iff (!rst_n)
    (missed != (missed_words != 7'd0)) !== 1'b1);

endmodule
