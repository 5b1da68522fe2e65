package rtmr_pkg;

  // lane word fields
  localparam int WORD_BITS = 46;
  localparam int W_DATA_LSB = 0;
  localparam int W_SYNC_LSB = 32;
  localparam int W_START = 34;
  localparam int W_VALID = 35;
  localparam int W_KIND_LSB = 36;
  localparam int W_INDEX_LSB = 39;
  localparam int W_ERROR_LSB = 42;

  // block kinds
  localparam logic [2:0] KIND_DATA = 3'd0;
  localparam logic [2:0] KIND_SKP = 3'd1;
  localparam logic [2:0] KIND_EIEOS = 3'd2;
  localparam logic [2:0] KIND_EIOS = 3'd3;
  localparam logic [2:0] KIND_TS1 = 3'd4;
  localparam logic [2:0] KIND_TS2 = 3'd5;
  localparam logic [2:0] KIND_OTHER = 3'd6;

  // error flags, as bit numbers within the 4-bit error field
  localparam int ERR_HEADER = 0;
  localparam int ERR_LOCK = 1;
  localparam int ERR_ORDERED_SET = 2;
  localparam int ERR_ELASTIC = 3;

  // sync header values, first transmitted bit in bit 0
  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_ORDERED_SET = 2'b01;

  // ordered set identifiers (symbol 0)
  localparam logic [7:0] SYM_SKP = 8'hAA;
  localparam logic [7:0] SYM_SKP_END = 8'hE1;
  localparam logic [7:0] SYM_EIOS = 8'h66;
  localparam logic [7:0] SYM_TS1 = 8'h1E;
  localparam logic [7:0] SYM_TS2 = 8'h2D;
  localparam logic [7:0] SYM_EIEOS_LOW = 8'h00;
  localparam logic [7:0] SYM_EIEOS_HIGH = 8'hFF;

  // scrambler seeds by logical lane number modulo 8
  localparam logic [22:0] SEED [8] = '{
    23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB,
    23'h010F12, 23'h19CFC9, 23'h0277CE, 23'h1BB807
  };

endpackage
