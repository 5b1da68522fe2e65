module lane_rx_descramble (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        config_valid,
  input  logic [2:0]  lane_number,
  input  logic        reseed,
  input  logic        aligned_valid,
  input  logic [31:0] aligned_data,
  input  logic [1:0]  aligned_sync,
  input  logic        aligned_start,
  input  logic [2:0]  aligned_index,
  input  logic        aligned_lost,
  output logic        plain_valid,
  output logic [31:0] plain_data,
  output logic [1:0]  plain_sync,
  output logic        plain_start,
  output logic [2:0]  plain_index,
  output logic [2:0]  plain_kind,
  output logic        plain_lost
);

  import rtmr_pkg::*;

  function automatic logic [22:0] lfsr_step(input logic [22:0] state);
    return {state[21:0], 1'b0} ^ (state[22] ? 23'h210125 : 23'h000000);
  endfunction

  // key bit i of a word is the parity of state & KEY_ROWS[i]
  function automatic logic [31:0][22:0] key_rows(input int skip_words);
    logic [31:0][22:0] rows;
    logic [22:0]       state;
    rows = '0;
    for (int column = 0; column < 23; column++) begin
      state = 23'd1 << column;
      for (int step = 0; step < 32 * skip_words; step++) begin
        state = lfsr_step(state);
      end
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        rows[bit_index][column] = state[22];
        state = lfsr_step(state);
      end
    end
    return rows;
  endfunction

  // state after one word, bit i the parity of state & NEXT_ROWS[i]
  function automatic logic [22:0][22:0] next_rows();
    logic [22:0][22:0] rows;
    logic [22:0]       state;
    rows = '0;
    for (int column = 0; column < 23; column++) begin
      state = 23'd1 << column;
      for (int step = 0; step < 32; step++) begin
        state = lfsr_step(state);
      end
      for (int bit_index = 0; bit_index < 23; bit_index++) begin
        rows[bit_index][column] = state[bit_index];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][22:0] KEY_ROWS = key_rows(0);
  localparam logic [31:0][22:0] KEY_AHEAD_ROWS = key_rows(1);
  localparam logic [22:0][22:0] NEXT_ROWS = next_rows();

  logic        active;
  logic [22:0] state;
  logic [31:2] key;
  logic [31:0] word_key;
  logic [22:0] seed;
  logic [31:2] seed_key;
  logic [22:0] next_state;
  logic [31:2] next_key;

  assign active = rx_rst_n & config_valid;
  assign seed = SEED[lane_number];

  // The key register always holds the key of the state register, so that the word path
  // is one AND and one XOR deep. Key bits 0 and 1 are state bits 22 and 21 themselves.
  assign word_key = {key, state[21], state[22]};

  always_comb begin
    for (int i = 2; i < 32; i++) begin
      seed_key[i] = ^(seed & KEY_ROWS[i]);
      next_key[i] = ^(state & KEY_AHEAD_ROWS[i]);
    end
    for (int i = 0; i < 23; i++) begin
      next_state[i] = ^(state & NEXT_ROWS[i]);
    end
  end

  // block kind from symbol 0 of the first word

  logic [7:0] symbol;
  logic [2:0] start_kind;
  logic [2:0] block_kind;
  logic [2:0] kind;

  assign symbol = aligned_data[7:0];

  always_comb begin
    if (aligned_sync != SYNC_ORDERED_SET) begin
      start_kind = KIND_DATA;
    end else if (symbol == SYM_SKP) begin
      start_kind = KIND_SKP;
    end else if (symbol == SYM_EIEOS_LOW) begin
      start_kind = KIND_EIEOS;
    end else if (symbol == SYM_EIOS) begin
      start_kind = KIND_EIOS;
    end else if (symbol == SYM_TS1) begin
      start_kind = KIND_TS1;
    end else if (symbol == SYM_TS2) begin
      start_kind = KIND_TS2;
    end else begin
      start_kind = KIND_OTHER;
    end
  end

  assign kind = aligned_start ? start_kind : block_kind;

  // scrambled symbols and LFSR steps

  logic        hold;
  logic        eieos_end;
  logic [31:0] scrambled;

  assign hold = (kind == KIND_SKP);
  assign eieos_end = (kind == KIND_EIEOS) & (aligned_index == 3'd3);

  always_comb begin
    if (kind == KIND_DATA) begin
      scrambled = 32'hFFFFFFFF;
    end else if (kind == KIND_TS1 || kind == KIND_TS2) begin
      scrambled = aligned_start ? 32'hFFFFFF00 : 32'hFFFFFFFF;
    end else begin
      scrambled = 32'h00000000;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!active || reseed || (aligned_valid && eieos_end)) begin
      state <= seed;
      key <= seed_key;
    end else if (aligned_valid && !hold) begin
      state <= next_state;
      key <= next_key;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!active) begin
      block_kind <= KIND_DATA;
      plain_valid <= 1'b0;
    end else begin
      plain_valid <= aligned_valid;
      if (aligned_valid && aligned_start) begin
        block_kind <= start_kind;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (aligned_valid) begin
      plain_data <= aligned_data ^ (word_key & scrambled);
      plain_sync <= aligned_sync;
      plain_start <= aligned_start;
      plain_index <= aligned_index;
      plain_kind <= kind;
      plain_lost <= aligned_lost;
    end
  end

endmodule
