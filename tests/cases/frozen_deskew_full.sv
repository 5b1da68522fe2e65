// The patched deskew's rule on a full buffer, bound to every lane's top_deskew of release 1.2, in
// which every valid input word is written. There a word at 32 held words in a cycle without a read
// or a discard overwrites a word that has not been read. Each instance reports its first fault
// after a core reset as a bench failure, so the run goes on to its own checks.
module frozen_deskew_full
  import rtmr_model_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       input_valid,
  input logic       read,
  input logic       discard,
  input logic [5:0] count
);

  string instance_name = $sformatf("%m");
  bit reported = 1'b0;

  function automatic void report(string rule);
    if (!reported) begin
      bench_report::fail("full buffer", $sformatf("%s of %s, count %0d", rule, instance_name, count));
    end
    reported = 1'b1;
  endfunction

  always @(negedge rst_n) begin
    reported = 1'b0;
  end

  a_no_write_when_full: assert property (@(posedge clk) disable iff (!rst_n)
    input_valid && count == 6'd32 |-> read || discard)
    else report("a_no_write_when_full");

  a_count_in_range: assert property (@(posedge clk) disable iff (!rst_n) count <= 6'd32)
    else report("a_count_in_range");

endmodule

bind top_deskew frozen_deskew_full u_frozen_deskew_full (
  .clk(clk),
  .rst_n(rst_n),
  .input_valid(input_valid),
  .read(read),
  .discard(discard),
  .count(count)
);
