// Accept of one input: picks one offering output and the VC to grant.
module xbar_in_accept import xbar_pkg::*; (
  input  logic                                  clk,
  input  logic                                  core_rst_n,
  input  logic [NUM_PORTS-1:0]                  offer,          // by output
  input  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0] offer_class,    // one-hot class of each output's offer
  input  logic [NUM_VCS-1:0]                    vc_live,
  input  logic [NUM_VCS-1:0][PORT_BITS-1:0]     vc_dest,
  input  logic [NUM_VCS-1:0][CLASS_BITS-1:0]    vc_class,
  output logic [NUM_PORTS-1:0]                  accept,         // one-hot output
  output logic                                  gnt_valid,
  output logic [VC_BITS-1:0]                    gnt_vc
);

  logic [PORT_BITS-1:0]                  acc_ptr;
  logic [NUM_VCS-1:0]                    served;               // the VC was granted in its turn

  logic [NUM_VCS-1:0][NUM_VCS-1:0]       same_head;            // [v][w]: live VC w holds the head of VC v
  logic [NUM_VCS-1:0][NUM_VCS-1:0]       unserved_head;        // [v][w]: and VC w's served bit is clear
  logic [NUM_VCS-1:0][NUM_VCS-1:0]       turn_request;
  logic [NUM_VCS-1:0][NUM_VCS-1:0]       first_vc_hot;
  logic [NUM_VCS-1:0][VC_BITS-1:0]       first_vc;
  logic [NUM_VCS-1:0][NUM_VCS-1:0]       served_after;         // served bits after a grant to the head of VC v
  logic [NUM_PORTS-1:0][VC_BITS-1:0]     vc_for_output;
  logic                                  offer_any;
  logic [NUM_PORTS-1:0]                  accept_next;          // accept rotated by one
  logic [PORT_BITS-1:0]                  acc_ptr_next;
  logic [VC_BITS-1:0]                    gnt_vc_next;
  logic [NUM_VCS-1:0]                    served_next;

  // VC CHOICE PER HEAD
  // Built from registers only, in parallel with the arbitration. Among the
  // live VCs that hold the same head, the lowest-numbered one whose served
  // bit is clear is granted, or the lowest-numbered one when all are set.
  always_comb begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      for (int other = 0; other < NUM_VCS; other++) begin
        same_head[vc][other] = vc_live[other] && (vc_dest[other] == vc_dest[vc]) && (vc_class[other] == vc_class[vc]);
      end
      unserved_head[vc] = same_head[vc] & ~served;
      turn_request[vc] = (|unserved_head[vc]) ? unserved_head[vc] : same_head[vc];
    end
  end

  for (genvar vc = 0; vc < NUM_VCS; vc++) begin : g_vc
    xbar_rr_pick #(
      .POINTER_BITS (VC_BITS)
    ) u_vc_pick (
      .request (turn_request[vc]),
      .pointer ('0),
      .grant   (first_vc_hot[vc])
    );
  end

  // The granted VC's bit is set. When every VC with that head was served,
  // the others' bits are cleared, which starts the next turn.
  always_comb begin
    first_vc = '0;
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      for (int other = 0; other < NUM_VCS; other++) begin
        first_vc[vc] = first_vc[vc] | ({VC_BITS{first_vc_hot[vc][other]}} & VC_BITS'(other));
      end
      served_after[vc] = ((|unserved_head[vc]) ? served : (served & ~same_head[vc])) | first_vc_hot[vc];
    end
  end

  // VC CHOICE PER OUTPUT
  // Every live VC whose head matches an output's offer has the same first VC,
  // so an OR over the VCs is enough.
  always_comb begin
    vc_for_output = '0;
    for (int out_port = 0; out_port < NUM_PORTS; out_port++) begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        if (vc_live[vc] && (vc_dest[vc] == PORT_BITS'(out_port)) && offer_class[out_port][vc_class[vc]]) begin
          vc_for_output[out_port] = vc_for_output[out_port] | first_vc[vc];
        end
      end
    end
  end

  // ACCEPT
  xbar_rr_pick #(
    .POINTER_BITS (PORT_BITS)
  ) u_accept_pick (
    .request (offer),
    .pointer (acc_ptr),
    .grant   (accept)
  );

  assign offer_any = |offer;

  // GRANT
  assign accept_next = {accept[NUM_PORTS-2:0], accept[NUM_PORTS-1]};

  always_comb begin
    acc_ptr_next = '0;
    gnt_vc_next = '0;
    for (int out_port = 0; out_port < NUM_PORTS; out_port++) begin
      acc_ptr_next = acc_ptr_next | ({PORT_BITS{accept_next[out_port]}} & PORT_BITS'(out_port));
      gnt_vc_next = gnt_vc_next | ({VC_BITS{accept[out_port]}} & vc_for_output[out_port]);
    end
  end

  // The granted VC holds the matched head, so its own served bits after the
  // grant are those of every VC with that head.
  assign served_next = served_after[gnt_vc_next];

  // STATE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      acc_ptr <= '0;
      served <= '0;
      gnt_valid <= 1'b0;
      gnt_vc <= '0;
    end else begin
      if (offer_any) begin
        acc_ptr <= acc_ptr_next;
        served <= served_next;
      end
      gnt_valid <= offer_any;
      gnt_vc <= gnt_vc_next;
    end
  end

endmodule
