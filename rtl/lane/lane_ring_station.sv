module lane_ring_station (
  input  logic       ring_clk,
  input  logic       ring_reset_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_frame,

  input  logic       rx_clk,
  input  logic       rx_reset_n,
  input  logic       rx_pin_rst_n,
  output logic       rx_config_valid,
  output logic [2:0] rx_lane_number,
  output logic       rx_polarity_invert,
  output logic       rx_polarity_auto,
  output logic       rx_polarity_write,
  input  logic       rx_block_lock,
  input  logic       rx_polarity_inverted,
  input  logic       rx_header_error,

  input  logic       core_clk,
  input  logic       core_reset_n,
  output logic [3:0] core_lane_number
);

  localparam logic [6:0] ADDRESS_LANE_NUMBER = 7'h00;
  localparam logic [6:0] ADDRESS_POLARITY = 7'h01;
  localparam logic [6:0] ADDRESS_LANE_STATUS = 7'h08;
  localparam logic [6:0] ADDRESS_ERROR_COUNT = 7'h09;

  // ring input register
  logic [7:0] in_data;
  logic       in_frame;

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
    if (!ring_reset_n) begin
      in_frame <= 1'b0;
    end else begin
      in_frame <= ring_in_frame;
    end
  end

  // byte position and decode
  logic [1:0] position;
  logic       hit;
  logic       command_write;
  logic [6:0] command_address;
  logic       register_write;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      position <= 2'd0;
      hit <= 1'b0;
      command_write <= 1'b0;
      command_address <= 7'h0;
    end else begin
      position <= in_frame ? position + 2'd1 : 2'd0;
      if (in_frame && (position == 2'd0)) begin
        hit <= in_data == 8'h00;
      end
      if (in_frame && (position == 2'd1)) begin
        command_write <= in_data[7];
        command_address <= in_data[6:0];
      end
    end
  end

  assign register_write = in_frame && hit && command_write && (position == 2'd2);

  // status from the receive domain
  logic [1:0] status_seen;
  logic       rx_running_seen;
  logic       rx_idle_seen;
  logic       block_lock_seen;
  logic       inverted_seen;

  rtmr_sync #(.WIDTH(2)) u_status_sync (
    .clk(ring_clk),
    .d({rx_polarity_inverted, rx_block_lock}),
    .q(status_seen)
  );

  // The receive reset pin is taken by a reset synchronizer on ring_clk, which asserts at once and
  // needs no receive clock, and its output passes a two-flop synchronizer because it is used as
  // data. Idle masks lock and inversion.
  logic rx_pin_running;

  rtmr_reset_sync u_rx_reset_seen (
    .clk(ring_clk),
    .rst_in_n(rx_pin_rst_n),
    .rst_out_n(rx_pin_running)
  );

  rtmr_sync u_rx_idle_sync (
    .clk(ring_clk),
    .d(rx_pin_running),
    .q(rx_running_seen)
  );

  assign rx_idle_seen = !rx_running_seen;
  assign inverted_seen = status_seen[1] && !rx_idle_seen;
  assign block_lock_seen = status_seen[0] && !rx_idle_seen;

  // Header errors are counted in the receive domain, and the count crosses in Gray code, so
  // that the ring side sees every header counted without further receive clock edges. The PHY
  // may stop the clock as soon as it asserts the receive reset, which leaves the count alone.
  // The ring side adds the steps that it sees as 4-bit differences. These are exact because a
  // header comes at most once a block, so no more than 3 arrive in one ring cycle.
  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic       ring_reset_seen_n;
  logic [3:0] error_total_next;
  logic [3:0] error_gray;

  rtmr_reset_sync u_ring_reset_seen (
    .clk(rx_clk),
    .rst_in_n(ring_reset_n),
    .rst_out_n(ring_reset_seen_n)
  );

  assign error_total_next = gray_to_binary(error_gray) + 4'h1;

  always_ff @(posedge rx_clk) begin
    if (!ring_reset_seen_n) begin
      error_gray <= 4'h0;
    end else if (rx_header_error) begin
      error_gray <= error_total_next ^ (error_total_next >> 1);
    end
  end

  // The ring reset clears the receive count, at the first edge after a restart if the clock is
  // stopped. That clear steps more than one bit, so the ring side counts only once two samples
  // in a row show the receive side out of the ring reset, and it takes the count it sees then
  // as its starting point, so that a receive count that no clear reached is never added.
  logic [3:0] error_gray_seen;
  logic [3:0] error_total_seen;
  logic [3:0] error_total_taken;
  logic       error_cleared_seen;
  logic       error_cleared_last;
  logic       error_running;
  logic       error_started;
  logic [3:0] error_arriving;
  logic [8:0] error_sum;
  logic [7:0] error_count;

  rtmr_sync #(.WIDTH(4)) u_error_gray_sync (
    .clk(ring_clk),
    .d(error_gray),
    .q(error_gray_seen)
  );

  rtmr_sync u_error_cleared_sync (
    .clk(ring_clk),
    .d(ring_reset_seen_n),
    .q(error_cleared_seen)
  );

  assign error_total_seen = gray_to_binary(error_gray_seen);
  assign error_running = error_cleared_seen && error_cleared_last;
  assign error_arriving = (error_running && error_started) ? error_total_seen - error_total_taken : 4'h0;
  assign error_sum = {1'b0, error_count} + {5'h0, error_arriving};

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      error_cleared_last <= 1'b0;
      error_started <= 1'b0;
      error_total_taken <= 4'h0;
      error_count <= 8'h0;
    end else begin
      error_cleared_last <= error_cleared_seen;
      error_started <= error_running;
      error_total_taken <= error_running ? error_total_seen : 4'h0;
      if (register_write && (command_address == ADDRESS_ERROR_COUNT)) begin
        error_count <= {4'h0, error_arriving};
      end else begin
        error_count <= error_sum[8] ? 8'hFF : error_sum[7:0];
      end
    end
  end

  // lane registers
  logic [3:0] lane_number;
  logic [1:0] polarity;
  logic [7:0] read_value;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      lane_number <= 4'h0;
      polarity <= 2'b10;
    end else if (register_write) begin
      if (command_address == ADDRESS_LANE_NUMBER) begin
        lane_number <= in_data[3:0];
      end
      if (command_address == ADDRESS_POLARITY) begin
        polarity <= in_data[1:0];
      end
    end
  end

  always_comb begin
    case (command_address)
      ADDRESS_LANE_NUMBER: read_value = {4'h0, lane_number};
      ADDRESS_POLARITY: read_value = {6'h0, polarity};
      ADDRESS_LANE_STATUS: read_value = {5'h0, rx_idle_seen, inverted_seen, block_lock_seen};
      ADDRESS_ERROR_COUNT: read_value = error_count;
      default: read_value = 8'h00;
    endcase
  end

  // ring output register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_frame <= in_frame;
      if (!in_frame) begin
        ring_out_data <= in_data;
      end else if (position == 2'd0) begin
        ring_out_data <= in_data - 8'h01;
      end else if ((position == 2'd2) && hit && !command_write) begin
        ring_out_data <= read_value;
      end else if ((position == 2'd3) && hit) begin
        ring_out_data <= in_data | 8'h01;
      end else begin
        ring_out_data <= in_data;
      end
    end
  end

  // A write marks its register for each domain that copies it, and the mark travels with the
  // offer. A domain takes every value at its first offer after its own reset, and later only a
  // marked one, so a ring reset alone leaves the other domains with the values they took. The
  // handshakes run without pause, and a write is taken within one round trip of about 70 ns.
  logic write_lane_number;
  logic write_polarity;

  assign write_lane_number = register_write && (command_address == ADDRESS_LANE_NUMBER);
  assign write_polarity = register_write && (command_address == ADDRESS_POLARITY);

  // configuration handshake to the receive domain
  // the offer is frozen from the edge that raises the acknowledge until the request falls
  logic [6:0] rx_offer;
  logic       rx_request;
  logic       rx_request_seen;
  logic       rx_ack;
  logic       rx_ack_seen;
  logic       rx_capture;
  logic       rx_lane_marked;
  logic       rx_polarity_marked;

  rtmr_sync u_rx_request_sync (
    .clk(ring_clk),
    .d(rx_request),
    .q(rx_request_seen)
  );

  assign rx_capture = !rx_ack && rx_request_seen && !rx_idle_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || rx_idle_seen) begin
      rx_ack <= 1'b0;
    end else begin
      rx_ack <= rx_request_seen;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      rx_lane_marked <= 1'b0;
      rx_polarity_marked <= 1'b0;
    end else begin
      if (write_lane_number) begin
        rx_lane_marked <= 1'b1;
      end else if (rx_capture) begin
        rx_lane_marked <= 1'b0;
      end
      if (write_polarity) begin
        rx_polarity_marked <= 1'b1;
      end else if (rx_capture) begin
        rx_polarity_marked <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rx_ack) begin
      rx_offer <= {rx_polarity_marked, rx_lane_marked, polarity, lane_number[2:0]};
    end
  end

  rtmr_sync u_rx_ack_sync (
    .clk(rx_clk),
    .d(rx_ack),
    .q(rx_ack_seen)
  );

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      rx_request <= 1'b0;
      rx_config_valid <= 1'b0;
      rx_lane_number <= 3'h0;
      rx_polarity_invert <= 1'b0;
      rx_polarity_auto <= 1'b0;
      rx_polarity_write <= 1'b0;
    end else begin
      rx_polarity_write <= 1'b0;
      if (!rx_request) begin
        rx_request <= !rx_ack_seen;
      end else if (rx_ack_seen) begin
        rx_request <= 1'b0;
        rx_config_valid <= 1'b1;
        if (!rx_config_valid || rx_offer[5]) begin
          rx_lane_number <= rx_offer[2:0];
        end
        if (!rx_config_valid || rx_offer[6]) begin
          rx_polarity_invert <= rx_offer[3];
          rx_polarity_auto <= rx_offer[4];
          rx_polarity_write <= rx_config_valid;
        end
      end
    end
  end

  // configuration handshake to the core domain
  logic [4:0] core_offer;
  logic       core_request;
  logic       core_request_seen;
  logic       core_ack;
  logic       core_ack_seen;
  logic       core_capture;
  logic       core_lane_marked;
  logic       core_config_valid;

  rtmr_sync u_core_request_sync (
    .clk(ring_clk),
    .d(core_request),
    .q(core_request_seen)
  );

  assign core_capture = !core_ack && core_request_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= core_request_seen;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      core_lane_marked <= 1'b0;
    end else if (write_lane_number) begin
      core_lane_marked <= 1'b1;
    end else if (core_capture) begin
      core_lane_marked <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!core_ack) begin
      core_offer <= {core_lane_marked, lane_number};
    end
  end

  rtmr_sync u_core_ack_sync (
    .clk(core_clk),
    .d(core_ack),
    .q(core_ack_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_request <= 1'b0;
      core_config_valid <= 1'b0;
      core_lane_number <= 4'h0;
    end else if (!core_request) begin
      core_request <= !core_ack_seen;
    end else if (core_ack_seen) begin
      core_request <= 1'b0;
      core_config_valid <= 1'b1;
      if (!core_config_valid || core_offer[4]) begin
        core_lane_number <= core_offer[3:0];
      end
    end
  end

endmodule
