// The per-output scheduler as it was before its state update left the end
// of the allocation loop (the pointers and the weighted round robin updated
// at the end of the cycle of the match). Kept only as the reference of the
// equivalence target sched-equiv, which proves the present scheduler equal
// to it at its ports from a reset.
// Scheduler of one output: class arbiters, class choice and their pointers.
module xbar_out_sched import xbar_pkg::*; (
  input  logic                                  clk,
  input  logic                                  core_rst_n,
  input  logic [NUM_CLASSES-1:0][NUM_PORTS-1:0] request,        // registered, by class, then input
  input  logic [NUM_CLASSES-1:0]                stop,
  input  logic [NUM_CLASSES-1:0]                low,
  input  logic                                  waiting_full,
  input  logic                                  grant_en,
  input  logic [3*WEIGHT_BITS-1:0]              wrr_weight,     // data classes 1 to 3
  input  logic                                  accepted,
  output logic [NUM_PORTS-1:0]                  offer,          // one-hot input
  output logic [NUM_CLASSES-1:0]                offer_class,    // one-hot class
  output logic                                  match_valid,
  output logic [PORT_BITS-1:0]                  match_input,
  output logic [CLASS_BITS-1:0]                 match_class
);

  logic [NUM_CLASSES-1:0][PORT_BITS-1:0] rr_ptr;
  logic [CLASS_BITS-1:0]                 wrr_class;            // 1 to 3
  logic [WEIGHT_BITS-1:0]                wrr_count;

  logic [NUM_CLASSES-1:0]                last_class;           // one-hot class matched in the previous cycle
  logic [NUM_PORTS-1:0]                  last_input;           // one-hot input offered in the previous cycle
  logic [NUM_CLASSES-1:0]                allowed;
  logic [NUM_CLASSES-1:0][NUM_PORTS-1:0] eligible;
  logic [NUM_CLASSES-1:0][NUM_PORTS-1:0] request_pick;
  logic [NUM_CLASSES-1:0][NUM_PORTS-1:0] pick;
  logic [NUM_CLASSES-1:0]                class_any;
  logic [NUM_CLASSES-1:0]                class_ahead;          // an earlier data class has requests
  logic [PORT_BITS-1:0]                  offer_input;
  logic [PORT_BITS-1:0]                  offer_input_next;
  logic [CLASS_BITS-1:0]                 offer_class_index;

  logic [NUM_CLASSES-1:0][WEIGHT_BITS:0]      turn;            // matches in the turn, this one included
  logic [NUM_CLASSES-1:0][CLASS_BITS-1:0]     wrr_class_after;
  logic [NUM_CLASSES-1:0][WEIGHT_BITS-1:0]    wrr_count_after;

  // CLASS ALLOWED
  // A class that may be over-granted is held back only while the skid of
  // this output is full of flits without credit.
  always_comb begin
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      allowed[class_index] = grant_en && !stop[class_index] && (!waiting_full || !low[class_index] || !last_class[class_index]);
    end
  end

  // ELIGIBLE REQUESTS
  // The class gate is applied to the class choice only, so it stays off the
  // arbiters' inputs.
  always_comb begin
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      eligible[class_index] = request[class_index] & ~({NUM_PORTS{last_class[class_index]}} & last_input);
      class_any[class_index] = allowed[class_index] && (|eligible[class_index]);
    end
  end

  // CLASS ARBITERS
  // The arbiters take the registered requests and the last match is masked
  // from their picks. The pointer of the class matched last stands just past
  // the input matched, so that input comes last in the order and is picked
  // only when it is the one request. Masking the pick is then the same as
  // masking the request, and the arbiters start from registers alone.
  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_class
    xbar_rr_pick #(
      .POINTER_BITS (PORT_BITS)
    ) u_pick (
      .request (request[class_index]),
      .pointer (rr_ptr[class_index]),
      .grant   (request_pick[class_index])
    );

    assign pick[class_index] = request_pick[class_index] & ~({NUM_PORTS{last_class[class_index]}} & last_input);
  end

  // CLASS CHOICE
  // Class 0 wins outright. Data classes are taken in the order wrr_class,
  // then the two after it in the cycle 1, 2, 3.
  always_comb begin
    class_ahead = '0;
    for (int class_index = 1; class_index < NUM_CLASSES; class_index++) begin
      class_ahead[class_index] = ((wrr_class == CLASS_BITS'(class_index % 3 + 1)) && (class_any[class_index % 3 + 1] || class_any[(class_index + 1) % 3 + 1]))
                                 || ((wrr_class == CLASS_BITS'((class_index + 1) % 3 + 1)) && class_any[(class_index + 1) % 3 + 1]);
    end
  end

  always_comb begin
    offer_class[0] = class_any[0];
    for (int class_index = 1; class_index < NUM_CLASSES; class_index++) begin
      offer_class[class_index] = !class_any[0] && class_any[class_index] && !class_ahead[class_index];
    end
  end

  // OFFER
  always_comb begin
    offer = '0;
    offer_input = '0;
    offer_class_index = '0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      offer = offer | ({NUM_PORTS{offer_class[class_index]}} & pick[class_index]);
      offer_class_index = offer_class_index | ({CLASS_BITS{offer_class[class_index]}} & CLASS_BITS'(class_index));
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      offer_input = offer_input | ({PORT_BITS{offer[port]}} & PORT_BITS'(port));
    end
  end

  assign offer_input_next = offer_input + 1'b1;

  // WEIGHTED ROUND ROBIN
  // The next class and count are prepared for a match of each data class, so
  // only a select follows the accept.
  always_comb begin
    turn = '0;
    wrr_class_after = '0;
    wrr_count_after = '0;
    for (int class_index = 1; class_index < NUM_CLASSES; class_index++) begin
      if (wrr_class == CLASS_BITS'(class_index)) begin
        turn[class_index] = {1'b0, wrr_count} + 1'b1;
      end else begin
        turn[class_index] = (WEIGHT_BITS+1)'(1);
      end
      if (turn[class_index] > {1'b0, wrr_weight[(class_index-1)*WEIGHT_BITS +: WEIGHT_BITS]}) begin
        wrr_class_after[class_index] = CLASS_BITS'(class_index % 3 + 1);
        wrr_count_after[class_index] = '0;
      end else begin
        wrr_class_after[class_index] = CLASS_BITS'(class_index);
        wrr_count_after[class_index] = turn[class_index][WEIGHT_BITS-1:0];
      end
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rr_ptr <= '0;
      wrr_class <= CLASS_BITS'(1);
      wrr_count <= '0;
      match_valid <= 1'b0;
      last_class <= '0;
    end else begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (accepted && offer_class[class_index]) begin
          rr_ptr[class_index] <= offer_input_next;
        end
      end
      for (int class_index = 1; class_index < NUM_CLASSES; class_index++) begin
        if (accepted && offer_class[class_index]) begin
          wrr_class <= wrr_class_after[class_index];
          wrr_count <= wrr_count_after[class_index];
        end
      end
      match_valid <= accepted;
      last_class <= {NUM_CLASSES{accepted}} & offer_class;
    end
  end

  // The matched input and class are read only with match_valid. The one-hot
  // copies spare the loop a decode.
  always_ff @(posedge clk) begin
    match_input <= offer_input;
    match_class <= offer_class_index;
    last_input <= offer;
  end

endmodule
