// Cycle-accurate reference model of the switch core at its ports.
package xbar_ref_model_pkg;

  import xbar_pkg::*;

  localparam int NUM_VC_HEADS = NUM_PORTS * NUM_VCS;
  localparam int PIPE_SLOTS   = 8;                 // matches in flight per output, by cycle modulo 8
  localparam int NEVER        = 32'h3fff_ffff;
  localparam int COUNT_MIN    = -1;                // credit count range
  localparam int COUNT_MAX    = 126;

  // RESET LATENCIES
  // Counted in rising edges of clk after rst_n changes. The outputs fall at
  // edge 2 or 3, and the core leaves reset by edge 4, so the model takes one
  // or two functional edges after rst_n falls and up to four reset edges
  // after it rises.
  localparam int RESET_ENTRY_EDGES = 3;
  localparam int RESET_EXIT_EDGES  = 4;

  typedef logic [FLIT_BITS-1:0] flit_t;

  // APB REGISTER MAP
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_CREDIT_INIT  = 12'h010;
  localparam logic [11:0] ADDR_WRR_WEIGHT   = 12'h100;
  localparam logic [11:0] ADDR_CREDIT_COUNT = 12'h200;
  localparam logic [11:0] ADDR_SKID_STATUS  = 12'h300;
  localparam logic [31:0] ID_VALUE          = 32'h5842_0001;

  typedef enum int {
    REG_UNMAPPED,
    REG_ID,
    REG_CTRL,
    REG_STATUS,
    REG_CREDIT_INIT,
    REG_WRR_WEIGHT,
    REG_CREDIT_COUNT,
    REG_SKID_STATUS
  } reg_kind_t;

  typedef struct {
    reg_kind_t kind;
    int        index;                             // class, output, or 4*output + class
  } reg_decode_t;

  function automatic bit in_block(int word, logic [11:0] base, int entries);
    return word >= int'(base) && word < int'(base) + 4 * entries;
  endfunction

  function automatic reg_decode_t decode_address(logic [11:0] paddr);
    reg_decode_t result;
    int          word;
    word = int'({paddr[11:2], 2'b00});
    result.kind  = REG_UNMAPPED;
    result.index = 0;
    if (word == int'(ADDR_ID))
      result.kind = REG_ID;
    else if (word == int'(ADDR_CTRL))
      result.kind = REG_CTRL;
    else if (word == int'(ADDR_STATUS))
      result.kind = REG_STATUS;
    else if (in_block(word, ADDR_CREDIT_INIT, NUM_CLASSES)) begin
      result.kind  = REG_CREDIT_INIT;
      result.index = (word - int'(ADDR_CREDIT_INIT)) / 4;
    end
    else if (in_block(word, ADDR_WRR_WEIGHT, NUM_PORTS)) begin
      result.kind  = REG_WRR_WEIGHT;
      result.index = (word - int'(ADDR_WRR_WEIGHT)) / 4;
    end
    else if (in_block(word, ADDR_CREDIT_COUNT, NUM_PORTS * NUM_CLASSES)) begin
      result.kind  = REG_CREDIT_COUNT;
      result.index = (word - int'(ADDR_CREDIT_COUNT)) / 4;
    end
    else if (in_block(word, ADDR_SKID_STATUS, NUM_PORTS)) begin
      result.kind  = REG_SKID_STATUS;
      result.index = (word - int'(ADDR_SKID_STATUS)) / 4;
    end
    return result;
  endfunction

  function automatic bit is_read_only(reg_kind_t kind);
    return kind == REG_ID || kind == REG_STATUS || kind == REG_CREDIT_COUNT || kind == REG_SKID_STATUS;
  endfunction

  // Read data of the registers that the APB side holds; clk-sampled ones are checked by the caller
  class xbar_apb_model;
    logic [31:0] ctrl;
    logic [31:0] credit_init [NUM_CLASSES];
    logic [31:0] wrr_weight [NUM_PORTS];

    function new();
      reset();
    endfunction

    function void reset();
      ctrl = 32'h1;
      foreach (credit_init[c])
        credit_init[c] = CREDIT_INIT_RESET;
      foreach (wrr_weight[o])
        wrr_weight[o] = 32'h0;
    endfunction

    function bit expect_error(logic [11:0] paddr, bit write);
      reg_decode_t decoded;
      decoded = decode_address(paddr);
      return decoded.kind == REG_UNMAPPED || (write && is_read_only(decoded.kind));
    endfunction

    // Written value as it will read back, or 'x for a register that takes no write
    function logic [31:0] write_mask(reg_kind_t kind);
      case (kind)
        REG_CTRL:        return 32'h0000_0001;
        REG_CREDIT_INIT: return 32'h0000_003f;
        REG_WRR_WEIGHT:  return 32'h0000_0fff;
        default:         return 32'h0;
      endcase
    endfunction

    function void write(logic [11:0] paddr, logic [31:0] pwdata);
      reg_decode_t decoded;
      decoded = decode_address(paddr);
      case (decoded.kind)
        REG_CTRL:        ctrl = pwdata & write_mask(REG_CTRL);
        REG_CREDIT_INIT: credit_init[decoded.index] = pwdata & write_mask(REG_CREDIT_INIT);
        REG_WRR_WEIGHT:  wrr_weight[decoded.index] = pwdata & write_mask(REG_WRR_WEIGHT);
        default: ;
      endcase
    endfunction

    // Returns 1 and the data for registers read from the APB side
    function bit read_static(logic [11:0] paddr, output logic [31:0] data);
      reg_decode_t decoded;
      decoded = decode_address(paddr);
      data = 32'h0;
      case (decoded.kind)
        REG_UNMAPPED:    return 1;
        REG_ID:          data = ID_VALUE;
        REG_CTRL:        data = ctrl;
        REG_CREDIT_INIT: data = credit_init[decoded.index];
        REG_WRR_WEIGHT:  data = wrr_weight[decoded.index];
        default:         return 0;
      endcase
      return 1;
    endfunction
  endclass

  // CORE MODEL
  class xbar_ref_model;

    // CONFIGURATION COPY
    bit grant_en;
    int credit_init [NUM_CLASSES];
    int weight      [NUM_PORTS][NUM_CLASSES];

    // RESET AND BOOKKEEPING
    bit core_rst;
    int release_cycles;
    int exit_latency;                             // cycles in reset after rst_n is first seen high
    int fall_cycles;
    int entry_latency;                            // functional cycles after rst_n is first seen low
    int events_applied;                           // configuration events taken, kept for the testbench
    int cycle;
    string error;
    bit [255:0] read_seen;                        // values of the register under read, over its window

    // REQUEST REGISTERS
    bit head_valid [NUM_PORTS][NUM_VCS];
    int head_dest  [NUM_PORTS][NUM_VCS];
    int head_class [NUM_PORTS][NUM_VCS];
    bit vc_grant_d1 [NUM_PORTS][NUM_VCS];
    bit vc_grant_d2 [NUM_PORTS][NUM_VCS];

    // MATCHES OF THE LAST CYCLE
    bit in_match_valid  [NUM_PORTS];
    int in_match_output [NUM_PORTS];
    int in_match_class  [NUM_PORTS];
    bit out_match_valid [NUM_PORTS];
    int out_match_class [NUM_PORTS];

    // SCHEDULER STATE
    int rr_ptr    [NUM_PORTS][NUM_CLASSES];
    int acc_ptr   [NUM_PORTS];
    bit served    [NUM_PORTS][NUM_VCS];
    int wrr_class [NUM_PORTS];
    int wrr_count [NUM_PORTS];

    // CREDITS
    int count      [NUM_PORTS][NUM_CLASSES];
    bit credit_reg [NUM_PORTS][NUM_CLASSES];

    // FLITS IN FLIGHT, PER OUTPUT, SLOT = MATCH CYCLE MODULO PIPE_SLOTS
    bit    pipe_valid [NUM_PORTS][PIPE_SLOTS];
    int    pipe_cycle [NUM_PORTS][PIPE_SLOTS];
    int    pipe_input [NUM_PORTS][PIPE_SLOTS];
    int    pipe_class [NUM_PORTS][PIPE_SLOTS];
    int    pipe_elig  [NUM_PORTS][PIPE_SLOTS];    // first crossbar cycle with credit, NEVER while waiting
    flit_t pipe_data  [NUM_PORTS][PIPE_SLOTS];

    // SKID ENTRIES
    bit    skid_valid [NUM_PORTS][SKID_DEPTH];
    int    skid_class [NUM_PORTS][SKID_DEPTH];
    int    skid_elig  [NUM_PORTS][SKID_DEPTH];
    int    skid_age   [NUM_PORTS][SKID_DEPTH];
    flit_t skid_data  [NUM_PORTS][SKID_DEPTH];

    // OUTPUT REGISTERS
    bit    gnt_valid_q [NUM_PORTS];
    int    gnt_vc_q    [NUM_PORTS];
    bit    out_valid_q [NUM_PORTS];
    int    out_class_q [NUM_PORTS];
    flit_t out_flit_q  [NUM_PORTS];

    function new();
      config_reset();
      core_rst       = 1;
      release_cycles = 0;
      exit_latency   = RESET_EXIT_EDGES;
      fall_cycles    = 0;
      entry_latency  = 1;
      events_applied = 0;
      read_seen      = '0;
      cycle          = 0;
      error          = "";
      foreach (out_flit_q[o])
        out_flit_q[o] = '0;
      reset_state();
      clear_heads();
    endfunction

    function xbar_ref_model clone();
      xbar_ref_model copy;
      copy = new this;
      return copy;
    endfunction

    // Loop bounds are variables so that the simulator keeps the loops rolled
    int port_count = NUM_PORTS;

    function bit same(xbar_ref_model other);
      if (grant_en != other.grant_en || core_rst != other.core_rst || events_applied != other.events_applied)
        return 0;
      if (core_rst && (release_cycles != other.release_cycles || exit_latency != other.exit_latency))
        return 0;
      if (fall_cycles != other.fall_cycles || (fall_cycles > 0 && entry_latency != other.entry_latency))
        return 0;
      for (int c = 0; c < NUM_CLASSES; c++)
        if (credit_init[c] != other.credit_init[c])
          return 0;
      for (int p = 0; p < port_count; p++) begin
        if (in_match_valid[p] != other.in_match_valid[p] || in_match_output[p] != other.in_match_output[p]
            || in_match_class[p] != other.in_match_class[p] || out_match_valid[p] != other.out_match_valid[p]
            || out_match_class[p] != other.out_match_class[p] || acc_ptr[p] != other.acc_ptr[p]
            || wrr_class[p] != other.wrr_class[p]
            || wrr_count[p] != other.wrr_count[p] || gnt_valid_q[p] != other.gnt_valid_q[p]
            || gnt_vc_q[p] != other.gnt_vc_q[p] || out_valid_q[p] != other.out_valid_q[p]
            || out_class_q[p] != other.out_class_q[p] || out_flit_q[p] != other.out_flit_q[p])
          return 0;
        for (int v = 0; v < NUM_VCS; v++)
          if (head_valid[p][v] != other.head_valid[p][v] || head_dest[p][v] != other.head_dest[p][v]
              || head_class[p][v] != other.head_class[p][v] || vc_grant_d1[p][v] != other.vc_grant_d1[p][v]
              || vc_grant_d2[p][v] != other.vc_grant_d2[p][v] || served[p][v] != other.served[p][v])
            return 0;
        for (int c = 0; c < NUM_CLASSES; c++)
          if (weight[p][c] != other.weight[p][c] || rr_ptr[p][c] != other.rr_ptr[p][c]
              || count[p][c] != other.count[p][c] || credit_reg[p][c] != other.credit_reg[p][c])
            return 0;
        for (int s = 0; s < PIPE_SLOTS; s++)
          if (pipe_valid[p][s] != other.pipe_valid[p][s]
              || (pipe_valid[p][s] && (pipe_cycle[p][s] != other.pipe_cycle[p][s]
                  || pipe_input[p][s] != other.pipe_input[p][s] || pipe_class[p][s] != other.pipe_class[p][s]
                  || pipe_elig[p][s] != other.pipe_elig[p][s] || pipe_data[p][s] != other.pipe_data[p][s])))
            return 0;
        for (int k = 0; k < SKID_DEPTH; k++)
          if (skid_valid[p][k] != other.skid_valid[p][k]
              || (skid_valid[p][k] && (skid_class[p][k] != other.skid_class[p][k]
                  || skid_elig[p][k] != other.skid_elig[p][k] || skid_age[p][k] != other.skid_age[p][k]
                  || skid_data[p][k] != other.skid_data[p][k])))
            return 0;
      end
      return 1;
    endfunction

    // CONFIGURATION
    function void config_reset();
      grant_en = 1;
      foreach (credit_init[c])
        credit_init[c] = CREDIT_INIT_RESET;
      foreach (weight[o, c])
        weight[o][c] = 0;
    endfunction

    function void config_write(logic [11:0] paddr, logic [31:0] pwdata);
      reg_decode_t decoded;
      decoded = decode_address(paddr);
      case (decoded.kind)
        REG_CTRL:        grant_en = pwdata[0];
        REG_CREDIT_INIT: credit_init[decoded.index] = int'(pwdata[5:0]);
        REG_WRR_WEIGHT: begin
          weight[decoded.index][1] = int'(pwdata[3:0]);
          weight[decoded.index][2] = int'(pwdata[7:4]);
          weight[decoded.index][3] = int'(pwdata[11:8]);
        end
        default: ;
      endcase
    endfunction

    // STATE READ OVER APB
    // The APB side reads the reset as the core's registers see it
    function bit reset_seen();
      return core_rst || (fall_cycles > 0 && fall_cycles >= entry_latency);
    endfunction

    function int count_read(int o, int c);
      return reset_seen() ? credit_init[c] : count[o][c];
    endfunction

    function int skid_occupied(int o);
      int n = 0;
      for (int k = 0; k < SKID_DEPTH; k++)
        n += int'(skid_valid[o][k]);
      return n;
    endfunction

    function int waiting(int o);
      int n = 0;
      for (int c = 0; c < NUM_CLASSES; c++)
        n += int'(count[o][c] < 0);
      return n;
    endfunction

    // Flits already known to lack credit, including the match of the last cycle once decided
    function int uncredited_known(int o);
      int n = 0;
      for (int s = 0; s < PIPE_SLOTS; s++)
        n += int'(pipe_valid[o][s] && pipe_elig[o][s] == NEVER && pipe_cycle[o][s] < cycle - 1);
      for (int k = 0; k < SKID_DEPTH; k++)
        n += int'(skid_valid[o][k] && skid_elig[o][k] == NEVER);
      return n;
    endfunction

    // RESET
    function void reset_state();
      foreach (vc_grant_d1[i, v]) begin
        vc_grant_d1[i][v] = 0;
        vc_grant_d2[i][v] = 0;
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        in_match_valid[p]  = 0;
        in_match_output[p] = 0;
        in_match_class[p]  = 0;
        out_match_valid[p] = 0;
        out_match_class[p] = 0;
        acc_ptr[p]   = 0;
        for (int v = 0; v < NUM_VCS; v++)
          served[p][v] = 0;
        wrr_class[p] = 1;
        wrr_count[p] = 0;
        gnt_valid_q[p] = 0;
        gnt_vc_q[p]    = 0;
        out_valid_q[p] = 0;
        out_class_q[p] = 0;
        for (int c = 0; c < NUM_CLASSES; c++) begin
          rr_ptr[p][c]     = 0;
          count[p][c]      = credit_init[c];
          credit_reg[p][c] = 0;
        end
        for (int s = 0; s < PIPE_SLOTS; s++) begin
          pipe_valid[p][s] = 0;
          pipe_cycle[p][s] = 0;
          pipe_input[p][s] = 0;
          pipe_class[p][s] = 0;
          pipe_elig[p][s]  = 0;
          pipe_data[p][s]  = '0;
        end
        for (int k = 0; k < SKID_DEPTH; k++) begin
          skid_valid[p][k] = 0;
          skid_class[p][k] = 0;
          skid_elig[p][k]  = 0;
          skid_age[p][k]   = 0;
          skid_data[p][k]  = '0;
        end
      end
    endfunction

    function void clear_heads();
      foreach (head_valid[i, v]) begin
        head_valid[i][v] = 0;
        head_dest[i][v]  = 0;
        head_class[i][v] = 0;
      end
    endfunction

    function void load_heads(logic [NUM_VC_HEADS-1:0] req_valid,
                             logic [NUM_VC_HEADS*PORT_BITS-1:0] req_dest,
                             logic [NUM_VC_HEADS*CLASS_BITS-1:0] req_class);
      for (int i = 0; i < NUM_PORTS; i++)
        for (int v = 0; v < NUM_VCS; v++) begin
          head_valid[i][v] = req_valid[NUM_VCS*i + v];
          head_dest[i][v]  = int'(req_dest[PORT_BITS*(NUM_VCS*i + v) +: PORT_BITS]);
          head_class[i][v] = int'(req_class[CLASS_BITS*(NUM_VCS*i + v) +: CLASS_BITS]);
        end
    endfunction

    // A credit that counts while the count is negative belongs to the waiting flit of its class
    function void give_waiting_credit(int o, int c, int first_cycle);
      int found = 0;
      for (int s = 0; s < PIPE_SLOTS; s++)
        if (pipe_valid[o][s] && pipe_class[o][s] == c && pipe_elig[o][s] == NEVER) begin
          pipe_elig[o][s] = first_cycle;
          found++;
        end
      for (int k = 0; k < SKID_DEPTH; k++)
        if (skid_valid[o][k] && skid_class[o][k] == c && skid_elig[o][k] == NEVER) begin
          skid_elig[o][k] = first_cycle;
          found++;
        end
      if (found != 1 && error == "")
        error = $sformatf("model: %0d waiting flits for the credit of output %0d class %0d", found, o, c);
    endfunction

    // Served bits of the VCs that held the matched output and class
    function void served_update(int i, int granted, bit contender [NUM_VCS]);
      bit all_served;
      all_served = 1;
      for (int v = 0; v < NUM_VCS; v++)
        if (contender[v] && !served[i][v])
          all_served = 0;
      for (int v = 0; v < NUM_VCS; v++)
        if (v == granted)
          served[i][v] = 1;
        else if (contender[v] && all_served)
          served[i][v] = 0;
    endfunction

    // ONE CLOCK EDGE: the arguments are the inputs of the cycle that the edge ends
    function void step(bit rst_n,
                       logic [NUM_VC_HEADS-1:0] req_valid,
                       logic [NUM_VC_HEADS*PORT_BITS-1:0] req_dest,
                       logic [NUM_VC_HEADS*CLASS_BITS-1:0] req_class,
                       logic [NUM_PORTS*FLIT_BITS-1:0] in_flit,
                       logic [NUM_PORTS*NUM_CLASSES-1:0] credit_return);
      bit offer_valid [NUM_PORTS];
      int offer_input [NUM_PORTS];
      int offer_class [NUM_PORTS];
      bit match_valid [NUM_PORTS];
      int match_output [NUM_PORTS];
      int match_class [NUM_PORTS];
      int match_vc [NUM_PORTS];
      bit live [NUM_PORTS][NUM_VCS];
      bit contender [NUM_PORTS][NUM_VCS];
      int count_next [NUM_PORTS][NUM_CLASSES];

      // reset held, once the functional edges after the fall are spent
      if (!rst_n && (core_rst || fall_cycles >= entry_latency)) begin
        core_rst       = 1;
        release_cycles = 0;
        fall_cycles    = 0;
        reset_state();
        clear_heads();
        cycle++;
        return;
      end
      if (!rst_n)
        fall_cycles++;

      // rst_n released, core still in reset
      if (core_rst) begin
        release_cycles++;
        reset_state();
        load_heads(req_valid, req_dest, req_class);
        if (release_cycles >= exit_latency)
          core_rst = 0;
        cycle++;
        return;
      end

      // credit counts and credit of the last match
      for (int o = 0; o < NUM_PORTS; o++)
        for (int c = 0; c < NUM_CLASSES; c++) begin
          int last_match;
          last_match = int'(out_match_valid[o] && out_match_class[o] == c);
          if (credit_reg[o][c] && count[o][c] < 0)
            give_waiting_credit(o, c, cycle + 3);
          if (last_match != 0) begin
            int slot;
            slot = (cycle - 1) % PIPE_SLOTS;
            pipe_elig[o][slot] = (count[o][c] + int'(credit_reg[o][c]) >= 1) ? cycle + 3 : NEVER;
          end
          count_next[o][c] = count[o][c] + int'(credit_reg[o][c]) - last_match;
          if ((count_next[o][c] < COUNT_MIN || count_next[o][c] > COUNT_MAX) && error == "")
            error = $sformatf("model: credit count of output %0d class %0d reaches %0d", o, c, count_next[o][c]);
        end

      // request bits and per-output offers
      foreach (live[i, v])
        live[i][v] = head_valid[i][v] && !vc_grant_d1[i][v] && !vc_grant_d2[i][v];

      for (int o = 0; o < NUM_PORTS; o++) begin
        bit allowed [NUM_CLASSES];
        bit pick_valid [NUM_CLASSES];
        int pick_input [NUM_CLASSES];
        for (int c = 0; c < NUM_CLASSES; c++) begin
          bit last_same_class;
          last_same_class = out_match_valid[o] && out_match_class[o] == c;
          allowed[c] = count[o][c] >= 1
                    && (waiting(o) < SKID_DEPTH || count[o][c] >= 2 || !last_same_class);
          pick_valid[c] = 0;
          pick_input[c] = 0;
          if (allowed[c] && grant_en)
            for (int k = 0; k < NUM_PORTS; k++) begin
              int i;
              bit request;
              i = (rr_ptr[o][c] + k) % NUM_PORTS;
              request = 0;
              for (int v = 0; v < NUM_VCS; v++)
                if (live[i][v] && head_dest[i][v] == o && head_class[i][v] == c)
                  request = 1;
              if (in_match_valid[i] && in_match_output[i] == o && in_match_class[i] == c)
                request = 0;
              if (request) begin
                pick_valid[c] = 1;
                pick_input[c] = i;
                break;
              end
            end
        end
        offer_valid[o] = 0;
        offer_input[o] = 0;
        offer_class[o] = 0;
        if (pick_valid[0]) begin
          offer_valid[o] = 1;
          offer_input[o] = pick_input[0];
          offer_class[o] = 0;
        end
        else
          for (int k = 0; k < 3; k++) begin
            int c;
            c = (wrr_class[o] - 1 + k) % 3 + 1;
            if (pick_valid[c]) begin
              offer_valid[o] = 1;
              offer_input[o] = pick_input[c];
              offer_class[o] = c;
              break;
            end
          end
      end

      // per-input accept and VC choice
      for (int i = 0; i < NUM_PORTS; i++) begin
        match_valid[i]  = 0;
        match_output[i] = 0;
        match_class[i]  = 0;
        match_vc[i]     = 0;
        for (int k = 0; k < NUM_PORTS; k++) begin
          int o;
          o = (acc_ptr[i] + k) % NUM_PORTS;
          if (offer_valid[o] && offer_input[o] == i) begin
            match_valid[i]  = 1;
            match_output[i] = o;
            match_class[i]  = offer_class[o];
            break;
          end
        end
        for (int v = 0; v < NUM_VCS; v++)
          contender[i][v] = match_valid[i] && live[i][v] && head_dest[i][v] == match_output[i]
                         && head_class[i][v] == match_class[i];
        if (match_valid[i]) begin
          int first_any;
          int first_clear;
          first_any   = -1;
          first_clear = -1;
          for (int v = NUM_VCS - 1; v >= 0; v--)
            if (contender[i][v]) begin
              first_any = v;
              if (!served[i][v])
                first_clear = v;
            end
          match_vc[i] = (first_clear >= 0) ? first_clear : first_any;
          if (first_any < 0 && error == "")
            error = $sformatf("model: no VC of input %0d for its match", i);
        end
      end

      // flit of the match three cycles back is on in_flit now
      for (int o = 0; o < NUM_PORTS; o++) begin
        int slot;
        slot = (cycle - 3) % PIPE_SLOTS;
        if (cycle >= 3 && pipe_valid[o][slot] && pipe_cycle[o][slot] == cycle - 3)
          pipe_data[o][slot] = in_flit[FLIT_BITS*pipe_input[o][slot] +: FLIT_BITS];
      end

      // crossbar cycle of the match four cycles back: skid and output register
      for (int o = 0; o < NUM_PORTS; o++) begin
        int    slot;
        bit    crossbar_valid;
        int    oldest;
        slot = (cycle - 4) % PIPE_SLOTS;
        crossbar_valid = cycle >= 4 && pipe_valid[o][slot] && pipe_cycle[o][slot] == cycle - 4;
        oldest = -1;
        for (int k = 0; k < SKID_DEPTH; k++)
          if (skid_valid[o][k] && skid_elig[o][k] <= cycle)
            if (oldest < 0 || skid_age[o][k] < skid_age[o][oldest])
              oldest = k;
        out_valid_q[o] = 0;
        out_class_q[o] = 0;
        if (oldest >= 0) begin
          out_valid_q[o] = 1;
          out_class_q[o] = skid_class[o][oldest];
          out_flit_q[o]  = skid_data[o][oldest];
          skid_valid[o][oldest] = 0;
          if (crossbar_valid) begin
            skid_valid[o][oldest] = 1;
            skid_class[o][oldest] = pipe_class[o][slot];
            skid_elig[o][oldest]  = pipe_elig[o][slot];
            skid_age[o][oldest]   = pipe_cycle[o][slot];
            skid_data[o][oldest]  = pipe_data[o][slot];
          end
        end
        else if (crossbar_valid && pipe_elig[o][slot] <= cycle) begin
          out_valid_q[o] = 1;
          out_class_q[o] = pipe_class[o][slot];
          out_flit_q[o]  = pipe_data[o][slot];
        end
        else if (crossbar_valid) begin
          int free;
          free = -1;
          for (int k = SKID_DEPTH - 1; k >= 0; k--)
            if (!skid_valid[o][k])
              free = k;
          if (free < 0) begin
            if (error == "")
              error = $sformatf("model: skid of output %0d overflows", o);
          end
          else begin
            skid_valid[o][free] = 1;
            skid_class[o][free] = pipe_class[o][slot];
            skid_elig[o][free]  = pipe_elig[o][slot];
            skid_age[o][free]   = pipe_cycle[o][slot];
            skid_data[o][free]  = pipe_data[o][slot];
          end
        end
        if (crossbar_valid)
          pipe_valid[o][slot] = 0;
      end

      // state updates of the matches
      for (int o = 0; o < NUM_PORTS; o++) begin
        out_match_valid[o] = 0;
        out_match_class[o] = 0;
      end
      foreach (vc_grant_d2[i, v]) begin
        vc_grant_d2[i][v] = vc_grant_d1[i][v];
        vc_grant_d1[i][v] = 0;
      end
      for (int i = 0; i < NUM_PORTS; i++) begin
        in_match_valid[i]  = match_valid[i];
        in_match_output[i] = match_output[i];
        in_match_class[i]  = match_class[i];
        gnt_valid_q[i]     = match_valid[i];
        gnt_vc_q[i]        = match_valid[i] ? match_vc[i] : 0;
        if (match_valid[i]) begin
          int o;
          int c;
          int slot;
          o = match_output[i];
          c = match_class[i];
          slot = cycle % PIPE_SLOTS;
          vc_grant_d1[i][match_vc[i]] = 1;
          out_match_valid[o] = 1;
          out_match_class[o] = c;
          rr_ptr[o][c] = (i + 1) % NUM_PORTS;
          acc_ptr[i]   = (o + 1) % NUM_PORTS;
          served_update(i, match_vc[i], contender[i]);
          if (c != 0) begin
            int n;
            n = (c == wrr_class[o]) ? wrr_count[o] + 1 : 1;
            if (n >= weight[o][c] + 1) begin
              wrr_class[o] = c % 3 + 1;
              wrr_count[o] = 0;
            end
            else begin
              wrr_class[o] = c;
              wrr_count[o] = n;
            end
          end
          if (pipe_valid[o][slot] && error == "")
            error = $sformatf("model: flit pipeline slot of output %0d still busy", o);
          pipe_valid[o][slot] = 1;
          pipe_cycle[o][slot] = cycle;
          pipe_input[o][slot] = i;
          pipe_class[o][slot] = c;
          pipe_elig[o][slot]  = NEVER;
          pipe_data[o][slot]  = '0;
        end
      end

      // registered counts and inputs
      for (int o = 0; o < NUM_PORTS; o++)
        for (int c = 0; c < NUM_CLASSES; c++) begin
          count[o][c]      = count_next[o][c];
          credit_reg[o][c] = credit_return[NUM_CLASSES*o + c];
        end
      load_heads(req_valid, req_dest, req_class);
      cycle++;
    endfunction

    // OUTPUTS OF THE CURRENT CYCLE: registers with a synchronous reset
    function logic [NUM_PORTS-1:0] gnt_valid();
      logic [NUM_PORTS-1:0] value;
      for (int i = 0; i < NUM_PORTS; i++)
        value[i] = gnt_valid_q[i];
      return value;
    endfunction

    function logic [NUM_PORTS*VC_BITS-1:0] gnt_vc();
      logic [NUM_PORTS*VC_BITS-1:0] value;
      for (int i = 0; i < NUM_PORTS; i++)
        value[VC_BITS*i +: VC_BITS] = gnt_valid_q[i] ? VC_BITS'(gnt_vc_q[i]) : '0;
      return value;
    endfunction

    function logic [NUM_PORTS-1:0] out_valid();
      logic [NUM_PORTS-1:0] value;
      for (int o = 0; o < NUM_PORTS; o++)
        value[o] = out_valid_q[o];
      return value;
    endfunction

    function logic [NUM_PORTS*CLASS_BITS-1:0] out_class();
      logic [NUM_PORTS*CLASS_BITS-1:0] value;
      for (int o = 0; o < NUM_PORTS; o++)
        value[CLASS_BITS*o +: CLASS_BITS] = out_valid_q[o] ? CLASS_BITS'(out_class_q[o]) : '0;
      return value;
    endfunction

    function flit_t out_flit(int o);
      return out_flit_q[o];
    endfunction

  endclass

endpackage
