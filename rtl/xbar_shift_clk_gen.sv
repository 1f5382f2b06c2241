// Four-phase scan shift clocks divided from test_clk.
module xbar_shift_clk_gen (
  input  logic       test_clk,
  input  logic       rst_n,
  output logic [3:0] shift_phase
);

  logic       test_rst_n;
  logic [1:0] count;                 // Johnson count 00, 01, 11, 10
  logic [3:0] phase_source;

  // RESET
  xbar_reset_sync u_test_rst_sync (
    .clk        (test_clk),
    .rst_n      (rst_n),
    .rst_n_sync (test_rst_n)
  );

  // JOHNSON COUNTER
  always_ff @(posedge test_clk) begin
    if (!test_rst_n) begin
      count <= 2'b00;
    end else begin
      count <= {count[0], ~count[1]};
    end
  end

  // PHASE CLOCKS
  // Phase n rises one test_clk edge after phase n-1, and each has a 50% duty cycle.
  assign phase_source[0] = count[0];
  assign phase_source[1] = count[1];
  assign phase_source[2] = ~count[0];
  assign phase_source[3] = ~count[1];

  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    xbar_clock_buf u_phase_buf (
      .clk     (phase_source[phase]),
      .clk_out (shift_phase[phase])
    );
  end

endmodule
