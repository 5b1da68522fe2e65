module lane_rx_parse (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        config_valid,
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

  logic [7:0] symbol [4];
  logic       all_skp;
  logic       skp_malformed;
  logic       eieos_malformed;
  logic       eios_malformed;
  logic       malformed;
  logic       header_invalid;

  assign symbol[0] = plain_data[7:0];
  assign symbol[1] = plain_data[15:8];
  assign symbol[2] = plain_data[23:16];
  assign symbol[3] = plain_data[31:24];

  // ordered set contents
  assign all_skp = (symbol[1] == SYM_SKP) & (symbol[2] == SYM_SKP) & (symbol[3] == SYM_SKP);
  assign skp_malformed = (symbol[0] == SYM_SKP) ? (~all_skp | (plain_index == 3'd5))
                                                : (symbol[0] != SYM_SKP_END);
  assign eieos_malformed = plain_index[0] ? (plain_data != 32'hFFFFFFFF) : (plain_data != 32'h00000000);
  assign eios_malformed = (plain_data != {4{SYM_EIOS}});

  always_comb begin
    case (plain_kind)
      KIND_SKP: malformed = skp_malformed;
      KIND_EIEOS: malformed = eieos_malformed;
      KIND_EIOS: malformed = eios_malformed;
      default: malformed = 1'b0;
    endcase
  end

  assign header_invalid = (plain_sync[1] == plain_sync[0]);

  // lock block, rebuilt as word 0 on the lock_block cycle and words 1 to 3 after it
  logic [1:0] eieos_left;
  logic       eieos_word;
  logic [2:0] eieos_index;

  assign eieos_word = lock_block || (eieos_left != 2'd0);
  assign eieos_index = lock_block ? 3'd0 : 3'd4 - {1'b0, eieos_left};

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || !config_valid) begin
      eieos_left <= 2'd0;
    end else if (lock_block) begin
      eieos_left <= 2'd3;
    end else if (eieos_left != 2'd0) begin
      eieos_left <= eieos_left - 2'd1;
    end
  end

  // lane word register; the elastic buffer owns the overflow flag
  logic        word_valid;
  logic [31:0] word_data;
  logic [1:0]  word_sync;
  logic        word_start;
  logic [2:0]  word_kind;
  logic [2:0]  word_index;
  logic [2:0]  word_error;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || !config_valid) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= plain_valid || eieos_word;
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
      word_error[ERR_ORDERED_SET] <= malformed;
    end
  end

  assign lane_word = {1'b0, word_error, word_index, word_kind, word_valid, word_start, word_sync, word_data};

endmodule
