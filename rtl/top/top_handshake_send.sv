module top_handshake_send #(
  parameter int WIDTH = 8,
  parameter int MARKS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data,
  input  logic [MARKS-1:0] write,
  input  logic             acknowledge,
  output logic             request,
  output logic [WIDTH-1:0] hold,
  output logic [MARKS-1:0] hold_marks
);

  logic             acknowledge_seen;
  logic             load;
  logic [MARKS-1:0] marked;

  rtmr_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_acknowledge_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // four-phase rounds run back to back, and the hold register changes only between rounds
  assign load = !request && !acknowledge_seen;

  always_ff @(posedge clk) begin
    if (load) begin
      hold <= data;
      hold_marks <= marked;
    end
  end

  // A write marks its field group until a round carries it. The taking side keeps unmarked
  // fields once it has loaded, so a reset of this side alone offers its reset values to nobody.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked <= '0;
    end else begin
      for (int mark = 0; mark < MARKS; mark++) begin
        if (write[mark]) begin
          marked[mark] <= 1'b1;
        end else if (load) begin
          marked[mark] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end
  end

endmodule
