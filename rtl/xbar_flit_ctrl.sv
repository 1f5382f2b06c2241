// Flit control and tile commands for one half of the ports.
module xbar_flit_ctrl import xbar_pkg::*; #(
  localparam int HALF_PORTS = NUM_PORTS / 2
) (
  input  logic                               clk,
  input  logic                               core_rst_n,
  input  logic [HALF_PORTS-1:0]              gnt_valid,        // inputs of this half
  input  logic [HALF_PORTS-1:0]              match_valid,      // outputs of this half
  input  logic [HALF_PORTS*PORT_BITS-1:0]    match_input,
  input  logic [HALF_PORTS*CLASS_BITS-1:0]   match_class,
  input  logic [HALF_PORTS-1:0]              match_credited,
  input  logic [HALF_PORTS*NUM_CLASSES-1:0]  credit_waiting,
  output logic [HALF_PORTS-1:0]              ctl_in_en,
  output logic [HALF_PORTS-1:0]              ctl_xbar_valid,
  output logic [HALF_PORTS*PORT_BITS-1:0]    ctl_xbar_port,
  output logic [HALF_PORTS-1:0]              ctl_out_load,
  output logic [HALF_PORTS*SKID_DEPTH-1:0]   ctl_skid_read,
  output logic [HALF_PORTS*SKID_DEPTH-1:0]   ctl_skid_write,
  output logic [HALF_PORTS-1:0]              out_valid,
  output logic [HALF_PORTS*CLASS_BITS-1:0]   out_class,
  output logic [HALF_PORTS-1:0]              waiting_full,
  output logic [HALF_PORTS*2-1:0]            skid_occupied,
  output logic [HALF_PORTS*2-1:0]            skid_waiting
);

  // INPUT ENABLES
  // The grant is on the pins now, so the flit is on in_flit two cycles later.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctl_in_en <= '0;
    end else begin
      ctl_in_en <= gnt_valid;
    end
  end

  // OUTPUTS
  for (genvar out_port = 0; out_port < HALF_PORTS; out_port++) begin : g_output
    xbar_skid_ctrl u_skid_ctrl (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .match_valid    (match_valid[out_port]),
      .match_input    (match_input[out_port*PORT_BITS +: PORT_BITS]),
      .match_class    (match_class[out_port*CLASS_BITS +: CLASS_BITS]),
      .match_credited (match_credited[out_port]),
      .credit_waiting (credit_waiting[out_port*NUM_CLASSES +: NUM_CLASSES]),
      .ctl_xbar_valid (ctl_xbar_valid[out_port]),
      .ctl_xbar_port  (ctl_xbar_port[out_port*PORT_BITS +: PORT_BITS]),
      .ctl_out_load   (ctl_out_load[out_port]),
      .ctl_skid_read  (ctl_skid_read[out_port*SKID_DEPTH +: SKID_DEPTH]),
      .ctl_skid_write (ctl_skid_write[out_port*SKID_DEPTH +: SKID_DEPTH]),
      .out_valid      (out_valid[out_port]),
      .out_class      (out_class[out_port*CLASS_BITS +: CLASS_BITS]),
      .waiting_full   (waiting_full[out_port]),
      .skid_occupied  (skid_occupied[out_port*2 +: 2]),
      .skid_waiting   (skid_waiting[out_port*2 +: 2])
    );
  end

endmodule
