// Scan shift and capture test of the switch core's netlist with its tiles, on the shift phases.
`timescale 1ns/1ps

module xbar_core_scan_tb;
  import xbar_pkg::*;

  `include "xbar_core_scan_chains.svh"

  localparam realtime TEST_PERIOD = 2.5;
  localparam realtime TEST_FIRST  = 0.7;            // first rising edge of test_clk
  localparam realtime CLK_PERIOD  = 1.0;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY = 1.0;            // after a phase edge: sample scan_out, then drive
  localparam realtime RESET_DELAY = 1.0;            // rst_n rises this long after a test_clk edge
  localparam realtime EDGE_WINDOW = 0.1;            // scan_out settles this soon after its phase edge
  localparam int PHASES        = 4;
  localparam int RELEASE_EDGE  = 8;                 // first test_clk edge after rst_n rises
  localparam int REPORT_LIMIT  = 10;
  localparam int MIN_WINDOW    = 64;                // bits that must match to measure a length

  localparam int TILE_CHAIN_PORTS = NUM_TILES * TILE_SCAN_CHAINS;
  localparam int LONGEST_CHAIN = TILE_LONGEST_CHAIN > CORE_LONGEST_CHAIN ? TILE_LONGEST_CHAIN : CORE_LONGEST_CHAIN;

  // The first four edges of every phase after rst_n are capture edges, since
  // the retimed scan_en stays low until the core leaves reset. Two chain
  // lengths of shift follow them, then one capture edge and one length of unload.
  localparam int FIRST_SHIFT_EDGE = 5;
  localparam int CAPTURE_EDGE     = FIRST_SHIFT_EDGE + 2 * LONGEST_CHAIN;
  localparam int LAST_EDGE        = CAPTURE_EDGE + LONGEST_CHAIN;

  localparam int FLIT_FLOPS    = NUM_PORTS * SLICE_BITS * (2 + SKID_DEPTH);
  localparam int COMMAND_FLOPS = NUM_PORTS * (2 + 2 * SKID_DEPTH + NUM_PORTS);

  // Flop kinds of the tile table
  localparam int IN_REG     = 0;
  localparam int SKID       = 1;
  localparam int OUT_REG    = 2;
  localparam int IN_ENABLE  = 3;
  localparam int OUT_LOAD   = 4;
  localparam int SKID_READ  = 5;
  localparam int SKID_WRITE = 6;
  localparam int SELECT     = 7;

  // Flop kinds of the top table
  localparam int TOP_OTHER   = 0;
  localparam int TOP_COPY    = 1;
  localparam int TOP_LOAD_IF = 2;

  // CLOCKS
  // clk and pclk keep running, and the shift phases must replace them.
  logic clk      = 1'b0;
  logic pclk     = 1'b0;
  logic test_clk = 1'b0;

  initial forever #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end
  initial begin
    #(TEST_FIRST);
    forever begin
      test_clk = 1'b1;
      #(TEST_PERIOD / 2);
      test_clk = 1'b0;
      #(TEST_PERIOD / 2);
    end
  end

  // DEVICE UNDER TEST
  logic                                    rst_n;
  logic                                    presetn;
  logic                                    test_mode;
  logic [NUM_PORTS*FLIT_BITS-1:0]          in_flit;
  logic [NUM_PORTS*FLIT_BITS-1:0]          out_flit;
  logic [NUM_PORTS-1:0]                    out_valid;
  logic [NUM_PORTS*CLASS_BITS-1:0]         out_class;
  logic [NUM_PORTS*NUM_VCS-1:0]            req_valid;
  logic [NUM_PORTS*NUM_VCS*PORT_BITS-1:0]  req_dest;
  logic [NUM_PORTS*NUM_VCS*CLASS_BITS-1:0] req_class;
  logic [NUM_PORTS-1:0]                    gnt_valid;
  logic [NUM_PORTS*VC_BITS-1:0]            gnt_vc;
  logic [NUM_PORTS*NUM_CLASSES-1:0]        credit_return;
  logic                                    apb_psel;
  logic                                    apb_penable;
  logic                                    apb_pwrite;
  logic [11:0]                             apb_paddr;
  logic [31:0]                             apb_pwdata;
  logic [31:0]                             apb_prdata;
  logic                                    apb_pready;
  logic                                    apb_pslverr;
  logic                                    scan_en;
  logic [SCAN_CHAINS-1:0]                  scan_in;
  logic [SCAN_CHAINS-1:0]                  scan_out;

  xbar_core u_core (.*);

  // PATTERNS
  // A fixed xorshift sequence, so the patterns do not depend on the simulator's seed.
  logic [31:0] random_state = 32'h5842_0106;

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

  // Every input but the clocks, resets and scan pins changes after each
  // phase-0 edge, as the constraints launch them.
  task automatic drive_random_inputs();
    for (int word = 0; word < NUM_PORTS * FLIT_BITS / 32; word++) in_flit[word*32 +: 32] = random_word();
    req_valid     = {random_word(), random_word()};
    for (int word = 0; word < $bits(req_dest) / 32; word++) req_dest[word*32 +: 32] = random_word();
    for (int word = 0; word < $bits(req_class) / 32; word++) req_class[word*32 +: 32] = random_word();
    credit_return = {random_word(), random_word()};
    apb_psel      = random_bit();
    apb_penable   = random_bit();
    apb_pwrite    = random_bit();
    apb_paddr     = random_word();
    apb_pwdata    = random_word();
  endtask

  // CHAINS
  // Chains 12k to 12k+11 are tile k's, on phase k/2. The top's chains follow, on phase 0.
  function automatic bit in_tile(int chain);
    return chain < TILE_CHAIN_PORTS;
  endfunction

  function automatic int chain_phase(int chain);
    return in_tile(chain) ? chain / (2 * TILE_SCAN_CHAINS) : 0;
  endfunction

  function automatic int chain_length(int chain);
    return in_tile(chain) ? TILE_CHAIN_LENGTH[chain % TILE_SCAN_CHAINS] : CORE_CHAIN_LENGTH[chain - TILE_CHAIN_PORTS];
  endfunction

  function automatic bit out_parity(int chain);
    return in_tile(chain) ? TILE_CHAIN_OUT_PARITY[chain % TILE_SCAN_CHAINS] : CORE_CHAIN_OUT_PARITY[chain - TILE_CHAIN_PORTS];
  endfunction

  function automatic bit flop_parity(int chain, int position);
    return in_tile(chain) ? TILE_FLOP_PARITY[chain % TILE_SCAN_CHAINS][position]
                          : CORE_FLOP_PARITY[chain - TILE_CHAIN_PORTS][position];
  endfunction

  function automatic string flop_name(int chain, int position);
    if (position < 0) return "a bit shifted in after it";
    return in_tile(chain) ? $sformatf("u_tile%0d.%s", chain / TILE_SCAN_CHAINS, TILE_FLOP_NAME[chain % TILE_SCAN_CHAINS][position])
                          : CORE_FLOP_NAME[chain - TILE_CHAIN_PORTS][position];
  endfunction

  // TILE STATE
  // Every register of a tile by its function, as the source names it.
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

  // The command bus as the top's registers drive it
  typedef struct packed {
    logic [NUM_PORTS-1:0]            in_en;
    logic [NUM_PORTS-1:0]            xbar_valid;
    logic [NUM_PORTS*PORT_BITS-1:0]  xbar_port;
    logic [NUM_PORTS-1:0]            out_load;
    logic [NUM_PORTS*SKID_DEPTH-1:0] skid_read;
    logic [NUM_PORTS*SKID_DEPTH-1:0] skid_write;
  } command_t;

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

  function automatic int tile_flop_number(int kind, int first, int second, int third);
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

  function automatic logic tile_flop_value(tile_state_t state, int chain, int position);
    int first  = TILE_FLOP_INDEX_1[chain][position];
    int second = TILE_FLOP_INDEX_2[chain][position];
    int third  = TILE_FLOP_INDEX_3[chain][position];
    case (TILE_FLOP_KIND[chain][position])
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

  function automatic bit is_command(int chain, int position);
    return TILE_FLOP_KIND[chain][position] >= IN_ENABLE;
  endfunction

  // Each register of the tile must be in exactly one place of one chain.
  function automatic int check_tile_table();
    bit seen [FLIT_FLOPS + COMMAND_FLOPS];
    int faults = 0;
    for (int chain = 0; chain < TILE_CHAIN_COUNT; chain++) begin
      for (int position = 0; position < TILE_CHAIN_LENGTH[chain]; position++) begin
        int number = tile_flop_number(TILE_FLOP_KIND[chain][position], TILE_FLOP_INDEX_1[chain][position],
                                      TILE_FLOP_INDEX_2[chain][position], TILE_FLOP_INDEX_3[chain][position]);
        if (number < 0 || seen[number]) begin
          $display("xbar_core_scan_tb: tile chain %0d position %0d, %s: %s", chain, position,
                   TILE_FLOP_NAME[chain][position], number < 0 ? "not a register of the tile" : "in two places");
          faults++;
        end else begin
          seen[number] = 1'b1;
        end
      end
    end
    foreach (seen[number]) if (!seen[number]) faults++;
    if (TILE_CHAIN_COUNT != TILE_SCAN_CHAINS || CORE_CHAIN_COUNT != TOP_SCAN_CHAINS) faults++;
    return faults;
  endfunction

  // TILE CAPTURE
  // The command registers take the command bus. The data registers act on
  // the commands loaded by the shift, each reading the others' old values.
  function automatic tile_state_t predict_tile(tile_state_t state, logic [NUM_PORTS*SLICE_BITS-1:0] flit, command_t command);
    tile_state_t next = state;
    logic [SLICE_BITS-1:0] xbar_data [NUM_PORTS];

    for (int out_port = 0; out_port < NUM_PORTS; out_port++) begin
      xbar_data[out_port] = '0;
      for (int in_port = 0; in_port < NUM_PORTS; in_port++)
        if (state.select[out_port][in_port]) xbar_data[out_port] = state.in_reg[in_port];
    end

    for (int port = 0; port < NUM_PORTS; port++) begin
      if (state.in_enable[port]) next.in_reg[port] = flit[port*SLICE_BITS +: SLICE_BITS];
      if (state.out_load[port]) begin
        next.out_reg[port] = xbar_data[port];
        for (int entry = 0; entry < SKID_DEPTH; entry++)
          if (state.skid_read[port*SKID_DEPTH + entry]) next.out_reg[port] = state.skid[port][entry];
      end
      for (int entry = 0; entry < SKID_DEPTH; entry++)
        if (state.skid_write[port*SKID_DEPTH + entry]) next.skid[port][entry] = xbar_data[port];
      for (int in_port = 0; in_port < NUM_PORTS; in_port++)
        next.select[port][in_port] = command.xbar_valid[port] && command.xbar_port[port*PORT_BITS +: PORT_BITS] == in_port;
    end

    next.in_enable  = command.in_en;
    next.out_load   = command.out_load;
    next.skid_read  = command.skid_read;
    next.skid_write = command.skid_write;
    return next;
  endfunction

  function automatic logic [NUM_PORTS*SLICE_BITS-1:0] tile_slice(logic [NUM_PORTS*FLIT_BITS-1:0] flits, int tile);
    logic [NUM_PORTS*SLICE_BITS-1:0] slice;
    for (int port = 0; port < NUM_PORTS; port++)
      slice[port*SLICE_BITS +: SLICE_BITS] = flits[port*FLIT_BITS + tile*SLICE_BITS +: SLICE_BITS];
    return slice;
  endfunction

  // SHIFT RECORD
  // The bit shifted in at each edge of a chain's phase, the value seen at
  // scan_out just after each edge, and the stored values before and after
  // the capture (scan_out's value and parity taken back to each flop).
  logic shifted_in [SCAN_CHAINS][LAST_EDGE+1];
  logic seen_out   [SCAN_CHAINS][LAST_EDGE+1];
  logic loaded     [SCAN_CHAINS][LONGEST_CHAIN];
  logic captured   [SCAN_CHAINS][LONGEST_CHAIN];

  tile_state_t loaded_tile [NUM_TILES];
  logic [NUM_PORTS*FLIT_BITS-1:0] flits_before_capture;   // driven after phase-0 edge CAPTURE_EDGE-1
  logic [NUM_PORTS*FLIT_BITS-1:0] flits_at_capture;       // driven after phase-0 edge CAPTURE_EDGE

  // The last length of the stream before the capture is the loaded state.
  function automatic void make_patterns();
    for (int tile = 0; tile < NUM_TILES; tile++) loaded_tile[tile] = random_tile_state();
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      for (int position = 0; position < chain_length(chain); position++)
        loaded[chain][position] = in_tile(chain)
          ? tile_flop_value(loaded_tile[chain / TILE_SCAN_CHAINS], chain % TILE_SCAN_CHAINS, position) : random_bit();
      for (int test_edge = 0; test_edge <= LAST_EDGE; test_edge++) begin
        int position = CAPTURE_EDGE - 1 - test_edge;
        shifted_in[chain][test_edge] = position >= 0 && position < chain_length(chain)
          ? loaded[chain][position] ^ flop_parity(chain, position) : random_bit();
      end
    end
  endfunction

  // TEST_CLK EDGES
  // Edge j rises at TEST_FIRST + j * TEST_PERIOD. With rst_n high before
  // edge RELEASE_EDGE, edge m of phase p is test_clk edge RELEASE_EDGE + 2 + p + 4 (m - 1).
  function automatic int test_edge_at(realtime moment);
    return $rtoi((moment - TEST_FIRST) / TEST_PERIOD + 0.5);
  endfunction

  // The last edge at or before a moment, with a picosecond allowed for rounding
  function automatic int test_edge_before(realtime moment);
    return $rtoi((moment - TEST_FIRST + 0.001) / TEST_PERIOD);
  endfunction

  function automatic realtime test_edge_time(int test_edge);
    return TEST_FIRST + test_edge * TEST_PERIOD;
  endfunction

  function automatic int phase_edge(int phase, int number);
    return RELEASE_EDGE + 2 + phase + PHASES * (number - 1);
  endfunction

  // SCAN_OUT EDGES
  // Each scan_out may change only just after a rising test_clk edge of its
  // chain's phase, from the first one on. The cell models delay only the
  // flop outputs, so a change lags its edge by a few clock-to-output delays.
  bit watching = 1'b0;
  int edge_faults = 0;
  int phase_changes [PHASES];
  logic [SCAN_CHAINS-1:0] scan_out_before;

  always @(scan_out) begin
    if (watching) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (scan_out[chain] !== scan_out_before[chain]) begin
          automatic int      test_edge = test_edge_before($realtime);
          automatic realtime offset    = $realtime - test_edge_time(test_edge);
          automatic int      step      = test_edge - phase_edge(0, 1);
          if (offset >= EDGE_WINDOW || step < 0 || step % PHASES != chain_phase(chain)) begin
            if (edge_faults < REPORT_LIMIT)
              $display("xbar_core_scan_tb: scan_out[%0d] of phase %0d changed at %0.3f ns, test_clk edge %0d after the release%s",
                       chain, chain_phase(chain), $realtime, test_edge - RELEASE_EDGE,
                       offset >= EDGE_WINDOW ? ", between edges" : "");
            edge_faults++;
          end else begin
            phase_changes[chain_phase(chain)]++;
          end
        end
      end
    end
    scan_out_before = scan_out;
  end

  // SEQUENCE
  int table_faults;

  initial begin
    make_patterns();
    table_faults = check_tile_table();
    $display("xbar_core_scan_tb: %0d chains, tile %0d flops in %0d chains of up to %0d, top %0d flops in %0d chains of up to %0d, %0d faults in the tile table",
             SCAN_CHAINS, TILE_FLOP_COUNT, TILE_CHAIN_COUNT, TILE_LONGEST_CHAIN, CORE_FLOP_COUNT, CORE_CHAIN_COUNT,
             CORE_LONGEST_CHAIN, table_faults);

    // Test mode from the start, scan_en high through the reset
    rst_n     = 1'b0;
    presetn   = 1'b0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    drive_random_inputs();

    @(posedge test_clk);
    while (test_edge_at($realtime) < RELEASE_EDGE - 1) @(posedge test_clk);
    #(RESET_DELAY);
    rst_n   = 1'b1;
    presetn = 1'b1;
    scan_out_before = scan_out;
    watching = 1'b1;

    for (int test_edge = phase_edge(0, 1); test_edge <= phase_edge(PHASES - 1, LAST_EDGE); test_edge++) begin
      automatic int phase  = (test_edge - phase_edge(0, 1)) % PHASES;
      automatic int number = (test_edge - phase_edge(0, 1)) / PHASES + 1;

      #(test_edge_time(test_edge) + DRIVE_DELAY - $realtime);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (chain_phase(chain) == phase) begin
          seen_out[chain][number] = scan_out[chain];
          if (number < LAST_EDGE) scan_in[chain] = shifted_in[chain][number + 1];
        end
      end

      // Phase 0 samples scan_en low at edge CAPTURE_EDGE-1 only, which makes
      // edge CAPTURE_EDGE of every phase the capture edge.
      if (phase == 0) begin
        scan_en = number != CAPTURE_EDGE - 2;
        drive_random_inputs();
        if (number == CAPTURE_EDGE - 1) flits_before_capture = in_flit;
        if (number == CAPTURE_EDGE) flits_at_capture = in_flit;
      end
    end
    watching = 1'b0;

    check_results();
    $finish;
  end

  initial begin
    #(test_edge_time(phase_edge(PHASES - 1, LAST_EDGE) + 20));
    $fatal(1, "xbar_core_scan_tb: FAIL time-out");
  end

  // CHECKS
  int shift_compared   = 0;
  int shift_mismatches = 0;
  int length_faults    = 0;
  int unknown_bits     = 0;
  int capture_known    = 0;
  int predicted [4];                                 // tile data, tile command, top, stream after capture
  int differ [3];                                    // the same groups, predicted flops that differ
  int prediction_mismatches = 0;
  int shortest_seen = 0;
  int longest_seen  = 0;
  string first_fault = "";

  function automatic void fault(input string text, inout int count);
    if (first_fault == "") first_fault = text;
    if (count < REPORT_LIMIT) $display("xbar_core_scan_tb: %s", text);
    count++;
  endfunction

  // The smallest delay, and the inversion, with which scan_out repeats
  // scan_in over the shift before the capture, -1 if there is none. The
  // last shift edge is left to the bit check, because it also depends on
  // when scan_en falls.
  function automatic void measure_length(int chain, output int length, output bit inversion);
    length = -1;
    inversion = 1'b0;
    for (int delay = 1; CAPTURE_EDGE - 1 - delay - FIRST_SHIFT_EDGE + 1 >= MIN_WINDOW && length < 0; delay++) begin
      for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
        bit match = 1'b1;
        for (int test_edge = FIRST_SHIFT_EDGE; test_edge <= CAPTURE_EDGE - 1 - delay && match; test_edge++)
          match = seen_out[chain][test_edge + delay - 1] === (shifted_in[chain][test_edge] ^ polarity);
        if (match) begin
          length = delay;
          inversion = polarity;
        end
      end
    end
  endfunction

  function automatic logic loaded_top(int place);
    return loaded[TILE_CHAIN_PORTS + place / CORE_LONGEST_CHAIN][place % CORE_LONGEST_CHAIN];
  endfunction

  function automatic logic captured_top(int place);
    return captured[TILE_CHAIN_PORTS + place / CORE_LONGEST_CHAIN][place % CORE_LONGEST_CHAIN];
  endfunction

  // The command bus from the top's registers, before or after the capture
  function automatic command_t top_command(bit after_capture);
    command_t command;
    for (int bit_index = 0; bit_index < NUM_PORTS; bit_index++) begin
      command.in_en[bit_index]      = after_capture ? captured_top(CTL_IN_EN_FLOP[bit_index]) : loaded_top(CTL_IN_EN_FLOP[bit_index]);
      command.xbar_valid[bit_index] = after_capture ? captured_top(CTL_XBAR_VALID_FLOP[bit_index]) : loaded_top(CTL_XBAR_VALID_FLOP[bit_index]);
      command.out_load[bit_index]   = after_capture ? captured_top(CTL_OUT_LOAD_FLOP[bit_index]) : loaded_top(CTL_OUT_LOAD_FLOP[bit_index]);
    end
    for (int bit_index = 0; bit_index < NUM_PORTS * PORT_BITS; bit_index++)
      command.xbar_port[bit_index] = after_capture ? captured_top(CTL_XBAR_PORT_FLOP[bit_index]) : loaded_top(CTL_XBAR_PORT_FLOP[bit_index]);
    for (int bit_index = 0; bit_index < NUM_PORTS * SKID_DEPTH; bit_index++) begin
      command.skid_read[bit_index]  = after_capture ? captured_top(CTL_SKID_READ_FLOP[bit_index]) : loaded_top(CTL_SKID_READ_FLOP[bit_index]);
      command.skid_write[bit_index] = after_capture ? captured_top(CTL_SKID_WRITE_FLOP[bit_index]) : loaded_top(CTL_SKID_WRITE_FLOP[bit_index]);
    end
    return command;
  endfunction

  function automatic void compare_capture(int chain, int position, logic expected, int group);
    if (expected === 1'bx) return;
    predicted[group]++;
    if (captured[chain][position] !== expected) differ[group]++;
    if (captured[chain][position] !== expected)
      fault($sformatf("capture: chain %0d position %0d (%s) holds %b, expected %b", chain, position,
                      flop_name(chain, position), captured[chain][position], expected), prediction_mismatches);
  endfunction

  function automatic void check_results();
    tile_state_t next_tile;
    command_t    command;

    // Shift before the capture: every bit that has passed the whole chain
    shortest_seen = LONGEST_CHAIN;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int length = chain_length(chain);
      int measured;
      bit inversion;
      for (int test_edge = FIRST_SHIFT_EDGE + length - 1; test_edge < CAPTURE_EDGE; test_edge++) begin
        logic expected = shifted_in[chain][test_edge - length + 1] ^ out_parity(chain);
        shift_compared++;
        if (seen_out[chain][test_edge] !== expected)
          fault($sformatf("shift: chain %0d, bit shifted in at edge %0d, scan_out %b after edge %0d, expected %b",
                          chain, test_edge - length + 1, seen_out[chain][test_edge], test_edge, expected), shift_mismatches);
      end
      measure_length(chain, measured, inversion);
      if (measured < 0)
        fault($sformatf("length: scan_out of chain %0d repeats scan_in after no number of edges, the chain file gives %0d",
                        chain, length), length_faults);
      else if (measured != length || inversion != out_parity(chain))
        fault($sformatf("length: chain %0d repeats scan_in after %0d edges%s, the chain file gives %0d%s", chain, measured,
                        inversion ? " inverted" : "", length, out_parity(chain) ? " inverted" : ""), length_faults);
      if (measured < shortest_seen) shortest_seen = measured;
      if (measured > longest_seen) longest_seen = measured;
    end

    // After the capture: the captured state and then the stream behind it
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int length = chain_length(chain);
      for (int position = 0; position < length; position++) begin
        logic value = seen_out[chain][CAPTURE_EDGE + length - 1 - position];
        captured[chain][position] = value ^ flop_parity(chain, position) ^ out_parity(chain);
        if (value !== 1'b0 && value !== 1'b1)
          fault($sformatf("capture: chain %0d position %0d (%s) is %b after the capture", chain, position,
                          flop_name(chain, position), value), unknown_bits);
        else
          capture_known++;
      end
      for (int test_edge = CAPTURE_EDGE + length; test_edge <= LAST_EDGE; test_edge++) begin
        logic expected = shifted_in[chain][test_edge - length + 1] ^ out_parity(chain);
        predicted[3]++;
        if (seen_out[chain][test_edge] !== expected)
          fault($sformatf("unload: chain %0d, bit shifted in at edge %0d, scan_out %b after edge %0d, expected %b",
                          chain, test_edge - length + 1, seen_out[chain][test_edge], test_edge, expected), shift_mismatches);
      end
    end

    // Tiles. Tiles 0 and 1 share phase 0 with the top and take the command
    // bus as loaded. The later phases come after the top's capture edge and
    // take what it captured.
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      command   = top_command(tile / 2 > 0);
      next_tile = predict_tile(loaded_tile[tile],
                               tile_slice(tile / 2 > 0 ? flits_at_capture : flits_before_capture, tile), command);
      for (int tile_chain = 0; tile_chain < TILE_SCAN_CHAINS; tile_chain++) begin
        int chain = tile * TILE_SCAN_CHAINS + tile_chain;
        for (int position = 0; position < chain_length(chain); position++)
          compare_capture(chain, position, tile_flop_value(next_tile, tile_chain, position),
                          is_command(tile_chain, position) ? 1 : 0);
      end
    end

    // Top registers that copy another register
    for (int top_chain = 0; top_chain < CORE_CHAIN_COUNT; top_chain++) begin
      int chain = TILE_CHAIN_PORTS + top_chain;
      for (int position = 0; position < CORE_CHAIN_LENGTH[top_chain]; position++) begin
        int first  = CORE_FLOP_INDEX_1[top_chain][position];
        int second = CORE_FLOP_INDEX_2[top_chain][position];
        case (CORE_FLOP_KIND[top_chain][position])
          TOP_COPY:    compare_capture(chain, position, loaded_top(first), 2);
          TOP_LOAD_IF: compare_capture(chain, position, loaded_top(first) ? loaded_top(second) : loaded[chain][position], 2);
          default: ;
        endcase
      end
    end

    for (int phase = 0; phase < PHASES; phase++)
      if (phase_changes[phase] == 0)
        fault($sformatf("edges: no scan_out of phase %0d changed", phase), edge_faults);

    if (table_faults == 0 && shift_mismatches == 0 && length_faults == 0 && unknown_bits == 0 &&
        prediction_mismatches == 0 && edge_faults == 0 && shift_compared > 0 && predicted[0] > 0 &&
        predicted[1] > 0 && predicted[2] > 0) begin
      $display("xbar_core_scan_tb: PASS %0d chains of %0d to %0d flops as the chain files give, %0d bits compared in the shift, %0d scan_out changes at their phase edges",
               SCAN_CHAINS, shortest_seen, longest_seen, shift_compared + predicted[3],
               phase_changes[0] + phase_changes[1] + phase_changes[2] + phase_changes[3]);
      $display("xbar_core_scan_tb: PASS capture left all %0d flops known, predicted %0d tile data, %0d tile command and %0d top flops",
               capture_known, predicted[0], predicted[1], predicted[2]);
    end else begin
      $display("xbar_core_scan_tb: FAIL %0d shift mismatches of %0d, %0d length faults, %0d unknown after the capture, %0d of %0d predicted flops differ, %0d scan_out changes off their phase edges, %0d faults in the tile table",
               shift_mismatches, shift_compared + predicted[3], length_faults, unknown_bits, prediction_mismatches,
               predicted[0] + predicted[1] + predicted[2], edge_faults, table_faults);
      $display("xbar_core_scan_tb: FAIL differ: %0d of %0d tile data, %0d of %0d tile command, %0d of %0d top flops",
               differ[0], predicted[0], differ[1], predicted[1], differ[2], predicted[2]);
      $display("xbar_core_scan_tb: first fault: %s", first_fault == "" ? "none" : first_fault);
      $fatal(1, "scan test failed");
    end
  endfunction

endmodule
