// Round-robin pick of the first request at or after a pointer.
module xbar_rr_pick #(
  parameter int POINTER_BITS = 4,
  localparam int WIDTH = 1 << POINTER_BITS
) (
  input  logic [WIDTH-1:0]        request,
  input  logic [POINTER_BITS-1:0] pointer,
  output logic [WIDTH-1:0]        grant
);

  logic [WIDTH-1:0]                 upper;             // at or after the pointer
  logic [WIDTH-1:0]                 upper_request;
  logic [POINTER_BITS:0][WIDTH-1:0] upper_prefix;      // inclusive prefix OR
  logic [POINTER_BITS:0][WIDTH-1:0] all_prefix;
  logic [WIDTH-1:0]                 upper_before;
  logic [WIDTH-1:0]                 all_before;
  logic                             upper_any;

  // THERMOMETER MASK
  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      upper[j] = POINTER_BITS'(j) >= pointer;
    end
  end

  assign upper_request = request & upper;

  // PREFIX OR
  // Kogge-Stone levels keep the depth at log2(WIDTH) instead of a chain.
  assign upper_prefix[0] = upper_request;
  assign all_prefix[0] = request;

  for (genvar level = 0; level < POINTER_BITS; level++) begin : g_level
    assign upper_prefix[level+1] = upper_prefix[level] | (upper_prefix[level] << (1 << level));
    assign all_prefix[level+1] = all_prefix[level] | (all_prefix[level] << (1 << level));
  end

  assign upper_before = upper_prefix[POINTER_BITS] << 1;
  assign all_before = all_prefix[POINTER_BITS] << 1;
  assign upper_any = upper_prefix[POINTER_BITS][WIDTH-1];

  // FIRST REQUEST
  assign grant = upper_any ? (upper_request & ~upper_before) : (request & ~all_before);

endmodule
