module top_handshake_take #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter logic [WIDTH-1:0] CHANGE_MASK = '1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request,
  input  logic [WIDTH-1:0] hold,
  output logic             acknowledge,
  output logic [WIDTH-1:0] data,
  output logic             loaded,
  output logic             changed
);

  logic request_seen;
  logic take;

  rtmr_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  assign take = request_seen && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      data <= RESET_VALUE;
      loaded <= 1'b0;
      changed <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      changed <= take && ((hold ^ data) & CHANGE_MASK) != '0;
      if (take) begin
        data <= hold;
        loaded <= 1'b1;
      end
    end
  end

endmodule
