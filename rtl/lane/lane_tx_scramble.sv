module lane_tx_scramble (
  input  logic        tx_clk,
  input  logic        tx_reset_n,
  input  logic        advance,
  input  logic [2:0]  lane_number,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [1:0]  in_sync,
  input  logic        in_start,
  input  logic        in_skp,
  input  logic        in_reseed,
  input  logic        in_scramble_low,
  input  logic        in_scramble_high,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [1:0]  out_sync,
  output logic        out_start
);

  import rtmr_pkg::*;

  localparam logic [22:0] TAPS = 23'h210125;

  function automatic logic [22:0] step(input logic [22:0] state);
    return {state[21:0], 1'b0} ^ (state[22] ? TAPS : 23'h0);
  endfunction

  // the LFSR is linear, so each key bit of a word (first bit on the wire in bit 0) and each state
  // bit after the word is the parity of the state under a constant row
  function automatic logic [31:0][22:0] key_rows();
    logic [31:0][22:0] rows;
    logic [22:0]       state;
    rows = '0;
    for (int column = 0; column < 23; column++) begin
      state = 23'd1 << column;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        rows[bit_index][column] = state[22];
        state = step(state);
      end
    end
    return rows;
  endfunction

  function automatic logic [22:0][22:0] next_rows();
    logic [22:0][22:0] rows;
    logic [22:0]       state;
    rows = '0;
    for (int column = 0; column < 23; column++) begin
      state = 23'd1 << column;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        state = step(state);
      end
      for (int row = 0; row < 23; row++) begin
        rows[row][column] = state[row];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][22:0] KEY_ROWS = key_rows();
  localparam logic [22:0][22:0] NEXT_ROWS = next_rows();

  logic [22:0] lfsr;
  logic [22:0] seed;
  logic [22:0] lfsr_advanced;
  logic [31:0] key;
  logic [31:0] mask;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      key[i] = ^(lfsr & KEY_ROWS[i]);
    end
    for (int j = 0; j < 23; j++) begin
      lfsr_advanced[j] = ^(lfsr & NEXT_ROWS[j]);
    end
  end

  assign seed = SEED[lane_number];
  assign mask = {{24{in_scramble_high}}, {8{in_scramble_low}}};

  // held at the seed while no word comes, so that every start of the read side begins from it
  always_ff @(posedge tx_clk) begin
    if (!tx_reset_n || !in_valid) begin
      lfsr <= seed;
    end else if (advance) begin
      if (in_reseed) begin
        lfsr <= seed;
      end else if (!in_skp) begin
        lfsr <= lfsr_advanced;
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_reset_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (advance) begin
      out_data <= in_data ^ (key & mask);
      out_sync <= in_sync;
      out_start <= in_start;
    end
  end

endmodule
