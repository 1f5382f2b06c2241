// Registered copy of the synchronised core reset for one group of flops.
module xbar_reset_copy (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_copy
);

  always_ff @(posedge clk) begin
    rst_n_copy <= rst_n;
  end

endmodule
