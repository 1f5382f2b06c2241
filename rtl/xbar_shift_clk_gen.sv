// Four-phase scan shift clocks and the scan enable retimed to each phase.
module xbar_shift_clk_gen (
  input  logic       test_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] shift_phase,
  output logic [3:0] scan_en_phase
);

  // The counter takes this reset synchronously and the retiming flops as a
  // clear. Both uses are intended.
  /* verilator lint_off SYNCASYNCNET */
  logic       test_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [1:0] count;                 // Johnson count 00, 01, 11, 10
  logic [3:0] phase_source;
  logic [3:0] retime_source;
  logic [3:0] scan_en_retimed;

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

  // SCAN ENABLE RETIMING
  // Each phase takes the enable from the phase before it, so a change reaches
  // the phases in order and each group has a whole shift period to spread it.
  // The clear keeps every enable at 0 until its first phase edge after rst_n.
  assign retime_source = {scan_en_retimed[2:0], scan_en};

  for (genvar phase = 0; phase < 4; phase++) begin : g_retime
    logic retimed;

    always_ff @(posedge shift_phase[phase] or negedge test_rst_n) begin
      if (!test_rst_n) begin
        retimed <= 1'b0;
      end else begin
        retimed <= retime_source[phase];
      end
    end

    assign scan_en_retimed[phase] = retimed;
  end

  assign scan_en_phase = scan_en_retimed & {4{test_mode}};

endmodule
