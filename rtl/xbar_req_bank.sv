// Registered request bits of one half of the outputs, for every class and input.
module xbar_req_bank import xbar_pkg::*; #(
  parameter int FIRST_OUTPUT = 0,
  localparam int HALF_PORTS = NUM_PORTS / 2
) (
  input  logic                                        clk,
  input  logic [HALF_PORTS-1:0]                       core_rst_n,     // one per output
  input  logic [NUM_PORTS*NUM_VCS-1:0]                req_valid,
  input  logic [NUM_PORTS*NUM_VCS*PORT_BITS-1:0]      req_dest,
  input  logic [NUM_PORTS*NUM_VCS*CLASS_BITS-1:0]     req_class,
  input  logic [NUM_PORTS-1:0]                        gnt_valid,
  input  logic [NUM_PORTS*VC_BITS-1:0]                gnt_vc,
  output logic [HALF_PORTS*NUM_CLASSES*NUM_PORTS-1:0] request        // [(o*4 + c)*16 + i], o local
);

  logic [NUM_PORTS*NUM_VCS-1:0]                head_live;
  logic [HALF_PORTS*NUM_CLASSES*NUM_PORTS-1:0] request_next;

  // STALE HEAD MASK
  // The VC granted two cycles before the allocation still shows its old head,
  // so its requests are dropped here. The cycle right after a grant is covered
  // by the allocator's own mask on the matched input, output and class.
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        head_live[port*NUM_VCS + vc] = req_valid[port*NUM_VCS + vc] && !(gnt_valid[port] && (gnt_vc[port*VC_BITS +: VC_BITS] == VC_BITS'(vc)));
      end
    end
  end

  // REQUEST DECODE
  // Decoded from the pins in the cycle they are sampled, so the allocation
  // cycle starts from these registers beside the schedulers.
  always_comb begin
    request_next = '0;
    for (int out_port = 0; out_port < HALF_PORTS; out_port++) begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        for (int port = 0; port < NUM_PORTS; port++) begin
          for (int vc = 0; vc < NUM_VCS; vc++) begin
            if (head_live[port*NUM_VCS + vc]
                && (req_dest[(port*NUM_VCS + vc)*PORT_BITS +: PORT_BITS] == PORT_BITS'(FIRST_OUTPUT + out_port))
                && (req_class[(port*NUM_VCS + vc)*CLASS_BITS +: CLASS_BITS] == CLASS_BITS'(class_index))) begin
              request_next[(out_port*NUM_CLASSES + class_index)*NUM_PORTS + port] = 1'b1;
            end
          end
        end
      end
    end
  end

  // REQUEST REGISTERS
  for (genvar out_port = 0; out_port < HALF_PORTS; out_port++) begin : g_output
    always_ff @(posedge clk) begin
      if (!core_rst_n[out_port]) begin
        request[out_port*NUM_CLASSES*NUM_PORTS +: NUM_CLASSES*NUM_PORTS] <= '0;
      end else begin
        request[out_port*NUM_CLASSES*NUM_PORTS +: NUM_CLASSES*NUM_PORTS] <= request_next[out_port*NUM_CLASSES*NUM_PORTS +: NUM_CLASSES*NUM_PORTS];
      end
    end
  end

endmodule
