module top_handshake_send #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data,
  input  logic             acknowledge,
  output logic             request,
  output logic [WIDTH-1:0] hold
);

  logic acknowledge_seen;

  rtmr_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_acknowledge_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // four-phase rounds run back to back, and the hold register changes only between rounds
  always_ff @(posedge clk) begin
    if (!request && !acknowledge_seen) begin
      hold <= data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (!request && !acknowledge_seen) begin
      request <= 1'b1;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end
  end

endmodule
