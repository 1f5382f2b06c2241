// Scan shift and capture test of the tile's routed netlist.
`timescale 1ns/1ps

module xbar_tile_scan_tb;
  import xbar_pkg::*;

  `include "xbar_tile_scan_chains.svh"

  localparam realtime SHIFT_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY  = 1.0;            // inputs change this long after the rising edge
  localparam int REPORT_LIMIT      = 10;

  localparam int FLIT_FLOPS    = NUM_PORTS * SLICE_BITS * (2 + SKID_DEPTH);
  localparam int COMMAND_FLOPS = NUM_PORTS * (2 + 2 * SKID_DEPTH + NUM_PORTS);

  // Flop kinds of the chain table
  localparam int IN_REG     = 0;
  localparam int SKID       = 1;
  localparam int OUT_REG    = 2;
  localparam int IN_ENABLE  = 3;
  localparam int OUT_LOAD   = 4;
  localparam int SKID_READ  = 5;
  localparam int SKID_WRITE = 6;
  localparam int SELECT     = 7;

  // CLOCK
  logic clk = 1'b0;

  initial forever #(SHIFT_PERIOD / 2) clk = ~clk;

  // DEVICE UNDER TEST
  logic [NUM_PORTS*SLICE_BITS-1:0] in_flit;
  logic [NUM_PORTS*SLICE_BITS-1:0] out_flit;
  logic [NUM_PORTS-1:0]            ctl_in_en;
  logic [NUM_PORTS-1:0]            ctl_xbar_valid;
  logic [NUM_PORTS*PORT_BITS-1:0]  ctl_xbar_port;
  logic [NUM_PORTS-1:0]            ctl_out_load;
  logic [NUM_PORTS*SKID_DEPTH-1:0] ctl_skid_read;
  logic [NUM_PORTS*SKID_DEPTH-1:0] ctl_skid_write;
  logic                            scan_en;
  logic                            test_mode;
  logic [TILE_SCAN_CHAINS-1:0]     scan_in;
  logic [TILE_SCAN_CHAINS-1:0]     scan_out;

  xbar_tile u_tile (.*);

  // TILE STATE
  // Every register by its function, as the source names it.
  typedef struct {
    logic [SLICE_BITS-1:0]           in_reg [NUM_PORTS];
    logic [SLICE_BITS-1:0]           skid [NUM_PORTS][SKID_DEPTH];
    logic [SLICE_BITS-1:0]           out_reg [NUM_PORTS];
    logic [NUM_PORTS-1:0]            in_enable;
    logic [NUM_PORTS-1:0]            out_load;
    logic [NUM_PORTS*SKID_DEPTH-1:0] skid_read;
    logic [NUM_PORTS*SKID_DEPTH-1:0] skid_write;
    logic [NUM_PORTS-1:0]            select [NUM_PORTS];  // by output, one bit an input
  } tile_state_t;

  // PATTERNS
  // A fixed xorshift sequence, so the patterns do not depend on the simulator's seed.
  logic [31:0] random_state = 32'h5842_0001;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic random_bit();
    return random_word() >> 31;
  endfunction

  function automatic logic [SLICE_BITS-1:0] random_slice();
    return {random_word(), random_word()};
  endfunction

  // One-hot or zero, as the top drives ctl_skid_read and ctl_skid_write
  function automatic logic [SKID_DEPTH-1:0] random_entry();
    int choice = random_word() % (SKID_DEPTH + 1);
    return choice == SKID_DEPTH ? '0 : SKID_DEPTH'(1) << choice;
  endfunction

  // The commands are kept to values that the top can register, so that the
  // tile's described behaviour predicts the capture.
  function automatic tile_state_t random_tile_state();
    tile_state_t state;
    for (int port = 0; port < NUM_PORTS; port++) begin
      state.in_reg[port]  = random_slice();
      state.out_reg[port] = random_slice();
      for (int entry = 0; entry < SKID_DEPTH; entry++) state.skid[port][entry] = random_slice();
      state.in_enable[port] = random_bit();
      state.out_load[port]  = random_bit();
      state.skid_read[port*SKID_DEPTH +: SKID_DEPTH]  = random_entry();
      state.skid_write[port*SKID_DEPTH +: SKID_DEPTH] = random_entry();
      state.select[port] = random_bit() ? NUM_PORTS'(1) << (random_word() % NUM_PORTS) : '0;
    end
    return state;
  endfunction

  task automatic drive_random_inputs();
    for (int port = 0; port < NUM_PORTS; port++) begin
      in_flit[port*SLICE_BITS +: SLICE_BITS]        = random_slice();
      ctl_xbar_port[port*PORT_BITS +: PORT_BITS]    = random_word();
      ctl_skid_read[port*SKID_DEPTH +: SKID_DEPTH]  = random_word();
      ctl_skid_write[port*SKID_DEPTH +: SKID_DEPTH] = random_word();
    end
    ctl_in_en      = random_word();
    ctl_xbar_valid = random_word();
    ctl_out_load   = random_word();
  endtask

  // CHAIN TABLE
  function automatic int flop_number(int kind, int first, int second, int third);
    case (kind)
      IN_REG:     return first < NUM_PORTS && second < SLICE_BITS ? first * SLICE_BITS + second : -1;
      SKID:       return first < NUM_PORTS && second < SKID_DEPTH && third < SLICE_BITS
                    ? NUM_PORTS * SLICE_BITS + (first * SKID_DEPTH + second) * SLICE_BITS + third : -1;
      OUT_REG:    return first < NUM_PORTS && second < SLICE_BITS
                    ? NUM_PORTS * SLICE_BITS * (1 + SKID_DEPTH) + first * SLICE_BITS + second : -1;
      IN_ENABLE:  return first < NUM_PORTS ? FLIT_FLOPS + first : -1;
      OUT_LOAD:   return first < NUM_PORTS ? FLIT_FLOPS + NUM_PORTS + first : -1;
      SKID_READ:  return first < NUM_PORTS * SKID_DEPTH ? FLIT_FLOPS + 2 * NUM_PORTS + first : -1;
      SKID_WRITE: return first < NUM_PORTS * SKID_DEPTH
                    ? FLIT_FLOPS + NUM_PORTS * (2 + SKID_DEPTH) + first : -1;
      SELECT:     return first < NUM_PORTS && second < NUM_PORTS
                    ? FLIT_FLOPS + NUM_PORTS * (2 + 2 * SKID_DEPTH) + first * NUM_PORTS + second : -1;
      default:    return -1;
    endcase
  endfunction

  function automatic logic flop_value(tile_state_t state, int chain, int position);
    int first  = FLOP_INDEX_1[chain][position];
    int second = FLOP_INDEX_2[chain][position];
    int third  = FLOP_INDEX_3[chain][position];
    case (FLOP_KIND[chain][position])
      IN_REG:     return state.in_reg[first][second];
      SKID:       return state.skid[first][second][third];
      OUT_REG:    return state.out_reg[first][second];
      IN_ENABLE:  return state.in_enable[first];
      OUT_LOAD:   return state.out_load[first];
      SKID_READ:  return state.skid_read[first];
      SKID_WRITE: return state.skid_write[first];
      SELECT:     return state.select[first][second];
      default:    return 1'bx;
    endcase
  endfunction

  // Each register of the tile must be in exactly one place of one chain.
  function automatic int check_chain_table();
    bit seen [FLIT_FLOPS + COMMAND_FLOPS];
    int faults = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        int number = flop_number(FLOP_KIND[chain][position], FLOP_INDEX_1[chain][position],
                                 FLOP_INDEX_2[chain][position], FLOP_INDEX_3[chain][position]);
        if (number < 0 || seen[number]) begin
          $display("xbar_tile_scan_tb: chain %0d position %0d, %s: %s", chain, position,
                   FLOP_NAME[chain][position], number < 0 ? "not a register of the tile" : "in two places");
          faults++;
        end else begin
          seen[number] = 1'b1;
        end
      end
    end
    foreach (seen[number]) if (!seen[number]) faults++;
    if (CHAIN_COUNT != TILE_SCAN_CHAINS) faults++;
    return faults;
  endfunction

  // CAPTURE PREDICTION
  // The command registers take the ctl_* inputs. The data registers act on
  // the commands loaded by the shift, each reading the others' old values.
  int loaded_in, loaded_skid, loaded_out;

  function automatic tile_state_t predict_capture(tile_state_t state);
    tile_state_t next = state;
    logic [SLICE_BITS-1:0] xbar_data [NUM_PORTS];

    loaded_in   = 0;
    loaded_skid = 0;
    loaded_out  = 0;

    for (int out_port = 0; out_port < NUM_PORTS; out_port++) begin
      xbar_data[out_port] = '0;
      for (int in_port = 0; in_port < NUM_PORTS; in_port++)
        if (state.select[out_port][in_port]) xbar_data[out_port] = state.in_reg[in_port];
    end

    for (int port = 0; port < NUM_PORTS; port++) begin
      if (state.in_enable[port]) begin
        next.in_reg[port] = in_flit[port*SLICE_BITS +: SLICE_BITS];
        loaded_in++;
      end
      if (state.out_load[port]) begin
        next.out_reg[port] = xbar_data[port];
        for (int entry = 0; entry < SKID_DEPTH; entry++)
          if (state.skid_read[port*SKID_DEPTH + entry]) next.out_reg[port] = state.skid[port][entry];
        loaded_out++;
      end
      for (int entry = 0; entry < SKID_DEPTH; entry++) begin
        if (state.skid_write[port*SKID_DEPTH + entry]) begin
          next.skid[port][entry] = xbar_data[port];
          loaded_skid++;
        end
      end
      for (int in_port = 0; in_port < NUM_PORTS; in_port++)
        next.select[port][in_port] = ctl_xbar_valid[port] && ctl_xbar_port[port*PORT_BITS +: PORT_BITS] == in_port;
    end

    next.in_enable  = ctl_in_en;
    next.out_load   = ctl_out_load;
    next.skid_read  = ctl_skid_read;
    next.skid_write = ctl_skid_write;
    return next;
  endfunction

  // CHAIN MODEL
  // Stored value of every flop, and the position that each value held when
  // the current unload began (-1 for a bit of the pattern going in).
  logic model [CHAIN_COUNT][LONGEST_CHAIN];
  int   origin [CHAIN_COUNT][LONGEST_CHAIN];
  logic wanted [CHAIN_COUNT][LONGEST_CHAIN];

  int    compared   = 0;
  int    mismatches = 0;
  string first_mismatch = "";

  function automatic void report_mismatch(string text);
    if (mismatches == 0) first_mismatch = text;
    if (mismatches < REPORT_LIMIT) $display("xbar_tile_scan_tb: mismatch, %s", text);
    mismatches++;
  endfunction

  function automatic void place_state(tile_state_t state);
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        wanted[chain][position] = flop_value(state, chain, position);
  endfunction

  function automatic void place_random();
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        wanted[chain][position] = random_bit();
  endfunction

  function automatic void mark_origins();
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      for (int position = 0; position < LONGEST_CHAIN; position++)
        origin[chain][position] = position;
  endfunction

  // Called just after a rising edge. Each cycle drives scan_in with the bit
  // that lands in its wanted place after LONGEST_CHAIN edges, checks scan_out
  // in the low phase and moves the model at the edge.
  task automatic shift_chains(input bit compare, input string step);
    for (int cycle = 0; cycle < LONGEST_CHAIN; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int position = LONGEST_CHAIN - 1 - cycle;
        scan_in[chain] = position < CHAIN_LENGTH[chain]
          ? wanted[chain][position] ^ FLOP_PARITY[chain][position] : random_bit();
      end
      drive_random_inputs();

      @(negedge clk);
      if (compare) begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          int   last     = CHAIN_LENGTH[chain] - 1;
          logic expected = model[chain][last] ^ FLOP_PARITY[chain][last] ^ CHAIN_OUT_PARITY[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            int from = origin[chain][last];
            report_mismatch($sformatf("%s, cycle %0d: chain %0d position %0d (%s), scan_out %b, expected %b",
              step, cycle, chain, from, from < 0 ? "a bit of the next pattern" : FLOP_NAME[chain][from],
              scan_out[chain], expected));
          end
        end
      end

      @(posedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        for (int position = CHAIN_LENGTH[chain] - 1; position > 0; position--) begin
          model[chain][position]  = model[chain][position-1] ^ FLOP_PARITY[chain][position-1] ^ FLOP_PARITY[chain][position];
          origin[chain][position] = origin[chain][position-1];
        end
        model[chain][0]  = scan_in[chain] ^ FLOP_PARITY[chain][0];
        origin[chain][0] = -1;
      end
      #DRIVE_DELAY;
    end
  endtask

  // out_flit is the output register.
  task automatic check_out_flit(tile_state_t state, string step);
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int bit_index = 0; bit_index < SLICE_BITS; bit_index++) begin
        compared++;
        if (out_flit[port*SLICE_BITS + bit_index] !== state.out_reg[port][bit_index])
          report_mismatch($sformatf("%s: out_flit[%0d] of port %0d is %b, expected %b from g_out_reg[%0d].out_reg[%0d]",
            step, port * SLICE_BITS + bit_index, port, out_flit[port*SLICE_BITS + bit_index],
            state.out_reg[port][bit_index], port, bit_index));
      end
    end
  endtask

  // SEQUENCE
  tile_state_t loaded;
  tile_state_t captured;
  int table_faults;

  initial begin
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    drive_random_inputs();
    foreach (model[chain, position]) begin
      model[chain][position]  = 1'bx;
      origin[chain][position] = -1;
    end

    table_faults = check_chain_table();
    $display("xbar_tile_scan_tb: %0d flops in %0d chains, longest %0d, %0d faults in the chain table",
             FLOP_COUNT, CHAIN_COUNT, LONGEST_CHAIN, table_faults);

    @(posedge clk);
    #DRIVE_DELAY;

    // First pattern in, from the unknown start
    place_random();
    shift_chains(1'b0, "first load");

    // First pattern out, second pattern in
    loaded = random_tile_state();
    place_state(loaded);
    mark_origins();
    shift_chains(1'b1, "unload of the first pattern");

    // One capture edge, with scan_en low from just after the last shift edge
    scan_en = 1'b0;
    drive_random_inputs();
    captured = predict_capture(loaded);
    @(negedge clk);
    check_out_flit(loaded, "after the second load");
    @(posedge clk);
    #DRIVE_DELAY;
    scan_en = 1'b1;
    check_out_flit(captured, "after the capture");
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        model[chain][position] = flop_value(captured, chain, position);

    // Captured state out, third pattern in
    place_random();
    mark_origins();
    shift_chains(1'b1, "unload after the capture");

    if (table_faults == 0 && mismatches == 0 && compared > 0) begin
      $display("xbar_tile_scan_tb: PASS %0d bits compared over %0d chains, capture loaded %0d of %0d input registers, %0d of %0d skid entries, %0d of %0d output registers",
               compared, CHAIN_COUNT, loaded_in, NUM_PORTS, loaded_skid, NUM_PORTS * SKID_DEPTH, loaded_out, NUM_PORTS);
    end else begin
      $display("xbar_tile_scan_tb: FAIL %0d of %0d bits differ, %0d faults in the chain table, first: %s",
               mismatches, compared, table_faults, first_mismatch == "" ? "none" : first_mismatch);
      $fatal(1, "scan test failed");
    end
    $finish;
  end

  initial begin
    #(SHIFT_PERIOD * (4 * LONGEST_CHAIN + 10));
    $fatal(1, "xbar_tile_scan_tb: FAIL time-out");
  end

endmodule
