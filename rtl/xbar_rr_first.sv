// First request at or after a round-robin pointer, with the pointer given
// as a thermometer mask (bit j set for the positions at or after it).
module xbar_rr_first #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] upper,           // at or after the pointer
  output logic [WIDTH-1:0] grant
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]           upper_request;
  logic [LEVELS:0][WIDTH-1:0] upper_prefix;  // inclusive prefix OR
  logic [LEVELS:0][WIDTH-1:0] all_prefix;
  logic [WIDTH-1:0]           upper_before;
  logic [WIDTH-1:0]           all_before;
  logic                       upper_any;

  assign upper_request = request & upper;

  // PREFIX OR
  // Kogge-Stone levels keep the depth at log2(WIDTH) instead of a chain.
  assign upper_prefix[0] = upper_request;
  assign all_prefix[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    assign upper_prefix[level+1] = upper_prefix[level] | (upper_prefix[level] << (1 << level));
    assign all_prefix[level+1] = all_prefix[level] | (all_prefix[level] << (1 << level));
  end

  assign upper_before = upper_prefix[LEVELS] << 1;
  assign all_before = all_prefix[LEVELS] << 1;
  assign upper_any = upper_prefix[LEVELS][WIDTH-1];

  // FIRST REQUEST
  assign grant = upper_any ? (upper_request & ~upper_before) : (request & ~all_before);

endmodule
