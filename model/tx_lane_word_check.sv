module tx_lane_word_check (
  input logic       clk,
  input logic [2:0] word,
  input logic       valid,
  input logic       advance,
  input logic       reseed
);

  import rtmr_model_pkg::*;

  // two synchronizer stages, the agreement and seed registers, and a late first stage
  localparam int EDGES = 6;

  logic [2:0] history [EDGES];
  int samples = 0;
  bit load_steady = 1'b1;
  bit loaded = 1'b0;

  function automatic bit steady();
    if (samples < EDGES) begin
      return 1'b1;
    end
    for (int i = 1; i < EDGES; i++) begin
      if (history[i] !== history[0]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    for (int i = EDGES - 1; i > 0; i--) begin
      history[i] = history[i - 1];
    end
    history[0] = word;
    samples += (samples < EDGES) ? 1 : 0;

    // the seed taken while no word was valid starts the first word
    if (valid && loaded) begin
      bench_report::seed_loads++;
      if (!load_steady) begin
        bench_report::fail("tx lane word", $sformatf("%m: core_tx_lane changes within %0d tx_clk edges of the seed load at a start", EDGES));
      end else begin
        bench_report::pass_check();
      end
    end
    if (valid && advance && reseed) begin
      bench_report::seed_loads++;
      if (!steady()) begin
        bench_report::fail("tx lane word", $sformatf("%m: core_tx_lane changes within %0d tx_clk edges of the reseed after an EIEOS", EDGES));
      end else begin
        bench_report::pass_check();
      end
    end
    loaded = !valid;
    load_steady = steady();
  end

endmodule

// The lane carries core_tx_lane into tx_clk as a plain binary word, so the word must hold still
// whenever the transmit scrambler takes its seed: at the last load before the first word after a
// start, and at every reseed after an EIEOS. The check is bound inside the lane, which the
// sign-off bench may not do, so only the project's own bench program compiles this file.
bind rtmr_lane tx_lane_word_check u_tx_lane_word_check (
  .clk(tx_clk_gated),
  .word(tx_lane),
  .valid(buffer_valid),
  .advance(advance),
  .reseed(buffer_reseed)
);
