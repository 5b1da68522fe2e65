module top_link_map (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            config_loaded,
  input  logic [7:0]      receive_assigned,
  input  logic [7:0][1:0] receive_width,
  input  logic [7:0][7:0] transmit_select,
  input  logic [7:0]      link_idle,
  input  logic [7:0]      link_training,
  input  logic [7:0]      lane_quiet,
  output logic [7:0]      link_valid,
  output logic [7:0][7:0] member,
  output logic [7:0]      lane_assigned,
  output logic [7:0]      lane_link_idle,
  output logic [7:0]      lane_training,
  output logic [7:0]      transmit_idle
);

  logic [7:0][7:0] receive_link;
  logic [7:0]      receive_idle;
  logic [7:0]      send_idle;

  // receive_link[lane] is one-hot on the first lane of the lane's link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= '0;
      member <= '0;
      lane_assigned <= '0;
      receive_link <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        logic [2:0] first;
        first = 3'(lane) & ~3'((1 << receive_width[lane]) - 1);
        link_valid[lane] <= config_loaded && receive_assigned[lane] && first == 3'(lane);
        lane_assigned[lane] <= config_loaded && receive_assigned[lane];
        receive_link[lane] <= (config_loaded && receive_assigned[lane]) ? 8'(1) << first : 8'd0;
        for (int link = 0; link < 8; link++) begin
          member[link][lane] <= config_loaded && receive_assigned[lane] && first == 3'(link);
        end
      end
    end
  end

  // a lane's root gate may close only when its receive link and the link that feeds its
  // transmit side are both idle, and a lane outside every link counts as idle
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      receive_idle[lane] = !lane_assigned[lane] || (receive_link[lane] & link_idle) != 8'd0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      send_idle[lane] = transmit_select[lane] == 8'd0 || (transmit_select[lane] & receive_idle) != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_link_idle <= '0;
      lane_training <= '1;
      transmit_idle <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_link_idle[lane] <= receive_idle[lane] && send_idle[lane];
        lane_training[lane] <= (receive_link[lane] & link_training) != 8'd0;
        transmit_idle[lane] <= send_idle[lane] || (transmit_select[lane] & lane_quiet) != 8'd0;
      end
    end
  end

endmodule
