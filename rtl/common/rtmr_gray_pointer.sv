module rtmr_gray_pointer #(
  parameter int DEPTH = 32,
  parameter bit AHEAD = 1'b0,
  localparam int ADDRESS_BITS = $clog2(DEPTH),
  localparam int POINTER_BITS = $clog2(2 * DEPTH)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    advance,
  output logic [ADDRESS_BITS-1:0] address,
  output logic [POINTER_BITS-1:0] gray,
  output logic [POINTER_BITS-1:0] gray_ahead,
  output logic [POINTER_BITS-1:0] gray_ahead_next
);

  // The pointer walks 2 * DEPTH binary values centred on HALF. The reflected Gray code of
  // that range is cyclic for any even DEPTH, because its two ends differ only in the top
  // bit. Every code is XORed with the code of FIRST so that the cleared pointer reads zero.
  localparam int HALF = 2 ** (POINTER_BITS - 1);
  localparam logic [POINTER_BITS-1:0] FIRST = POINTER_BITS'(HALF - DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(HALF + DEPTH - 1);
  localparam logic [POINTER_BITS-1:0] GRAY_FIRST = FIRST ^ (FIRST >> 1);
  localparam logic [ADDRESS_BITS-1:0] ADDRESS_LAST = ADDRESS_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0] binary;
  logic [POINTER_BITS-1:0] binary_next;

  assign binary_next = (binary == LAST) ? FIRST : binary + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      binary <= FIRST;
      gray <= '0;
    end else if (advance) begin
      binary <= binary_next;
      gray <= binary_next ^ (binary_next >> 1) ^ GRAY_FIRST;
    end
  end

  // a power-of-two depth starts at binary zero, so the low bits are the address
  if (2 ** ADDRESS_BITS == DEPTH) begin : g_binary_address
    assign address = binary[ADDRESS_BITS-1:0];
  end else begin : g_counted_address
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        address <= '0;
      end else if (advance) begin
        address <= (address == ADDRESS_LAST) ? '0 : address + 1'b1;
      end
    end
  end

  // the pointer DEPTH places ahead, as it stands and after this cycle's step
  if (AHEAD) begin : g_ahead
    logic [POINTER_BITS-1:0] ahead;
    logic [POINTER_BITS-1:0] ahead_next;

    assign ahead_next = !advance ? ahead : (ahead == LAST) ? FIRST : ahead + 1'b1;
    assign gray_ahead = ahead ^ (ahead >> 1) ^ GRAY_FIRST;
    assign gray_ahead_next = ahead_next ^ (ahead_next >> 1) ^ GRAY_FIRST;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ahead <= POINTER_BITS'(HALF);
      end else begin
        ahead <= ahead_next;
      end
    end
  end else begin : g_no_ahead
    assign gray_ahead = '0;
    assign gray_ahead_next = '0;
  end

endmodule
