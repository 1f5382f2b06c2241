// Scan enable retimed to the clock of one phase group.
module xbar_scan_en_retime (
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,
  output logic retimed
);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      retimed <= 1'b0;
    end else begin
      retimed <= scan_en;
    end
  end

endmodule
