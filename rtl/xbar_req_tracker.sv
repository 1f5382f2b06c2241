// VC head registers and request decode for one half of the inputs.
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
  output logic [HALF_PORTS*NUM_VCS*CLASS_BITS-1:0]       vc_class,
  output logic [HALF_PORTS*NUM_PORTS*NUM_CLASSES-1:0]    request        // [(i*16 + o)*4 + c]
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

  // REQUEST DECODE
  // Decoded from the registered heads in the allocation cycle. Registering the
  // 1,024 decoded bits as well would not fit the top level's scan flop count.
  always_comb begin
    request = '0;
    for (int port = 0; port < HALF_PORTS; port++) begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        for (int out_port = 0; out_port < NUM_PORTS; out_port++) begin
          for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
            if (vc_live[port*NUM_VCS + vc]
                && (vc_dest[(port*NUM_VCS + vc)*PORT_BITS +: PORT_BITS] == PORT_BITS'(out_port))
                && (vc_class[(port*NUM_VCS + vc)*CLASS_BITS +: CLASS_BITS] == CLASS_BITS'(class_index))) begin
              request[(port*NUM_PORTS + out_port)*NUM_CLASSES + class_index] = 1'b1;
            end
          end
        end
      end
    end
  end

endmodule
