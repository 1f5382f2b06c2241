// Four-phase scan shift clocks divided from test_clk.
module xbar_shift_clk_gen (
  input  logic       test_clk,
  input  logic       rst_n,
  output logic [3:0] shift_phase
);

  logic       test_rst_n;
  logic [3:0] phase_source;          // one flop per phase

  // RESET
  xbar_reset_sync u_test_rst_sync (
    .clk        (test_clk),
    .rst_n      (rst_n),
    .rst_n_sync (test_rst_n)
  );

  // PHASE FLOPS
  // Phases 0 and 1 are a Johnson count (00, 01, 11, 10) and phases 2 and 3
  // follow phases 1 and 2 one test_clk edge later, so phase n rises one
  // test_clk edge after phase n-1 and each has a 50% duty cycle. The reset
  // state has every phase low: entering it only lowers phases, and from it
  // phase 0 rises first, then phases 1, 2 and 3 at the next edges.
  always_ff @(posedge test_clk) begin
    if (!test_rst_n) begin
      phase_source <= 4'b0000;
    end else begin
      phase_source <= {phase_source[2], phase_source[1], phase_source[0], ~phase_source[1]};
    end
  end

  // PHASE CLOCKS
  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    xbar_clock_buf u_phase_buf (
      .clk     (phase_source[phase]),
      .clk_out (shift_phase[phase])
    );
  end

endmodule
