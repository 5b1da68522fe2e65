module lane_rx_elastic #(
  parameter int ELASTIC_DEPTH = 32,
  localparam int ADDRESS_BITS = $clog2(ELASTIC_DEPTH),
  localparam int POINTER_BITS = $clog2(2 * ELASTIC_DEPTH)
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_pin_rst_n,
  input  logic [45:0] lane_word,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        read_enable,
  output logic [45:0] core_rx_word,
  output logic        peer_reset,
  output logic        empty
);

  import rtmr_pkg::*;

  // Each side holds its pointer at zero while either side is in reset. The write side
  // starts once the core reset is seen released and the read pointer is seen at zero. The
  // read side starts two core cycles after the write side runs, so that it never reads a
  // write pointer from before the write side was cleared. Both reset views assert at once
  // and release through two flops, which catches a reset of any length. Each view only clears
  // its side's run register, so that an assertion between two edges reaches a single flop.

  // storage, without the valid bit
  logic [44:0] entry [ELASTIC_DEPTH];

  // write side

  logic                    core_reset_seen_n;
  logic                    write_run;
  logic                    write_rst_n;
  logic                    write;
  logic                    full;
  logic                    overflow_pending;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_ahead_next;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [44:0]             stored_word;
  logic [POINTER_BITS-1:0] read_gray;

  rtmr_reset_sync u_core_reset_seen (
    .clk(rx_clk),
    .rst_in_n(core_rst_n),
    .rst_out_n(core_reset_seen_n)
  );

  rtmr_sync #(.WIDTH(POINTER_BITS)) u_read_gray_sync (
    .clk(rx_clk),
    .d(read_gray),
    .q(read_gray_seen)
  );

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      write_run <= 1'b0;
    end else begin
      write_run <= core_reset_seen_n & (write_run | (read_gray_seen == '0));
    end
  end

  assign write_rst_n = rx_rst_n & write_run;
  assign write = write_run & lane_word[W_VALID] & ~full;

  // The full flag compares with the read pointer seen a cycle earlier. The read pointer
  // only moves on, so the flag is early, never late.
  always_ff @(posedge rx_clk) begin
    if (!write_rst_n) begin
      full <= 1'b0;
    end else begin
      full <= (read_gray_seen == write_gray_ahead_next);
    end
  end

  rtmr_gray_pointer #(.DEPTH(ELASTIC_DEPTH), .AHEAD(1'b1)) u_write_pointer (
    .clk(rx_clk),
    .rst_n(write_rst_n),
    .advance(write),
    .address(write_address),
    .gray(write_gray),
    .gray_ahead(),
    .gray_ahead_next(write_gray_ahead_next)
  );

  // a word dropped on a full or stopped buffer marks the next word written
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      overflow_pending <= 1'b0;
    end else if (lane_word[W_VALID]) begin
      overflow_pending <= ~write;
    end
  end

  assign stored_word = {lane_word[45] | overflow_pending, lane_word[44:36], lane_word[34:0]};

  always_ff @(posedge rx_clk) begin
    if (write) begin
      entry[write_address] <= stored_word;
    end
  end

  // read side
  // the write side's reset is seen from the lane's pin, because the receive flops keep any value
  // while the PHY holds the clock stopped at power-up

  logic                    write_reset_seen_n;
  logic                    write_run_seen_n;
  logic                    read_run;
  logic                    read_rst_n;
  logic                    read;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [44:0]             read_word;

  rtmr_reset_sync u_write_reset_seen (
    .clk(core_clk),
    .rst_in_n(rx_pin_rst_n),
    .rst_out_n(write_reset_seen_n)
  );

  rtmr_reset_sync u_write_run_seen (
    .clk(core_clk),
    .rst_in_n(write_run),
    .rst_out_n(write_run_seen_n)
  );

  rtmr_sync #(.WIDTH(POINTER_BITS)) u_write_gray_sync (
    .clk(core_clk),
    .d(write_gray),
    .q(write_gray_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_run <= 1'b0;
    end else begin
      read_run <= write_reset_seen_n & write_run_seen_n;
    end
  end

  assign read_rst_n = core_rst_n & read_run;
  assign empty = ~read_run | (read_gray == write_gray_seen);
  assign read = read_enable & ~empty;
  assign peer_reset = ~read_run;

  rtmr_gray_pointer #(.DEPTH(ELASTIC_DEPTH)) u_read_pointer (
    .clk(core_clk),
    .rst_n(read_rst_n),
    .advance(read),
    .address(read_address),
    .gray(read_gray),
    .gray_ahead(),
    .gray_ahead_next()
  );

  // a depth short of a power of two leaves addresses that are never read
  always_comb begin
    read_word = entry[0];
    for (int i = 1; i < ELASTIC_DEPTH; i++) begin
      if (read_address == ADDRESS_BITS'(i)) begin
        read_word = entry[i];
      end
    end
  end

  // output port register
  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      core_rx_word <= '0;
    end else if (read) begin
      core_rx_word <= {read_word[44:35], 1'b1, read_word[34:0]};
    end else begin
      core_rx_word[W_VALID] <= 1'b0;
    end
  end

endmodule
