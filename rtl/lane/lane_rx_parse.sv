module lane_rx_parse (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        config_valid,
  input  logic        check_start,
  input  logic        check_malformed,
  input  logic        aligned_valid,
  input  logic        plain_valid,
  input  logic [31:0] plain_data,
  input  logic [1:0]  plain_sync,
  input  logic        plain_start,
  input  logic [2:0]  plain_index,
  input  logic [2:0]  plain_kind,
  input  logic        plain_lost,
  input  logic        lock_block,
  input  logic        lock_block_lost,
  output logic [45:0] lane_word
);

  import rtmr_pkg::*;

  // The aligner checks each word two cycles before the descrambler delivers it, and the word
  // register is followed by three more stages, so that the last word of a SKP of 24 symbols is
  // checked before the first word of its block leaves. Each word carries an open flag while its
  // block is the one being checked, and a malformed word marks every open word. The lane word
  // leaves from a register, because the check is too deep to pass on to the elastic buffer in
  // the same cycle.
  logic active;
  logic mark;

  assign active = rx_rst_n & config_valid;
  assign mark = check_malformed & ~check_start;

  // marks of the words at the aligner and descrambler outputs; a word at the aligner output is
  // always open, because only the next start closes it
  logic aligned_malformed;
  logic plain_open;
  logic plain_malformed;

  always_ff @(posedge rx_clk) begin
    if (!active) begin
      plain_open <= 1'b0;
    end else begin
      plain_open <= aligned_valid & ~check_start;
    end
  end

  always_ff @(posedge rx_clk) begin
    aligned_malformed <= check_malformed;
    plain_malformed <= aligned_malformed | (aligned_valid & mark);
  end

  logic header_invalid;

  assign header_invalid = (plain_sync[1] == plain_sync[0]);

  // lock block, rebuilt as word 0 on the lock_block cycle and words 1 to 3 after it
  logic [1:0] eieos_left;
  logic       eieos_word;
  logic [2:0] eieos_index;

  assign eieos_word = lock_block || (eieos_left != 2'd0);
  assign eieos_index = lock_block ? 3'd0 : 3'd4 - {1'b0, eieos_left};

  always_ff @(posedge rx_clk) begin
    if (!active) begin
      eieos_left <= 2'd0;
    end else if (lock_block) begin
      eieos_left <= 2'd3;
    end else if (eieos_left != 2'd0) begin
      eieos_left <= eieos_left - 2'd1;
    end
  end

  // word register; the elastic buffer owns the overflow flag
  logic        word_valid;
  logic        word_open;
  logic [31:0] word_data;
  logic [1:0]  word_sync;
  logic        word_start;
  logic [2:0]  word_kind;
  logic [2:0]  word_index;
  logic [2:0]  word_error;

  always_ff @(posedge rx_clk) begin
    if (!active) begin
      word_valid <= 1'b0;
      word_open <= 1'b0;
    end else begin
      word_valid <= plain_valid || eieos_word;
      word_open <= plain_valid && !eieos_word && plain_open && !check_start;
    end
  end

  // words of the previous lock still in the pipeline give way to the lock block
  always_ff @(posedge rx_clk) begin
    if (eieos_word) begin
      word_data <= eieos_index[0] ? 32'hFFFFFFFF : 32'h00000000;
      word_sync <= SYNC_ORDERED_SET;
      word_start <= lock_block;
      word_kind <= KIND_EIEOS;
      word_index <= eieos_index;
      word_error[ERR_HEADER] <= 1'b0;
      word_error[ERR_LOCK] <= lock_block && lock_block_lost;
      word_error[ERR_ORDERED_SET] <= 1'b0;
    end else if (plain_valid) begin
      word_data <= plain_data;
      word_sync <= plain_sync;
      word_start <= plain_start;
      word_kind <= plain_kind;
      word_index <= plain_index;
      word_error[ERR_HEADER] <= header_invalid;
      word_error[ERR_LOCK] <= plain_lost;
      word_error[ERR_ORDERED_SET] <= plain_malformed || (plain_open && mark);
    end
  end

  // three hold stages, each marked like the word register; the last one has no open flag
  logic [44:0] hold_word [3];
  logic [1:0]  hold_open;

  always_ff @(posedge rx_clk) begin
    if (!active) begin
      hold_word[0][W_VALID] <= 1'b0;
      hold_word[1][W_VALID] <= 1'b0;
      hold_word[2][W_VALID] <= 1'b0;
      hold_open <= 2'b00;
    end else begin
      hold_word[0][W_VALID] <= word_valid;
      hold_word[1][W_VALID] <= hold_word[0][W_VALID];
      hold_word[2][W_VALID] <= hold_word[1][W_VALID];
      hold_open[0] <= word_open && !check_start;
      hold_open[1] <= hold_open[0] && !check_start;
    end
  end

  always_ff @(posedge rx_clk) begin
    hold_word[0][W_VALID-1:0] <= {word_start, word_sync, word_data};
    hold_word[0][44:W_VALID+1] <= {word_error[ERR_ORDERED_SET] | (word_open & mark), word_error[ERR_LOCK:ERR_HEADER],
                                   word_index, word_kind};
    hold_word[1][W_VALID-1:0] <= hold_word[0][W_VALID-1:0];
    hold_word[1][44:W_VALID+1] <= {hold_word[0][44] | (hold_open[0] & mark), hold_word[0][43:W_VALID+1]};
    hold_word[2][W_VALID-1:0] <= hold_word[1][W_VALID-1:0];
    hold_word[2][44:W_VALID+1] <= {hold_word[1][44] | (hold_open[1] & mark), hold_word[1][43:W_VALID+1]};
  end

  assign lane_word = {1'b0, hold_word[2]};

endmodule
