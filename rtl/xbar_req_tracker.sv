// VC head registers of one half of the inputs, read by their acceptors.
module xbar_req_tracker import xbar_pkg::*; #(
  localparam int HALF_PORTS = NUM_PORTS / 2
) (
  input  logic                                           clk,
  input  logic                                           core_rst_n,
  input  logic [HALF_PORTS*NUM_VCS-1:0]                  req_valid,
  input  logic [HALF_PORTS*NUM_VCS*PORT_BITS-1:0]        req_dest,
  input  logic [HALF_PORTS*NUM_VCS*CLASS_BITS-1:0]       req_class,
  input  logic [HALF_PORTS-1:0]                          gnt_valid,
  input  logic [HALF_PORTS*VC_BITS-1:0]                  gnt_vc,
  output logic [HALF_PORTS*NUM_VCS-1:0]                  vc_live,
  output logic [HALF_PORTS*NUM_VCS*PORT_BITS-1:0]        vc_dest,
  output logic [HALF_PORTS*NUM_VCS*CLASS_BITS-1:0]       vc_class
);

  logic [HALF_PORTS*NUM_VCS-1:0] granted_before;       // granted in the previous cycle

  // STALE HEAD MASK
  // The VC granted two cycles before the allocation still shows its old head,
  // so its live bit is cleared here. The cycle right after a grant is covered
  // by the allocator's own mask on the matched input, output and class.
  always_comb begin
    for (int port = 0; port < HALF_PORTS; port++) begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        granted_before[port*NUM_VCS + vc] = gnt_valid[port] && (gnt_vc[port*VC_BITS +: VC_BITS] == VC_BITS'(vc));
      end
    end
  end

  // HEAD REGISTERS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      vc_live <= '0;
    end else begin
      vc_live <= req_valid & ~granted_before;
    end
  end

  always_ff @(posedge clk) begin
    vc_dest <= req_dest;
    vc_class <= req_class;
  end

endmodule
