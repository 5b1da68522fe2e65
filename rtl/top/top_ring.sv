module top_ring (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      ring_in_data,
  input  logic            ring_in_frame,
  output logic [7:0]      station_out_data,
  output logic            station_out_frame,
  input  logic [7:0]      return_data,
  input  logic            return_frame,
  output logic [7:0]      ring_out_data,
  output logic            ring_out_frame,
  input  logic [7:0][7:0] link_status,
  output logic [7:0]      receive_assigned,
  output logic [7:0][1:0] receive_width,
  output logic [7:0][7:0] transmit_select,
  output logic [7:0][1:0] transmit_width,
  output logic            rewrite_enable,
  output logic            map_write,
  output logic            control_write
);

  logic            framing;
  logic            frame;
  logic [1:0]      byte_index;
  logic            addressed;
  logic            write_request;
  logic [6:0]      register_address;
  logic [7:0]      read_value;
  logic            register_write;

  logic [7:1]      link_start;
  logic [7:0]      link_reverse;
  logic [7:0][2:0] link_destination;
  logic            control_rewrite;

  logic [7:0]      starts;
  logic [7:0][1:0] link_width;
  logic [7:0][2:0] link_base;
  logic [7:0]      link_enabled;
  logic [7:0]      link_fits;

  // register read
  always_comb begin
    read_value = 8'h00;
    if (register_address == 7'h00) begin
      read_value = {link_start, 1'b1};
    end else if (register_address == 7'h01) begin
      read_value = link_reverse;
    end else if (register_address >= 7'h02 && register_address <= 7'h09) begin
      for (int link = 0; link < 8; link++) begin
        if (register_address == 7'(link + 2)) begin
          read_value = {5'd0, link_destination[link]};
        end
      end
    end else if (register_address == 7'h0A) begin
      read_value = {7'd0, control_rewrite};
    end else if (register_address >= 7'h10 && register_address <= 7'h17) begin
      read_value = link_status[register_address[2:0]];
    end
  end

  // A frame is taken only after a cycle without ring_in_frame, the last reset cycle
  // included, so that the tail of a frame begun before the release is neither acted on
  // nor forwarded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing <= !ring_in_frame;
    end else if (!ring_in_frame) begin
      framing <= 1'b1;
    end
  end

  assign frame = ring_in_frame && framing;

  // station 0: address, command, data and status bytes, one register stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_index <= 2'd0;
      addressed <= 1'b0;
      write_request <= 1'b0;
      register_address <= 7'd0;
      station_out_data <= 8'd0;
      station_out_frame <= 1'b0;
    end else begin
      station_out_frame <= frame;
      station_out_data <= ring_in_data;
      byte_index <= frame ? byte_index + 2'd1 : 2'd0;
      if (frame) begin
        case (byte_index)
          2'd0: begin
            station_out_data <= ring_in_data - 8'd1;
            addressed <= ring_in_data == 8'd0;
          end
          2'd1: begin
            write_request <= ring_in_data[7];
            register_address <= ring_in_data[6:0];
          end
          2'd2: begin
            if (addressed && !write_request) begin
              station_out_data <= read_value;
            end
          end
          default: begin
            station_out_data <= {ring_in_data[7:1], addressed};
          end
        endcase
      end
    end
  end

  // register write
  assign register_write = frame && byte_index == 2'd2 && addressed && write_request;
  assign map_write = register_write && register_address <= 7'h09;
  assign control_write = register_write && register_address == 7'h0A;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_start <= 7'd0;
      link_reverse <= 8'd0;
      for (int link = 0; link < 8; link++) begin
        link_destination[link] <= 3'(link);
      end
      control_rewrite <= 1'b1;
    end else if (register_write) begin
      if (register_address == 7'h00) begin
        link_start <= ring_in_data[7:1];
      end
      if (register_address == 7'h01) begin
        link_reverse <= ring_in_data;
      end
      for (int link = 0; link < 8; link++) begin
        if (register_address == 7'(link + 2)) begin
          link_destination[link] <= ring_in_data[2:0];
        end
      end
      if (register_address == 7'h0A) begin
        control_rewrite <= ring_in_data[0];
      end
    end
  end

  // ring exit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_data <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= return_data;
      ring_out_frame <= return_frame;
    end
  end

  // A link spans from its start to the lane before the next start. It is formed only with a
  // width of 1, 2, 4 or 8, a start and a destination that are multiples of the width, and
  // transmit lanes that no formed link with a lower start uses.
  assign starts = {link_start, 1'b1};

  always_comb begin
    for (int link = 0; link < 8; link++) begin
      int span;
      span = 8 - link;
      for (int lane = 7; lane > link; lane--) begin
        if (starts[lane]) begin
          span = lane - link;
        end
      end
      link_width[link] = 2'd0;
      link_fits[link] = 1'b0;
      case (span)
        1: begin
          link_width[link] = 2'd0;
          link_fits[link] = 1'b1;
        end
        2: begin
          link_width[link] = 2'd1;
          link_fits[link] = 1'b1;
        end
        4: begin
          link_width[link] = 2'd2;
          link_fits[link] = 1'b1;
        end
        8: begin
          link_width[link] = 2'd3;
          link_fits[link] = 1'b1;
        end
        default: begin
          link_width[link] = 2'd0;
          link_fits[link] = 1'b0;
        end
      endcase
    end
  end

  always_comb begin
    for (int link = 0; link < 8; link++) begin
      link_base[link] = link_destination[link];
      link_enabled[link] = starts[link] && link_fits[link]
                        && (3'(link) & 3'((1 << link_width[link]) - 1)) == 3'd0
                        && (link_base[link] & 3'((1 << link_width[link]) - 1)) == 3'd0;
      for (int lower = 0; lower < link; lower++) begin
        if (link_enabled[lower]
            && 4'(link_base[link]) < 4'(link_base[lower]) + 4'(1 << link_width[lower])
            && 4'(link_base[lower]) < 4'(link_base[link]) + 4'(1 << link_width[link])) begin
          link_enabled[link] = 1'b0;
        end
      end
    end
  end

  // receive lanes of each formed link, and the receive lane behind each transmit lane
  always_comb begin
    receive_assigned = '0;
    receive_width = '0;
    transmit_select = '0;
    transmit_width = '0;
    for (int link = 0; link < 8; link++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (link_enabled[link] && lane >= link && lane < link + (1 << link_width[link])) begin
          receive_assigned[lane] = 1'b1;
          receive_width[lane] = link_width[link];
        end
        if (link_enabled[link] && (3'(lane) & ~3'((1 << link_width[link]) - 1)) == link_base[link]) begin
          transmit_select[lane] = 8'(1) << (link | ((lane ^ (link_reverse[link] ? 8 - 1 : 0)) & ((1 << link_width[link]) - 1)));
          transmit_width[lane] = link_width[link];
        end
      end
    end
  end

  assign rewrite_enable = control_rewrite;

endmodule
