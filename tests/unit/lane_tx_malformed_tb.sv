module lane_tx_malformed_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import rtmr_pkg::*;

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic core_reset_n = 1'b0;
  logic tx_reset_n = 1'b0;

  always #470 core_clk = ~core_clk;
  always #500 tx_clk = ~tx_clk;

  logic        write_valid = 1'b0;
  logic [31:0] write_data = '0;
  logic [1:0]  write_sync = '0;
  logic [2:0]  write_kind = '0;
  logic [2:0]  write_index = '0;
  logic        write_malformed = 1'b0;
  logic        write_hold;
  logic        skp_add = 1'b0;
  logic        skp_drop = 1'b0;
  logic        skp_start = 1'b0;
  logic        read_hold;
  logic [2:0]  fill_flags;
  logic        word_valid;
  logic [31:0] word_data;
  logic [1:0]  word_sync;
  logic        word_start;
  logic        word_skp;
  logic        word_reseed;
  logic        word_scramble_low;
  logic        word_scramble_high;

  // the serializer skips a word now and then for the sync headers, which lets the prefetch queue refill
  logic [2:0] advance_count = '0;
  logic       advance;

  always @(posedge tx_clk) begin
    advance_count <= advance_count + 3'd1;
  end

  assign advance = advance_count != 3'd7;

  lane_tx_elastic #(.ELASTIC_DEPTH(48)) u_elastic (
    .core_clk_free(core_clk), .core_clk(core_clk), .core_reset_n,
    .write_valid, .write_data, .write_sync, .write_kind, .write_index, .write_malformed, .write_hold,
    .tx_clk_free(tx_clk), .tx_clk(tx_clk), .tx_reset_n,
    .skp_add, .skp_drop, .skp_start, .skp_stop(1'b0), .advance,
    .read_hold, .fill_flags,
    .word_valid, .word_data, .word_sync, .word_start, .word_skp, .word_reseed,
    .word_scramble_low, .word_scramble_high
  );

  // blocks of one batch, written while the read side is stopped

  typedef struct {
    logic [2:0]  kind;
    int          words;
    bit          malformed;
    logic [31:0] data [6];
  } block_t;

  block_t      batch [$];
  logic [31:0] expected [$];
  int          errors;
  int          checks;
  int          counter;

  function automatic block_t make_block(logic [2:0] kind, int words, bit malformed);
    block_t block;
    block.kind = kind;
    block.words = words;
    block.malformed = malformed;
    for (int w = 0; w < words; w++) begin
      counter++;
      case (kind)
        KIND_SKP: block.data[w] = (w == words - 1) ? {8'(counter), 8'h56, 8'h34, SYM_SKP_END} : {4{SYM_SKP}};
        KIND_EIOS: block.data[w] = {4{SYM_EIOS}};
        default: block.data[w] = 32'(counter * 32'h01010101 + 32'h10203040);
      endcase
    end
    if (malformed) begin
      block.data[words - 1][15:8] = 8'h99;
    end
    return block;
  endfunction

  // what the read side sends, by the SKP rules, until it stops after a well-formed EIOS
  function automatic void expect_batch(bit add, bit drop);
    foreach (batch[b]) begin
      for (int w = 0; w < batch[b].words; w++) begin
        bit usable;
        usable = batch[b].kind == KIND_SKP && !batch[b].malformed;
        if (usable && drop && w == 1 && batch[b].words > 2) begin
          continue;
        end
        if (usable && add && w == batch[b].words - 1 && batch[b].words < 6) begin
          expected.push_back({4{SYM_SKP}});
        end
        expected.push_back(batch[b].data[w]);
      end
      if (batch[b].kind == KIND_EIOS && !batch[b].malformed) begin
        return;
      end
    end
  endfunction

  task automatic write_batch();
    foreach (batch[b]) begin
      for (int w = 0; w < batch[b].words; w++) begin
        @(negedge core_clk);
        write_valid = 1'b1;
        write_data = batch[b].data[w];
        write_sync = (batch[b].kind == KIND_DATA) ? SYNC_DATA : SYNC_ORDERED_SET;
        write_kind = batch[b].kind;
        write_index = 3'(w);
        // the top marks only the first word of a SKP that another member found malformed
        write_malformed = batch[b].malformed && (batch[b].kind != KIND_SKP || w == 0);
      end
    end
    @(negedge core_clk);
    write_valid = 1'b0;
    write_malformed = 1'b0;
  endtask

  always @(posedge tx_clk) begin
    if (tx_reset_n && word_valid && advance) begin
      checks++;
      if (expected.size() == 0) begin
        errors++;
        $display("FAIL %0t word %08h after the expected end", $time, word_data);
      end else if (word_data !== expected[0]) begin
        errors++;
        $display("FAIL %0t word %08h, expected %08h", $time, word_data, expected[0]);
        void'(expected.pop_front());
      end else begin
        void'(expected.pop_front());
      end
    end
  end

  // one batch: a SKP good and malformed, then an EIOS, and data that only follows when the EIOS
  // is malformed
  task automatic run_batch(bit add, bit drop, int words, bit eios_malformed);
    batch.delete();
    batch.push_back(make_block(KIND_DATA, 4, 1'b0));
    batch.push_back(make_block(KIND_SKP, words, 1'b0));
    batch.push_back(make_block(KIND_SKP, words, 1'b1));
    batch.push_back(make_block(KIND_DATA, 4, 1'b0));
    batch.push_back(make_block(KIND_SKP, words, 1'b0));
    batch.push_back(make_block(KIND_EIOS, 4, eios_malformed));
    batch.push_back(make_block(KIND_DATA, 4, 1'b0));
    batch.push_back(make_block(KIND_DATA, 4, 1'b0));
    expect_batch(add, drop);

    skp_add = add;
    skp_drop = drop;
    write_batch();
    repeat (8) @(posedge tx_clk);
    @(negedge tx_clk);
    skp_start = 1'b1;
    @(negedge tx_clk);
    skp_start = 1'b0;
    repeat (100) @(posedge tx_clk);
    if (expected.size() != 0) begin
      errors++;
      $display("FAIL add %0d drop %0d: %0d expected words never sent", add, drop, expected.size());
      expected.delete();
    end
    if (read_hold !== 1'b0) begin
      errors++;
      $display("FAIL read side held");
    end
  endtask

  initial begin
    #200us;
    $fatal(1, "watchdog");
  end

  initial begin
    repeat (4) @(posedge core_clk);
    core_reset_n = 1'b1;
    tx_reset_n = 1'b1;
    repeat (20) @(posedge tx_clk);

    for (int words = 2; words <= 6; words++) begin
      run_batch(1'b1, 1'b0, words, 1'b0);
      run_batch(1'b0, 1'b1, words, 1'b0);
      run_batch(1'b1, 1'b0, words, 1'b1);
      run_batch(1'b0, 1'b1, words, 1'b1);
    end

    $display("%0d words sent, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
