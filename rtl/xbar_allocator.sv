// Allocator making at most one match per input and per output each cycle.
module xbar_allocator import xbar_pkg::*; (
  input  logic                                       clk,
  input  logic [NUM_PORTS-1:0]                       sched_rst_n,    // by output
  input  logic                                       accept_rst_n,   // every input's accept
  input  logic [NUM_PORTS*NUM_CLASSES*NUM_PORTS-1:0] request,        // registered, [(o*4 + c)*16 + i]
  input  logic [NUM_PORTS*NUM_VCS-1:0]               vc_live,
  input  logic [NUM_PORTS*NUM_VCS*PORT_BITS-1:0]     vc_dest,
  input  logic [NUM_PORTS*NUM_VCS*CLASS_BITS-1:0]    vc_class,
  input  logic [NUM_PORTS*NUM_CLASSES-1:0]           credit_stop,    // [4*o + c]
  input  logic [NUM_PORTS*NUM_CLASSES-1:0]           credit_low,
  input  logic [NUM_PORTS-1:0]                       waiting_full,
  input  logic [NUM_PORTS-1:0]                       cfg_grant_en,   // one copy per output
  input  logic [NUM_PORTS*3*WEIGHT_BITS-1:0]         cfg_wrr_weight,
  output logic [NUM_PORTS-1:0]                       gnt_valid,
  output logic [NUM_PORTS*VC_BITS-1:0]               gnt_vc,
  output logic [NUM_PORTS-1:0]                       match_valid,    // by output, made in the previous cycle
  output logic [NUM_PORTS*PORT_BITS-1:0]             match_input,
  output logic [NUM_PORTS*CLASS_BITS-1:0]            match_class
);

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]                  offer;           // [o][i]
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]                  offer_by_input;  // [i][o]
  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]                offer_class;     // [o], one-hot
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]                  accept;          // [i][o]
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]                  accept_by_output;
  logic [NUM_PORTS-1:0]                                 accepted;
  logic [NUM_PORTS-1:0]                                 gnt_valid_reg;
  logic [NUM_PORTS-1:0][VC_BITS-1:0]                    gnt_vc_reg;

  // REGROUPING
  always_comb begin
    for (int out_port = 0; out_port < NUM_PORTS; out_port++) begin
      for (int in_port = 0; in_port < NUM_PORTS; in_port++) begin
        offer_by_input[in_port][out_port] = offer[out_port][in_port];
        accept_by_output[out_port][in_port] = accept[in_port][out_port];
      end
      accepted[out_port] = |accept_by_output[out_port];
    end
  end

  // OUTPUT SCHEDULERS
  for (genvar out_port = 0; out_port < NUM_PORTS; out_port++) begin : g_output
    xbar_out_sched u_sched (
      .clk          (clk),
      .core_rst_n   (sched_rst_n[out_port]),
      .request      (request[out_port*NUM_CLASSES*NUM_PORTS +: NUM_CLASSES*NUM_PORTS]),
      .stop         (credit_stop[out_port*NUM_CLASSES +: NUM_CLASSES]),
      .low          (credit_low[out_port*NUM_CLASSES +: NUM_CLASSES]),
      .waiting_full (waiting_full[out_port]),
      .grant_en     (cfg_grant_en[out_port]),
      .wrr_weight   (cfg_wrr_weight[out_port*3*WEIGHT_BITS +: 3*WEIGHT_BITS]),
      .accepted     (accepted[out_port]),
      .offer        (offer[out_port]),
      .offer_class  (offer_class[out_port]),
      .match_valid  (match_valid[out_port]),
      .match_input  (match_input[out_port*PORT_BITS +: PORT_BITS]),
      .match_class  (match_class[out_port*CLASS_BITS +: CLASS_BITS])
    );
  end

  // INPUT ACCEPT
  for (genvar in_port = 0; in_port < NUM_PORTS; in_port++) begin : g_input
    xbar_in_accept u_accept (
      .clk         (clk),
      .core_rst_n  (accept_rst_n),
      .offer       (offer_by_input[in_port]),
      .offer_class (offer_class),
      .vc_live     (vc_live[in_port*NUM_VCS +: NUM_VCS]),
      .vc_dest     (vc_dest[in_port*NUM_VCS*PORT_BITS +: NUM_VCS*PORT_BITS]),
      .vc_class    (vc_class[in_port*NUM_VCS*CLASS_BITS +: NUM_VCS*CLASS_BITS]),
      .accept      (accept[in_port]),
      .gnt_valid   (gnt_valid_reg[in_port]),
      .gnt_vc      (gnt_vc_reg[in_port])
    );
  end

  // GRANT OUTPUTS
  assign gnt_valid = gnt_valid_reg;
  assign gnt_vc = gnt_vc_reg;

endmodule
