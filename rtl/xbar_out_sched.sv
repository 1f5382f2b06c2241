// Scheduler of one output: class arbiters, class choice and their pointers.
//
// The allocation loop runs from these registers through the class choice to
// the inputs' accepts and back to match_valid and last_class. A match moves
// its class's pointer and the weighted round robin one cycle late: the
// registers keep the state from before the last match (the base) with that
// match beside it (last_class, match_input, wrr_wrap), and the state of the
// cycle is formed from them at its start, where it meets the arbiters beside
// the slower class choice. The accept then reaches only match_valid and
// last_class, through one gate.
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

  // REGISTERS
  // Base state: the pointers and the weighted round robin before the match
  // of the previous cycle.
  logic [NUM_CLASSES-1:0][PORT_BITS-1:0] rr_ptr_base;
  logic [CLASS_BITS-1:0]                 wrr_class_base;       // 1 to 3
  logic [WEIGHT_BITS-1:0]                wrr_count_base;
  // The previous cycle's match: its one-hot class (all 0 without a match),
  // its one-hot input (match_input encodes it) and whether it ended its
  // class's turn.
  logic [NUM_CLASSES-1:0]                last_class;
  logic [NUM_PORTS-1:0]                  last_input;
  logic                                  wrr_wrap;

  // STATE OF THE CYCLE
  logic [NUM_CLASSES-1:0][PORT_BITS-1:0] rr_ptr;
  logic [NUM_CLASSES-1:0][NUM_PORTS-1:0] upper;                // positions at or after each pointer
  logic [CLASS_BITS-1:0]                 wrr_class;            // 1 to 3
  logic [WEIGHT_BITS-1:0]                wrr_count;
  logic [NUM_CLASSES-1:0][WEIGHT_BITS:0] base_turn;            // matches in the base turn, the last one included

  // ARBITRATION
  logic [NUM_CLASSES-1:0]                allowed;
  logic [NUM_CLASSES-1:0]                eligible_any;
  logic [NUM_CLASSES-1:0][NUM_PORTS-1:0] pick;
  logic [NUM_CLASSES-1:0]                class_any;
  logic [NUM_CLASSES-1:0]                class_ahead;          // an earlier data class has requests
  logic [PORT_BITS-1:0]                  offer_input;
  logic [CLASS_BITS-1:0]                 offer_class_index;
  logic [NUM_CLASSES-1:0][WEIGHT_BITS:0] turn;                 // matches in the turn, this one included
  logic [NUM_CLASSES-1:0]                turn_ends;
  logic                                  wrr_wrap_next;

  // POINTERS
  // The class matched last has its pointer just past the input matched.
  // Its mask is formed from the match itself, beside the base pointers'
  // masks, so the late pointer costs the arbiters one select.
  always_comb begin
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      rr_ptr[class_index] = last_class[class_index] ? match_input + 1'b1 : rr_ptr_base[class_index];
      for (int port = 0; port < NUM_PORTS; port++) begin
        upper[class_index][port] = last_class[class_index] ? (PORT_BITS'(port) > match_input)
                                                           : (PORT_BITS'(port) >= rr_ptr_base[class_index]);
      end
    end
  end

  // WEIGHTED ROUND ROBIN
  // A match of a data class counts one more in its turn, or ends the turn
  // and hands it to the next class in the cycle 1, 2, 3. Whether the turn
  // ended was decided with the weights of the match's own cycle.
  always_comb begin
    wrr_class = wrr_class_base;
    wrr_count = wrr_count_base;
    for (int class_index = 1; class_index < NUM_CLASSES; class_index++) begin
      if (wrr_class_base == CLASS_BITS'(class_index)) begin
        base_turn[class_index] = {1'b0, wrr_count_base} + 1'b1;
      end else begin
        base_turn[class_index] = (WEIGHT_BITS+1)'(1);
      end
      if (last_class[class_index]) begin
        if (wrr_wrap) begin
          wrr_class = CLASS_BITS'(class_index % 3 + 1);
          wrr_count = '0;
        end else begin
          wrr_class = CLASS_BITS'(class_index);
          wrr_count = base_turn[class_index][WEIGHT_BITS-1:0];
        end
      end
    end
    base_turn[0] = '0;
  end

  // CLASS ALLOWED
  // A class that may be over-granted is held back only while the skid of
  // this output is full of flits without credit.
  always_comb begin
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      allowed[class_index] = grant_en && !stop[class_index] && (!waiting_full || !low[class_index] || !last_class[class_index]);
    end
  end

  // ELIGIBLE REQUESTS
  // The input matched last does not count for its class.
  always_comb begin
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      eligible_any[class_index] = last_class[class_index] ? |(request[class_index] & ~last_input) : |request[class_index];
      class_any[class_index] = allowed[class_index] && eligible_any[class_index];
    end
  end

  // CLASS ARBITERS
  // The arbiters take the registered requests. The input matched last comes
  // last in its class's order, so it is picked only when it is the one
  // request, and the class is then not eligible: the pick needs no mask.
  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : g_class
    xbar_rr_first #(
      .WIDTH (NUM_PORTS)
    ) u_pick (
      .request (request[class_index]),
      .upper   (upper[class_index]),
      .grant   (pick[class_index])
    );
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

  // END OF TURN
  // Decided now, with this cycle's weights, for the class offered; it is
  // read in the next cycle only if the offer was accepted.
  always_comb begin
    wrr_wrap_next = 1'b0;
    for (int class_index = 1; class_index < NUM_CLASSES; class_index++) begin
      if (wrr_class == CLASS_BITS'(class_index)) begin
        turn[class_index] = {1'b0, wrr_count} + 1'b1;
      end else begin
        turn[class_index] = (WEIGHT_BITS+1)'(1);
      end
      turn_ends[class_index] = turn[class_index] > {1'b0, wrr_weight[(class_index-1)*WEIGHT_BITS +: WEIGHT_BITS]};
      wrr_wrap_next = wrr_wrap_next | (offer_class[class_index] & turn_ends[class_index]);
    end
    turn[0] = '0;
    turn_ends[0] = 1'b0;
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rr_ptr_base <= '0;
      wrr_class_base <= CLASS_BITS'(1);
      wrr_count_base <= '0;
      match_valid <= 1'b0;
      last_class <= '0;
    end else begin
      rr_ptr_base <= rr_ptr;
      wrr_class_base <= wrr_class;
      wrr_count_base <= wrr_count;
      match_valid <= accepted;
      last_class <= {NUM_CLASSES{accepted}} & offer_class;
    end
  end

  // The matched input, class and end of turn are read only with
  // match_valid or last_class. The one-hot input spares the loop a decode.
  always_ff @(posedge clk) begin
    match_input <= offer_input;
    match_class <= offer_class_index;
    last_input <= offer;
    wrr_wrap <= wrr_wrap_next;
  end

endmodule
