// Bad input for the frozen deskew, which has no rule of its own on a full buffer: the rule of the
// patched deskew, bound to every lane's top_deskew. In the frozen RTL every valid input word is
// written, so a word at 32 held words in a cycle without a read or a discard overwrites an unread
// word, and the count passes 32.
module frozen_deskew_full (
  input logic       clk,
  input logic       rst_n,
  input logic       input_valid,
  input logic       read,
  input logic       discard,
  input logic [5:0] count
);

  a_no_write_when_full: assert property (@(posedge clk) disable iff (!rst_n)
    input_valid && count == 6'd32 |-> read || discard);

  a_count_in_range: assert property (@(posedge clk) disable iff (!rst_n) count <= 6'd32);

endmodule

bind top_deskew frozen_deskew_full u_frozen_deskew_full (
  .clk(clk),
  .rst_n(rst_n),
  .input_valid(input_valid),
  .read(read),
  .discard(discard),
  .count(count)
);
