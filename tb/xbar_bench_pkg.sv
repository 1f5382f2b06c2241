`timescale 1ns/1ps

package xbar_bench_pkg;

  import xbar_pkg::*;
  import xbar_ref_model_pkg::*;

  localparam int  HEADS              = NUM_PORTS * NUM_VCS;
  localparam int  OUTPUT_CLASSES     = NUM_PORTS * NUM_CLASSES;
  localparam int  QUEUE_BOUND        = 64;       // flits queued at one input under full load
  localparam int  CANDIDATE_LIMIT    = 256;
  localparam int  APB_TIMEOUT        = 64;       // pclk cycles in the access phase
  localparam int  CONTROL_WAIT_BOUND = 256;      // cycles from head to match, control class with credit
  localparam int  DRAIN_LIMIT        = 3000;
  localparam real PCLK_PERIOD        = 10.0;
  localparam real TEST_CLK_PERIOD    = 2.5;
  localparam int  RST_MIN_CYCLES     = 4;        // minimum lengths of rst_n (clk) and presetn (pclk)
  localparam int  PRESET_MIN_CYCLES  = 4;
  localparam int  OUT_FLIT_SETTLE    = 4;        // cycles after rst_n falls in which out_flit may still change
  localparam int  CREDIT_INIT_ACK_EDGES = 4;     // pclk edges after the core leaves reset that bound the CREDIT_INIT window
  localparam int  PRESET_SYNC_EDGES  = 3;        // clk edge after presetn changes at which the core's copy follows
  localparam int  PASSED_OVER_LIMIT  = 6;        // matches of a live head's input, output and class that may pass it over
  localparam real WATCHDOG_NS        = 400_000.0;
  localparam real NOT_YET            = 1.0e30;

  localparam int GEN_OFF     = 0;
  localparam int GEN_BACKLOG = 1;
  localparam int GEN_RATE    = 2;

  localparam int EV_WRITE  = 0;
  localparam int EV_PRESET = 1;

  typedef struct {
    logic [FLIT_BITS-1:0] data;
    int id;
    int source;
    int vc;
    int dest;
    int cls;
    int match_cycle;
    int credit_index;
    bit credited;
  } flit_record_t;

  typedef struct {
    int          kind;
    logic [11:0] addr;
    logic [31:0] data;
    real         t0;
    real         t1;
    bit          optional;
  } config_event_t;

  class xbar_bench;

    // RANDOM NUMBERS
    logic [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;

    function logic [63:0] rand64();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state;
    endfunction

    function int urand(int n);
      logic [63:0] value;
      value = rand64();
      if (n <= 1)
        return 0;
      return int'(value[62:0] % 63'(n));
    endfunction

    function bit chance(int per_1024);
      return urand(1024) < per_1024;
    endfunction

    function int pick_from_mask(int mask, int width);
      int choices [$];
      for (int k = 0; k < width; k++)
        if (mask[k])
          choices.push_back(k);
      return choices[urand(choices.size())];
    endfunction

    // RESULTS
    int    cyc           = 0;
    int    fail_count    = 0;
    string first_failure = "";
    string test_name     = "workload";
    bit    trace         = 0;

    function void fail(string message);
      fail_count++;
      if (fail_count == 1)
        first_failure = $sformatf("cycle %0d: %s", cyc, message);
      if (fail_count <= 30)
        $display("ERROR cycle %0d (%0t): %s", cyc, now, message);
    endfunction

    function void check(bit condition, string message);
      if (!condition)
        fail(message);
    endfunction

    // PORT MODEL STATE
    bit                   rst_n_next = 1'b0;
    bit                   rst_n_drive = 1'b0;
    flit_record_t         vc_queue [HEADS][$];
    bit                   drive_valid [NUM_PORTS][4];
    logic [FLIT_BITS-1:0] drive_data [NUM_PORTS][4];
    int                   last_grant [HEADS];
    int                   head_since [HEADS];
    int                   head_id [HEADS];
    logic [HEADS-1:0]     req_valid_d1 = '0;
    logic [HEADS-1:0]     req_valid_d2 = '0;
    logic [HEADS*PORT_BITS-1:0]  req_dest_d1  = '0;
    logic [HEADS*PORT_BITS-1:0]  req_dest_d2  = '0;
    logic [HEADS*CLASS_BITS-1:0] req_class_d1 = '0;
    logic [HEADS*CLASS_BITS-1:0] req_class_d2 = '0;
    bit                   served [HEADS];          // the core's served bits, rebuilt from the grants
    int                   passed_over [HEADS];
    int                   passed_over_max = 0;
    int                   next_id = 1;

    int gen_mode [NUM_PORTS];
    int gen_rate [NUM_PORTS];                      // per 1024 cycles
    int gen_vc_mask [NUM_PORTS];
    int gen_dest_mask [NUM_PORTS];
    int gen_class_mask [NUM_PORTS];
    int gen_backlog_depth = 2;
    int vc_dest [HEADS];                           // -1: random
    int vc_class [HEADS];                          // -1: random

    int drain_rate [OUTPUT_CLASSES];               // per 1024 cycles, 1024 is prompt
    int buffer_fill [OUTPUT_CLASSES];
    int credit_owed [OUTPUT_CLASSES];
    int credit_unused [OUTPUT_CLASSES];            // credits returned for places that no flit took
    int capacity [NUM_CLASSES];

    // SCOREBOARD AND CREDIT LEDGER
    flit_record_t expect_queue [OUTPUT_CLASSES][$];
    int           ledger_matches [OUTPUT_CLASSES];
    int           ledger_pulses [OUTPUT_CLASSES][$];

    // STATISTICS
    int delivered_total     = 0;
    int delivered_all       = 0;
    int released_count      = 0;
    int delivered_class [OUTPUT_CLASSES];
    int granted_head [HEADS];
    int grant_total         = 0;
    int queue_max           = 0;
    int control_wait_max    = 0;
    bit control_wait_check  = 0;
    int control_wait_from   = 0;
    bit queue_check         = 0;
    int log_input           = -1;
    int grant_log [$];
    int input_log [NUM_PORTS][$];                  // granted VCs since clear_statistics
    int output_log [NUM_PORTS][$];                 // delivered classes since clear_statistics
    int rst_fall_cycle      = -100;
    bit hold_check          = 0;
    bit previous_rst_low    = 0;
    logic [FLIT_BITS-1:0] previous_out_flit [NUM_PORTS];

    // MODEL CANDIDATES
    xbar_ref_model candidates [$];
    xbar_apb_model apb_shadow;
    config_event_t config_events [$];
    bit            model_dead = 0;
    int            candidate_max = 1;
    int            traced_candidates = 1;

    // clk-sampled read in progress
    bit          read_open = 0;
    real         read_t0 = 0.0;
    reg_decode_t read_reg;
    bit [255:0]  read_values = '0;

    // clk edges, for the presetn synchroniser
    real clk_period  = 1.0;
    real write_floor = 0.0;                        // no write loads in the core before this time

    // APB TRANSFER IN PROGRESS
    logic [11:0] xfer_addr    = '0;
    bit          xfer_write   = 0;
    logic [31:0] xfer_wdata   = '0;
    bit          xfer_error   = 0;
    int          xfer_event   = -1;
    real         xfer_t0      = 0.0;
    real         xfer_t1      = 0.0;
    bit          xfer_started = 0;
    int          pclk_edges   = 0;
    bit          deferred_open  = 0;
    int          deferred_cycle = 0;
    logic [11:0] deferred_addr  = '0;
    logic [31:0] deferred_data  = '0;

    // INPUTS FOR THE NEXT CYCLE
    logic [HEADS-1:0]               next_req_valid     = '0;
    logic [HEADS*PORT_BITS-1:0]     next_req_dest      = '0;
    logic [HEADS*CLASS_BITS-1:0]    next_req_class     = '0;
    logic [NUM_PORTS*FLIT_BITS-1:0] next_in_flit       = '0;
    logic [OUTPUT_CLASSES-1:0]      next_credit_return = '0;

    // SAMPLED SIGNALS OF THE ENDING CYCLE
    real                             now = 0.0;
    bit                              s_rst_n;
    logic [HEADS-1:0]                s_req_valid;
    logic [HEADS*PORT_BITS-1:0]      s_req_dest;
    logic [HEADS*CLASS_BITS-1:0]     s_req_class;
    logic [NUM_PORTS*FLIT_BITS-1:0]  s_in_flit;
    logic [OUTPUT_CLASSES-1:0]       s_credit_return;
    logic [NUM_PORTS-1:0]            s_gnt_valid;
    logic [NUM_PORTS*VC_BITS-1:0]    s_gnt_vc;
    logic [NUM_PORTS-1:0]            s_out_valid;
    logic [NUM_PORTS*CLASS_BITS-1:0] s_out_class;
    logic [NUM_PORTS*FLIT_BITS-1:0]  s_out_flit;

    function new();
      xbar_ref_model first;
      first = new();
      candidates.push_back(first);
      apb_shadow = new();
      for (int p = 0; p < NUM_PORTS; p++) begin
        gen_mode[p]       = GEN_OFF;
        gen_rate[p]       = 0;
        gen_vc_mask[p]    = 'hf;
        gen_dest_mask[p]  = 'hffff;
        gen_class_mask[p] = 'hf;
        previous_out_flit[p] = '0;
        for (int s = 0; s < 4; s++) begin
          drive_valid[p][s] = 0;
          drive_data[p][s]  = '0;
        end
      end
      for (int h = 0; h < HEADS; h++) begin
        last_grant[h]   = -100;
        served[h]       = 0;
        passed_over[h]  = 0;
        head_since[h]   = 0;
        head_id[h]      = 0;
        vc_dest[h]      = -1;
        vc_class[h]     = -1;
        granted_head[h] = 0;
      end
      for (int k = 0; k < OUTPUT_CLASSES; k++) begin
        drain_rate[k]      = 1024;
        buffer_fill[k]     = 0;
        credit_owed[k]     = 0;
        credit_unused[k]   = 0;
        ledger_matches[k]  = 0;
        delivered_class[k] = 0;
      end
      for (int c = 0; c < NUM_CLASSES; c++)
        capacity[c] = CREDIT_INIT_RESET;
    endfunction

    // FLITS
    function void push_flit(int source, int vc, int dest, int cls);
      flit_record_t record;
      for (int w = 0; w < FLIT_BITS / 64; w++)
        record.data[64*w +: 64] = rand64();
      record.id     = next_id;
      record.source = source;
      record.vc     = vc;
      record.dest   = dest;
      record.cls    = cls;
      record.match_cycle  = 0;
      record.credit_index = 0;
      record.credited     = 0;
      record.data[31:0]  = 32'(next_id);
      record.data[35:32] = 4'(dest);
      record.data[37:36] = 2'(cls);
      record.data[41:38] = 4'(source);
      record.data[43:42] = 2'(vc);
      next_id++;
      vc_queue[NUM_VCS*source + vc].push_back(record);
    endfunction

    function void push_random_flit(int source, int vc);
      int head;
      int dest;
      int cls;
      head = NUM_VCS * source + vc;
      dest = (vc_dest[head] >= 0) ? vc_dest[head] : pick_from_mask(gen_dest_mask[source], NUM_PORTS);
      cls  = (vc_class[head] >= 0) ? vc_class[head] : pick_from_mask(gen_class_mask[source], NUM_CLASSES);
      push_flit(source, vc, dest, cls);
    endfunction

    function int outstanding();
      int n = 0;
      for (int h = 0; h < HEADS; h++)
        n += vc_queue[h].size();
      for (int k = 0; k < OUTPUT_CLASSES; k++)
        n += expect_queue[k].size();
      return n;
    endfunction

    function string locate_flit(logic [FLIT_BITS-1:0] data);
      int id;
      id = int'(data[31:0]);
      for (int k = 0; k < OUTPUT_CLASSES; k++)
        foreach (expect_queue[k][n])
          if (expect_queue[k][n].id == id)
            return $sformatf("flit %0d from input %0d VC %0d is expected at output %0d class %0d, place %0d of %0d%s",
                             id, expect_queue[k][n].source, expect_queue[k][n].vc, k / 4, k % 4, n,
                             expect_queue[k].size(), (expect_queue[k][n].data == data) ? "" : ", payload differs");
      return $sformatf("flit tag %0d is not outstanding (lost payload, duplicate or a flit from before a reset)", id);
    endfunction

    // PORT RESET, TOGETHER WITH THE CORE
    function void reset_ports();
      for (int h = 0; h < HEADS; h++) begin
        vc_queue[h].delete();
        last_grant[h]  = -100;
        served[h]      = 0;
        passed_over[h] = 0;
      end
      for (int p = 0; p < NUM_PORTS; p++)
        for (int s = 0; s < 4; s++)
          drive_valid[p][s] = 0;
      for (int k = 0; k < OUTPUT_CLASSES; k++) begin
        expect_queue[k].delete();
        ledger_pulses[k].delete();
        ledger_matches[k] = 0;
        buffer_fill[k]    = 0;
        credit_owed[k]    = 0;
        credit_unused[k]  = 0;
      end
    endfunction

    // MODEL COMPARISON
    function string candidate_diff(xbar_ref_model model);
      logic [NUM_PORTS-1:0]            model_gnt_valid;
      logic [NUM_PORTS*VC_BITS-1:0]    model_gnt_vc;
      logic [NUM_PORTS-1:0]            model_out_valid;
      logic [NUM_PORTS*CLASS_BITS-1:0] model_out_class;
      if (model.error != "")
        return model.error;
      model_gnt_valid = model.gnt_valid();
      model_gnt_vc    = model.gnt_vc();
      model_out_valid = model.out_valid();
      model_out_class = model.out_class();
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (model_gnt_valid[p] != s_gnt_valid[p] || model_gnt_vc[VC_BITS*p +: VC_BITS] != s_gnt_vc[VC_BITS*p +: VC_BITS])
          return $sformatf("input %0d gnt_valid/gnt_vc: dut %0b/%0d, model %0b/%0d", p, s_gnt_valid[p],
                           s_gnt_vc[VC_BITS*p +: VC_BITS], model_gnt_valid[p], model_gnt_vc[VC_BITS*p +: VC_BITS]);
        if (model_out_valid[p] != s_out_valid[p] || model_out_class[CLASS_BITS*p +: CLASS_BITS] != s_out_class[CLASS_BITS*p +: CLASS_BITS])
          return $sformatf("output %0d out_valid/out_class: dut %0b/%0d, model %0b/%0d (model flit tag %0d)", p,
                           s_out_valid[p], s_out_class[CLASS_BITS*p +: CLASS_BITS], model_out_valid[p],
                           model_out_class[CLASS_BITS*p +: CLASS_BITS], model.out_flit(p)[31:0]);
        if (model_out_valid[p] && model.out_flit(p) != s_out_flit[FLIT_BITS*p +: FLIT_BITS])
          return $sformatf("output %0d out_flit: dut tag %0d, model tag %0d%s", p, s_out_flit[FLIT_BITS*p +: 32],
                           model.out_flit(p)[31:0],
                           (model.out_flit(p)[31:0] == s_out_flit[FLIT_BITS*p +: 32]) ? " (payload differs)" : "");
      end
      return "";
    endfunction

    function void compare_model();
      xbar_ref_model kept [$];
      string         first_diff;
      first_diff = "";
      foreach (candidates[k]) begin
        string diff;
        diff = candidate_diff(candidates[k]);
        if (diff == "")
          kept.push_back(candidates[k]);
        else if (first_diff == "")
          first_diff = diff;
      end
      if (kept.size() == 0) begin
        fail($sformatf("reference model mismatch (%0d candidate states): %s", candidates.size(), first_diff));
        model_dead = 1;
      end
      candidates = kept;
    endfunction

    function void apply_event(xbar_ref_model model, config_event_t event_item);
      if (event_item.kind == EV_PRESET)
        model.config_reset();
      else
        model.config_write(event_item.addr, event_item.data);
    endfunction

    // A configuration change loads in the core at an edge inside its window; every edge is tried
    function void apply_events();
      xbar_ref_model work [$];
      xbar_ref_model result [$];
      work = candidates;
      while (work.size() > 0) begin
        xbar_ref_model model;
        int            j;
        model = work.pop_front();
        j = model.events_applied;
        if (j >= config_events.size() || now <= config_events[j].t0) begin
          result.push_back(model);
          continue;
        end
        if (config_events[j].optional && j + 1 < config_events.size() && now > config_events[j + 1].t0) begin
          xbar_ref_model skipped;
          skipped = model.clone();
          skipped.events_applied++;
          work.push_back(skipped);
        end
        if (now < config_events[j].t1) begin
          xbar_ref_model applied;
          applied = model.clone();
          apply_event(applied, config_events[j]);
          applied.events_applied++;
          work.push_back(applied);
          result.push_back(model);
        end
      end
      candidates = result;
    endfunction

    function void merge_candidates();
      xbar_ref_model kept [$];
      if (candidates.size() < 2)
        return;
      foreach (candidates[k]) begin
        bit duplicate;
        duplicate = 0;
        foreach (kept[j])
          if (!duplicate && kept[j].same(candidates[k])) begin
            kept[j].read_seen |= candidates[k].read_seen;
            duplicate = 1;
          end
        if (!duplicate)
          kept.push_back(candidates[k]);
      end
      candidates = kept;
    endfunction

    // Each reset latency that the specification allows is a candidate
    function void step_models();
      xbar_ref_model branched [$];
      foreach (candidates[k]) begin
        if (s_rst_n && candidates[k].core_rst && candidates[k].release_cycles == 0)
          for (int latency = 1; latency <= RESET_EXIT_EDGES; latency++) begin
            xbar_ref_model copy;
            copy = candidates[k].clone();
            copy.exit_latency = latency;
            branched.push_back(copy);
          end
        else if (!s_rst_n && !candidates[k].core_rst && candidates[k].fall_cycles == 0)
          for (int latency = 1; latency < RESET_ENTRY_EDGES; latency++) begin
            xbar_ref_model copy;
            copy = candidates[k].clone();
            copy.entry_latency = latency;
            branched.push_back(copy);
          end
        else
          branched.push_back(candidates[k]);
      end
      candidates = branched;
      foreach (candidates[k])
        candidates[k].step(s_rst_n, s_req_valid, s_req_dest, s_req_class, s_in_flit, s_credit_return);
      apply_events();
      merge_candidates();
      if (candidates.size() == 0) begin
        fail("no reference model state is left after a configuration deadline");
        model_dead = 1;
      end
      if (candidates.size() > candidate_max)
        candidate_max = candidates.size();
      if (candidates.size() > CANDIDATE_LIMIT) begin
        fail($sformatf("%0d reference model states are open at once", candidates.size()));
        model_dead = 1;
      end
    endfunction

    function void collect_reads();
      if (!read_open || model_dead || now <= read_t0)
        return;
      foreach (candidates[k]) begin
        xbar_ref_model model;
        int            o;
        model = candidates[k];
        o     = read_reg.index;
        case (read_reg.kind)
          REG_STATUS:
            model.read_seen[int'(model.reset_seen())] = 1;
          REG_CREDIT_COUNT:
            model.read_seen[model.count_read(o / 4, o % 4) & 255] = 1;
          REG_SKID_STATUS:
            if (model.reset_seen())
              model.read_seen[0] = 1;
            else begin
              model.read_seen[model.skid_occupied(o) + 16 * model.waiting(o)] = 1;
              model.read_seen[model.skid_occupied(o) + 16 * model.uncredited_known(o)] = 1;
            end
          default: ;
        endcase
        read_values |= model.read_seen;
      end
    endfunction

    // VC CHOICE AND THE BOUND ON PASSED-OVER HEADS
    // The heads of the match, in cycle A, were sampled in cycle A-1; a grant
    // seen in cycle A+1 ends this cycle. Call before last_grant takes the grant.
    function bit contends(int i, int w, int dest, int cls);
      int h;
      h = NUM_VCS * i + w;
      return req_valid_d2[h] && cyc - last_grant[h] > 2
          && int'(req_dest_d2[PORT_BITS*h +: PORT_BITS]) == dest
          && int'(req_class_d2[CLASS_BITS*h +: CLASS_BITS]) == cls;
    endfunction

    // VC that the served bits pick among the VCs of input i in mask
    function int served_pick(int i, int mask);
      for (int w = 0; w < NUM_VCS; w++)
        if (mask[w] && !served[NUM_VCS*i + w])
          return w;
      for (int w = 0; w < NUM_VCS; w++)
        if (mask[w])
          return w;
      return -1;
    endfunction

    function void check_served(int i, int v);
      int dest;
      int cls;
      int mask;
      int expected;
      bit all_served;
      dest = int'(req_dest_d2[PORT_BITS*(NUM_VCS*i + v) +: PORT_BITS]);
      cls  = int'(req_class_d2[CLASS_BITS*(NUM_VCS*i + v) +: CLASS_BITS]);
      mask = 0;
      all_served = 1;
      for (int w = 0; w < NUM_VCS; w++)
        if (contends(i, w, dest, cls)) begin
          mask[w] = 1;
          if (!served[NUM_VCS*i + w])
            all_served = 0;
        end
      if (!mask[v])
        return;
      expected = served_pick(i, mask);
      check(v == expected, $sformatf("input %0d granted VC %0d for output %0d class %0d, the served bits pick VC %0d",
                                     i, v, dest, cls, expected));
      for (int w = 0; w < NUM_VCS; w++) begin
        int h;
        h = NUM_VCS * i + w;
        if (w == v) begin
          served[h]      = 1;
          passed_over[h] = 0;
        end
        else if (mask[w]) begin
          if (all_served)
            served[h] = 0;
          passed_over[h]++;
          if (passed_over[h] > passed_over_max)
            passed_over_max = passed_over[h];
          check(passed_over[h] <= PASSED_OVER_LIMIT,
                $sformatf("input %0d VC %0d passed over by match %0d of output %0d class %0d while its head is live",
                          i, w, passed_over[h], dest, cls));
        end
      end
    endfunction

    // GRANTS SEEN AT THE INPUT PORTS
    function void monitor_grants();
      for (int i = 0; i < NUM_PORTS; i++) begin
        int           v;
        int           head;
        int           key;
        int           waiting_class;
        int           waiting_output;
        flit_record_t record;
        v = int'(s_gnt_vc[VC_BITS*i +: VC_BITS]);
        if (!s_gnt_valid[i]) begin
          check(v == 0, $sformatf("gnt_vc of input %0d is %0d while gnt_valid is low", i, v));
          continue;
        end
        head = NUM_VCS * i + v;
        check_served(i, v);
        if (cyc - last_grant[head] < 3)
          fail($sformatf("input %0d VC %0d granted in cycles %0d and %0d", i, v, last_grant[head], cyc));
        last_grant[head] = cyc;
        if (!req_valid_d2[head] || vc_queue[head].size() == 0) begin
          fail($sformatf("input %0d VC %0d granted with no head", i, v));
          continue;
        end
        record = vc_queue[head].pop_front();
        record.match_cycle = cyc - 1;
        granted_head[head]++;
        grant_total++;
        if (i == log_input)
          grant_log.push_back(v);
        input_log[i].push_back(v);
        if (record.cls == 0 && control_wait_check) begin
          int wait_cycles;
          wait_cycles = record.match_cycle - ((head_since[head] > control_wait_from) ? head_since[head] : control_wait_from);
          if (wait_cycles > control_wait_max)
            control_wait_max = wait_cycles;
          check(wait_cycles <= CONTROL_WAIT_BOUND,
                $sformatf("control flit %0d waited %0d cycles for its match", record.id, wait_cycles));
        end

        // credit of the match, by the order of returned pulses
        key = NUM_CLASSES * record.dest + record.cls;
        record.credit_index = ledger_matches[key] - capacity[record.cls];
        ledger_matches[key]++;
        record.credited = record.credit_index < 0
                       || (record.credit_index < ledger_pulses[key].size()
                           && ledger_pulses[key][record.credit_index] <= record.match_cycle);
        expect_queue[key].push_back(record);
        if (!record.credited) begin
          waiting_output = 0;
          for (int c = 0; c < NUM_CLASSES; c++) begin
            int k2;
            k2 = NUM_CLASSES * record.dest + c;
            waiting_class = 0;
            foreach (expect_queue[k2][n])
              if (!expect_queue[k2][n].credited && expect_queue[k2][n].credit_index >= ledger_pulses[k2].size())
                waiting_class++;
            check(waiting_class <= 1, $sformatf("output %0d class %0d has %0d flits without credit", record.dest, c, waiting_class));
            waiting_output += waiting_class;
          end
          check(waiting_output <= SKID_DEPTH,
                $sformatf("output %0d has %0d flits without credit, skid depth %0d", record.dest, waiting_output, SKID_DEPTH));
        end

        drive_valid[i][(cyc + 2) % 4] = 1;
        drive_data[i][(cyc + 2) % 4]  = record.data;
        if (trace)
          $display("TRACE %0d grant input %0d VC %0d flit %0d to output %0d class %0d%s", cyc, i, v, record.id,
                   record.dest, record.cls, record.credited ? "" : " without credit");
      end
    endfunction

    // FLITS SEEN AT THE OUTPUT PORTS
    function void deliver(int o, int c, logic [FLIT_BITS-1:0] data);
      int           key;
      flit_record_t record;
      key = NUM_CLASSES * o + c;
      delivered_total++;
      delivered_all++;
      delivered_class[key]++;
      output_log[o].push_back(c);
      buffer_fill[key]++;
      check(buffer_fill[key] <= capacity[c] + credit_unused[key],
            $sformatf("output %0d class %0d buffer overflows (%0d places): flit without credit", o, c,
                      capacity[c] + credit_unused[key]));
      if (expect_queue[key].size() == 0 || expect_queue[key][0].data != data) begin
        fail($sformatf("output %0d class %0d delivered an unexpected flit: %s", o, c, locate_flit(data)));
        return;
      end
      record = expect_queue[key].pop_front();
      if (trace)
        $display("TRACE %0d output %0d class %0d flit %0d", cyc, o, c, record.id);
      if (record.credited) begin
        check(cyc >= record.match_cycle + 5 && cyc <= record.match_cycle + 5 + SKID_DEPTH,
              $sformatf("flit %0d with credit, matched in cycle %0d, left output %0d in cycle %0d",
                        record.id, record.match_cycle, o, cyc));
      end
      else if (record.credit_index >= ledger_pulses[key].size())
        fail($sformatf("flit %0d left output %0d class %0d before its credit returned", record.id, o, c));
      else begin
        int pulse;
        released_count++;
        pulse = ledger_pulses[key][record.credit_index];
        check(cyc >= pulse + 5 && cyc <= pulse + 4 + SKID_DEPTH,
              $sformatf("flit %0d released in cycle %0d, its credit returned in cycle %0d (output %0d class %0d)",
                        record.id, cyc, pulse, o, c));
      end
    endfunction

    function void monitor_outputs();
      for (int o = 0; o < NUM_PORTS; o++) begin
        logic [FLIT_BITS-1:0] data;
        int                   c;
        data = s_out_flit[FLIT_BITS*o +: FLIT_BITS];
        c    = int'(s_out_class[CLASS_BITS*o +: CLASS_BITS]);
        if (s_out_valid[o])
          deliver(o, c, data);
      end
    endfunction

    // Checked in every cycle, reset included
    function void monitor_hold();
      for (int o = 0; o < NUM_PORTS; o++) begin
        logic [FLIT_BITS-1:0] data;
        int                   c;
        data = s_out_flit[FLIT_BITS*o +: FLIT_BITS];
        c    = int'(s_out_class[CLASS_BITS*o +: CLASS_BITS]);
        if (!s_out_valid[o]) begin
          check(c == 0, $sformatf("out_class of output %0d is %0d while out_valid is low", o, c));
          // commands already registered in the tiles may still load an output register as rst_n falls
          if (hold_check && cyc > rst_fall_cycle + OUT_FLIT_SETTLE)
            check(data === previous_out_flit[o], $sformatf("out_flit of output %0d changed while out_valid is low", o));
        end
        previous_out_flit[o] = data;
      end
    endfunction

    // Credits for places that no flit took, within the bound on returned credits
    function void return_unused(int o, int c, int n);
      int key;
      key = NUM_CLASSES * o + c;
      check(credit_unused[key] + n <= capacity[c],
            $sformatf("output %0d class %0d asked to return %0d credits beyond its flits, CREDIT_INIT %0d",
                      o, c, credit_unused[key] + n, capacity[c]));
      credit_unused[key] += n;
      credit_owed[key]   += n;
    endfunction

    // NEXT CYCLE AT THE PORTS
    function void drive_ports();
      logic [HEADS-1:0]               next_valid;
      logic [HEADS*PORT_BITS-1:0]     next_dest;
      logic [HEADS*CLASS_BITS-1:0]    next_class;
      logic [NUM_PORTS*FLIT_BITS-1:0] next_flit;
      logic [OUTPUT_CLASSES-1:0]      next_credit;
      int                             slot;

      next_credit = '0;
      if (!rst_n_next) begin
        reset_ports();
        next_valid = '0;
      end
      else begin
        if (!s_rst_n)
          for (int c = 0; c < NUM_CLASSES; c++)
            capacity[c] = int'(apb_shadow.credit_init[c]);

        // output buffers free places and return credits
        for (int k = 0; k < OUTPUT_CLASSES; k++) begin
          if (buffer_fill[k] > 0 && chance(drain_rate[k])) begin
            buffer_fill[k]--;
            credit_owed[k]++;
          end
          if (credit_owed[k] > 0) begin
            credit_owed[k]--;
            next_credit[k] = 1;
            ledger_pulses[k].push_back(cyc + 1);
          end
        end

        // sources
        for (int i = 0; i < NUM_PORTS; i++) begin
          int queued;
          case (gen_mode[i])
            GEN_BACKLOG:
              for (int v = 0; v < NUM_VCS; v++)
                if (gen_vc_mask[i][v])
                  while (vc_queue[NUM_VCS*i + v].size() < gen_backlog_depth)
                    push_random_flit(i, v);
            GEN_RATE:
              if (chance(gen_rate[i]))
                push_random_flit(i, pick_from_mask(gen_vc_mask[i], NUM_VCS));
            default: ;
          endcase
          queued = 0;
          for (int v = 0; v < NUM_VCS; v++)
            queued += vc_queue[NUM_VCS*i + v].size();
          if (queued > queue_max && gen_mode[i] == GEN_RATE)
            queue_max = queued;
          if (queue_check && gen_mode[i] == GEN_RATE)
            check(queued <= QUEUE_BOUND, $sformatf("input %0d holds %0d queued flits at full load", i, queued));
        end

        for (int h = 0; h < HEADS; h++)
          next_valid[h] = vc_queue[h].size() > 0;
      end

      // heads, with random values on empty VCs
      for (int h = 0; h < HEADS; h++) begin
        logic [63:0] noise;
        noise = rand64();
        if (next_valid[h]) begin
          next_dest[PORT_BITS*h +: PORT_BITS]    = PORT_BITS'(vc_queue[h][0].dest);
          next_class[CLASS_BITS*h +: CLASS_BITS] = CLASS_BITS'(vc_queue[h][0].cls);
          if (head_id[h] != vc_queue[h][0].id) begin
            head_id[h]    = vc_queue[h][0].id;
            head_since[h] = cyc + 1;
          end
        end
        else begin
          next_dest[PORT_BITS*h +: PORT_BITS]    = noise[3:0];
          next_class[CLASS_BITS*h +: CLASS_BITS] = noise[5:4];
          head_id[h] = 0;
        end
      end

      // granted flits in A+3, random data in every other cycle
      slot = (cyc + 1) % 4;
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (rst_n_next && drive_valid[i][slot])
          next_flit[FLIT_BITS*i +: FLIT_BITS] = drive_data[i][slot];
        else
          for (int w = 0; w < FLIT_BITS / 64; w++)
            next_flit[FLIT_BITS*i + 64*w +: 64] = rand64();
        drive_valid[i][slot] = 0;
      end

      next_req_valid     = next_valid;
      next_req_dest      = next_dest;
      next_req_class     = next_class;
      next_in_flit       = next_flit;
      next_credit_return = next_credit;
    endfunction


    // EVERY CLK EDGE: the arguments are the values of the ending cycle
    // DUT outputs in the middle of the cycle
    function void sample_outputs(logic [NUM_PORTS-1:0] gnt_valid,
                                 logic [NUM_PORTS*VC_BITS-1:0] gnt_vc,
                                 logic [NUM_PORTS-1:0] out_valid,
                                 logic [NUM_PORTS*CLASS_BITS-1:0] out_class,
                                 logic [NUM_PORTS*FLIT_BITS-1:0] out_flit);
      s_gnt_valid = gnt_valid;
      s_gnt_vc    = gnt_vc;
      s_out_valid = out_valid;
      s_out_class = out_class;
      s_out_flit  = out_flit;
    endfunction

    function void clock_edge(real time_now,
                             bit rst_n,
                             logic [HEADS-1:0] req_valid,
                             logic [HEADS*PORT_BITS-1:0] req_dest,
                             logic [HEADS*CLASS_BITS-1:0] req_class,
                             logic [NUM_PORTS*FLIT_BITS-1:0] in_flit,
                             logic [OUTPUT_CLASSES-1:0] credit_return);
      cyc++;
      now             = time_now;
      s_rst_n         = rst_n;
      s_req_valid     = req_valid;
      s_req_dest      = req_dest;
      s_req_class     = req_class;
      s_in_flit       = in_flit;
      s_credit_return = credit_return;
      rst_n_drive     = rst_n_next;

      if (!s_rst_n && !previous_rst_low)
        rst_fall_cycle = cyc;
      previous_rst_low = !s_rst_n;
      if (s_rst_n && cyc > 2)
        hold_check = 1;

      if (cyc > 2 && !model_dead)
        compare_model();
      collect_reads();
      if (!model_dead)
        step_models();
      collect_reads();
      if (deferred_open && cyc >= deferred_cycle)
        close_deferred_read();
      if (trace && candidates.size() != traced_candidates)
        $display("TRACE %0d %0d model states, %0d configuration events", cyc, candidates.size(), config_events.size());
      traced_candidates = candidates.size();

      if (cyc > 2)
        monitor_hold();
      // the port rows are in reset with the core and ignore its outputs
      if (cyc > 2 && s_rst_n) begin
        monitor_grants();
        monitor_outputs();
      end
      drive_ports();
      req_valid_d2 = req_valid_d1;
      req_valid_d1 = s_req_valid;
      req_dest_d2  = req_dest_d1;
      req_dest_d1  = s_req_dest;
      req_class_d2 = req_class_d1;
      req_class_d1 = s_req_class;
    endfunction

    // APB TRANSFERS
    function bit config_changes(reg_decode_t decoded, logic [31:0] data);
      case (decoded.kind)
        REG_CTRL:        return data[0] != apb_shadow.ctrl[0];
        REG_CREDIT_INIT: return data[5:0] != apb_shadow.credit_init[decoded.index][5:0];
        REG_WRR_WEIGHT:  return data[11:0] != apb_shadow.wrr_weight[decoded.index][11:0];
        default:         return 0;
      endcase
    endfunction

    function bit clk_sampled(reg_kind_t kind);
      return kind == REG_STATUS || kind == REG_CREDIT_COUNT || kind == REG_SKID_STATUS;
    endfunction

    function void apb_start(logic [11:0] addr, bit write, logic [31:0] wdata, real time_now);
      reg_decode_t decoded;
      close_deferred_read();
      decoded          = decode_address(addr);
      xfer_addr        = addr;
      xfer_write       = write;
      xfer_wdata       = wdata;
      xfer_error       = apb_shadow.expect_error(addr, write);
      xfer_event       = -1;
      xfer_t0          = time_now;
      xfer_started     = 1;
      if (write && !xfer_error && config_changes(decoded, wdata)) begin
        config_events.push_back('{EV_WRITE, addr, wdata, (time_now > write_floor) ? time_now : write_floor, NOT_YET, 1'b0});
        xfer_event = config_events.size() - 1;
      end
      if (!write && clk_sampled(decoded.kind)) begin
        read_reg    = decoded;
        read_values = '0;
        foreach (candidates[k])
          candidates[k].read_seen = '0;
        read_t0     = time_now;
        read_open   = 1;
      end
    endfunction

    // done is clear for a transfer that presetn cut short or that timed out
    function void apb_end(real time_now, bit done, bit timed_out, int edges, logic [31:0] rdata, bit slverr);
      logic [31:0] expected;
      xfer_t1   = time_now;
      read_open = 0;
      if (timed_out)
        fail($sformatf("APB transfer to 0x%03h did not complete in %0d cycles", xfer_addr, APB_TIMEOUT));
      if (!done)
        return;
      if (xfer_event >= 0)
        config_events[xfer_event].t1 = time_now;
      check(edges >= 2, $sformatf("APB transfer to 0x%03h took fewer than three cycles", xfer_addr));
      check(slverr == xfer_error, $sformatf("APB %s of 0x%03h: pslverr %0b, expected %0b",
                                            xfer_write ? "write" : "read", xfer_addr, slverr, xfer_error));
      if (xfer_write) begin
        if (!xfer_error)
          apb_shadow.write(xfer_addr, xfer_wdata);
      end
      else if (apb_shadow.read_static(xfer_addr, expected))
        check(rdata == expected, $sformatf("APB read of 0x%03h: 0x%08h, expected 0x%08h", xfer_addr, rdata, expected));
      else if (read_reg.kind == REG_SKID_STATUS) begin
        // the top level's skid state runs two cycles ahead of the tiles, so the window is kept open
        deferred_open  = 1;
        deferred_cycle = cyc + 3;
        deferred_addr  = xfer_addr;
        deferred_data  = rdata;
        read_open      = 1;
      end
      else
        check_read_value(xfer_addr, rdata);
    endfunction

    // A read also drops the model states that never held its value
    function void check_read_value(logic [11:0] addr, logic [31:0] rdata);
      xbar_ref_model kept [$];
      if (model_dead)
        return;
      check(rdata[31:8] == 0 && read_values[rdata[7:0]] == 1,
            $sformatf("APB read of 0x%03h: 0x%08h is no value that the core held during the read (%0d values seen)",
                      addr, rdata, $countones(read_values)));
      foreach (candidates[k])
        if (rdata[31:8] == 0 && candidates[k].read_seen[rdata[7:0]])
          kept.push_back(candidates[k]);
      if (kept.size() > 0)
        candidates = kept;
    endfunction

    function void close_deferred_read();
      if (!deferred_open)
        return;
      deferred_open = 0;
      read_open     = 0;
      check_read_value(deferred_addr, deferred_data);
    endfunction

    // A slave with registered outputs needs the next pclk edge to clear them after presetn falls
    function void apb_monitor(bit presetn, bit presetn_at_edge, bit psel, bit penable, bit pwrite, bit pready,
                              logic [31:0] prdata);
      pclk_edges++;
      if (pclk_edges <= 2 || (presetn_at_edge && !presetn))
        return;
      if (!presetn)
        check(!pready, "apb_pready high while presetn is low");
      else if (!(psel && penable && pready && !pwrite))
        check(prdata == 32'h0, $sformatf("apb_prdata is 0x%08h outside a read response", prdata));
    endfunction

    // Times just before the earliest and just after the latest clk edge at
    // which the synchroniser passes a change of presetn at time_now: the
    // third rising edge after it, or also the second where it meets an edge,
    // since the first flop may then sample either value. now is the last edge
    // that the bench has taken, which may be time_now itself.
    function void sync_window(real time_now, output real earliest, output real latest);
      int  ahead;
      real next_edge;
      ahead     = int'($ceil((time_now - now) / clk_period - 0.001));
      next_edge = now + ahead * clk_period;
      latest    = next_edge + (PRESET_SYNC_EDGES - 1) * clk_period + clk_period / 2.0;
      if (next_edge - time_now < 0.001)
        earliest = next_edge + (PRESET_SYNC_EDGES - 2) * clk_period - clk_period / 2.0;
      else
        earliest = next_edge + (PRESET_SYNC_EDGES - 1) * clk_period - clk_period / 2.0;
    endfunction

    // Writes still in flight may be lost
    function void preset_asserted(real time_now);
      real earliest;
      real latest;
      apb_shadow.reset();
      foreach (config_events[k])
        if (config_events[k].t1 >= NOT_YET)
          config_events[k].optional = 1;
      sync_window(time_now, earliest, latest);
      config_events.push_back('{EV_PRESET, 12'h0, 32'h0, earliest, latest, 1'b0});
    endfunction

    function void preset_released(real time_now);
      real latest;
      sync_window(time_now, write_floor, latest);
    endfunction

    // KNOBS
    function void traffic(int mode, int rate, logic [3:0] vc_mask, logic [15:0] dest_mask, logic [3:0] class_mask);
      for (int i = 0; i < NUM_PORTS; i++) begin
        gen_mode[i]       = mode;
        gen_rate[i]       = rate;
        gen_vc_mask[i]    = int'(vc_mask);
        gen_dest_mask[i]  = int'(dest_mask);
        gen_class_mask[i] = int'(class_mask);
      end
      for (int h = 0; h < HEADS; h++) begin
        vc_dest[h]  = -1;
        vc_class[h] = -1;
      end
    endfunction

    function void traffic_off();
      for (int i = 0; i < NUM_PORTS; i++)
        gen_mode[i] = GEN_OFF;
    endfunction

    function void credits(int low, int high);
      for (int k = 0; k < OUTPUT_CLASSES; k++)
        drain_rate[k] = low + urand(high - low + 1);
    endfunction

    function void clear_statistics();
      delivered_total = 0;
      grant_total     = 0;
      for (int k = 0; k < OUTPUT_CLASSES; k++)
        delivered_class[k] = 0;
      for (int h = 0; h < HEADS; h++)
        granted_head[h] = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        input_log[p].delete();
        output_log[p].delete();
      end
    endfunction

    function int queued_heads();
      int n = 0;
      for (int h = 0; h < HEADS; h++)
        n += vc_queue[h].size();
      return n;
    endfunction

    function int delivered(int o, int c);
      return delivered_class[NUM_CLASSES * o + c];
    endfunction

    function int expected_flits(int o, int c);
      return expect_queue[NUM_CLASSES * o + c].size();
    endfunction

  endclass

endpackage
