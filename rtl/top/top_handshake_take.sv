module top_handshake_take #(
  parameter int WIDTH = 8,
  parameter int MARKS = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter logic [MARKS-1:0][WIDTH-1:0] MARK_FIELDS = '1,
  parameter logic [MARKS-1:0] CHANGE_MARKS = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request,
  input  logic [WIDTH-1:0] hold,
  input  logic [MARKS-1:0] hold_marks,
  output logic             acknowledge,
  output logic [WIDTH-1:0] data,
  output logic             loaded,
  output logic             changed
);

  logic             request_seen;
  logic             take;
  logic [WIDTH-1:0] take_fields;

  rtmr_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  assign take = request_seen && !acknowledge;

  // every field at the first offer after this side's reset, later only the marked ones
  always_comb begin
    take_fields = loaded ? '0 : '1;
    for (int mark = 0; mark < MARKS; mark++) begin
      if (hold_marks[mark]) begin
        take_fields = take_fields | MARK_FIELDS[mark];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      data <= RESET_VALUE;
      loaded <= 1'b0;
      changed <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      changed <= take && loaded && (hold_marks & CHANGE_MARKS) != '0;
      if (take) begin
        data <= (data & ~take_fields) | (hold & take_fields);
        loaded <= 1'b1;
      end
    end
  end

endmodule
