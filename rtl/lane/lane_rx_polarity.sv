module lane_rx_polarity (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        config_valid,
  input  logic        polarity_invert,
  input  logic        polarity_auto,
  input  logic        polarity_write,
  input  logic        training,
  input  logic [31:0] rx_data,
  input  logic        aligned_valid,
  input  logic        aligned_start,
  input  logic [1:0]  aligned_sync,
  input  logic [7:0]  aligned_symbol,
  output logic [31:0] corrected_data,
  output logic        polarity_inverted
);

  import rtmr_pkg::*;

  logic [31:0] port_data;
  logic        automatic_flip;
  logic [1:0]  inverted_count;
  logic        inverted_identifier;
  logic        block_seen;

  // port register, then the corrected word
  always_ff @(posedge rx_clk) begin
    port_data <= rx_data;
    corrected_data <= port_data ^ {32{polarity_inverted}};
  end

  // an ordered set read in the wrong polarity shows a data header and a complemented identifier
  assign block_seen = aligned_valid & aligned_start;
  assign inverted_identifier = (aligned_sync == SYNC_DATA)
                             & ((aligned_symbol == ~SYM_TS1) | (aligned_symbol == ~SYM_TS2));

  // four such blocks in a row flip the polarity
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || !config_valid) begin
      automatic_flip <= 1'b0;
      inverted_count <= 2'd0;
      polarity_inverted <= 1'b0;
    end else begin
      polarity_inverted <= polarity_invert ^ automatic_flip;
      if (polarity_write) begin
        automatic_flip <= 1'b0;
        inverted_count <= 2'd0;
      end else if (!polarity_auto || !training) begin
        inverted_count <= 2'd0;
      end else if (block_seen) begin
        if (!inverted_identifier) begin
          inverted_count <= 2'd0;
        end else if (inverted_count == 2'd3) begin
          inverted_count <= 2'd0;
          automatic_flip <= ~automatic_flip;
        end else begin
          inverted_count <= inverted_count + 2'd1;
        end
      end
    end
  end

endmodule
