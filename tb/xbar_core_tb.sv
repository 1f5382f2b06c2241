`timescale 1ns/1ps

module xbar_core_tb;

  import xbar_pkg::*;
  import xbar_ref_model_pkg::*;

  import xbar_bench_pkg::*;

  localparam real DRIVE_SKEW     = 0.1;
  localparam real PCLK_START     = 3.3;          // first rising edge of pclk
  localparam real TEST_CLK_FIRST = 0.7;          // first rising edge of test_clk

  // CREDIT_INIT window sweep: the write opens at a fixed pclk edge, and rst_n
  // rises from 16 clk cycles before it to past its acknowledge
  localparam int WINDOW_WRITE_EDGE     = 3;
  localparam int WINDOW_FIRST_LEAD     = 14;
  localparam int WINDOW_SWEEP_STEP     = 3;
  localparam int WINDOW_ROUNDS         = 21;
  localparam int WINDOW_TRAFFIC_CYCLES = 80;

  // presetn sweep across the counts' last load: presetn falls lead edges before it
  localparam int PRESET_FIRST_LEAD = -3;
  localparam int PRESET_LAST_LEAD  = 8;
  localparam int PRESET_RST_HOLD   = 14;         // clk cycles of rst_n, longer than the largest lead

  // CLOCKS
  real  clk_period = 1.0;
  logic clk        = 1'b0;
  logic pclk       = 1'b0;
  logic test_clk   = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    bench.clk_period = clk_period;
    bench.now        = -clk_period / 2.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk and test_clk are offset so that no edge meets a clk edge
  initial begin
    #(PCLK_START);
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD / 2.0);
    end
  end

  initial begin
    #(TEST_CLK_FIRST);
    forever begin
      test_clk = ~test_clk;
      #(TEST_CLK_PERIOD / 2.0);
    end
  end

  // POWER-UP RESET
  // Both resets fall just after time zero, so the reset synchronisers clear
  // on an edge whatever state the flops power up in.
  initial begin
    #0.05;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  // DUT
  logic                              rst_n         = 1'b1;
  logic                              presetn       = 1'b1;
  logic                              test_mode     = 1'b0;
  logic                              scan_en       = 1'b0;
  logic [SCAN_CHAINS-1:0]            scan_in       = '0;
  logic [NUM_PORTS*FLIT_BITS-1:0]    in_flit       = '0;
  logic [HEADS-1:0]                  req_valid     = '0;
  logic [HEADS*PORT_BITS-1:0]        req_dest      = '0;
  logic [HEADS*CLASS_BITS-1:0]       req_class     = '0;
  logic [OUTPUT_CLASSES-1:0]         credit_return = '0;
  logic                              apb_psel      = 1'b0;
  logic                              apb_penable   = 1'b0;
  logic                              apb_pwrite    = 1'b0;
  logic [11:0]                       apb_paddr     = '0;
  logic [31:0]                       apb_pwdata    = '0;
  wire  [31:0]                       apb_prdata;
  wire                               apb_pready;
  wire                               apb_pslverr;
  wire  [NUM_PORTS*FLIT_BITS-1:0]    out_flit;
  wire  [NUM_PORTS-1:0]              out_valid;
  wire  [NUM_PORTS*CLASS_BITS-1:0]   out_class;
  wire  [NUM_PORTS-1:0]              gnt_valid;
  wire  [NUM_PORTS*VC_BITS-1:0]      gnt_vc;
  wire  [SCAN_CHAINS-1:0]            scan_out;

  xbar_core dut (
    .clk           (clk),
    .pclk          (pclk),
    .test_clk      (test_clk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .test_mode     (test_mode),
    .in_flit       (in_flit),
    .out_flit      (out_flit),
    .out_valid     (out_valid),
    .out_class     (out_class),
    .req_valid     (req_valid),
    .req_dest      (req_dest),
    .req_class     (req_class),
    .gnt_valid     (gnt_valid),
    .gnt_vc        (gnt_vc),
    .credit_return (credit_return),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );


  // BENCH
  xbar_bench bench = new();

  // The test-mode run drives the ports itself, because the core then runs on
  // the shift phases and the model, which steps on clk, cannot follow it.
  bit port_model_on = 1'b1;

  // Inputs change DRIVE_SKEW after the edge and outputs are sampled mid-cycle, so nothing races an edge
  always @(negedge clk)
    bench.sample_outputs(gnt_valid, gnt_vc, out_valid, out_class, out_flit);

  always @(posedge clk) begin
    if (port_model_on)
      bench.clock_edge($realtime, rst_n, req_valid, req_dest, req_class, in_flit, credit_return);
    else begin
      bench.cyc++;
      bench.now = $realtime;
    end
  end

  always @(posedge clk) begin
    if (port_model_on) begin
      #(DRIVE_SKEW);
      rst_n         = bench.rst_n_drive;
      req_valid     = bench.next_req_valid;
      req_dest      = bench.next_req_dest;
      req_class     = bench.next_req_class;
      in_flit       = bench.next_in_flit;
      credit_return = bench.next_credit_return;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog expired at %0t in test %s", $realtime, bench.test_name);
    $fatal(1, "watchdog");
  end

  // APB MASTER
  // Call at a rising edge of pclk; returns just after the edge that ends the transfer
  task automatic apb_transfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit done);
    int  edges;
    bit  timed_out;
    bit  ready;
    real ready_time;
    #(DRIVE_SKEW);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = addr;
    apb_pwrite  = write;
    apb_pwdata  = wdata;
    bench.apb_start(addr, write, wdata, $realtime);
    edges      = 0;
    timed_out  = 0;
    ready      = 0;
    ready_time = $realtime;
    rdata      = '0;
    slverr     = 0;
    @(posedge pclk);
    #(DRIVE_SKEW);
    if (presetn)
      apb_penable = 1'b1;
    while (presetn) begin
      @(negedge pclk);
      if (!presetn)
        break;
      edges++;
      if (apb_pready) begin
        ready      = 1;
        ready_time = $realtime;
        rdata      = apb_prdata;
        slverr     = apb_pslverr;
        break;
      end
      if (edges > APB_TIMEOUT) begin
        timed_out = 1;
        break;
      end
    end
    @(posedge pclk);
    #(DRIVE_SKEW);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    done = ready && presetn;
    bench.apb_end(ready_time, done, timed_out, edges, rdata, slverr);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
    @(posedge pclk);
    apb_transfer(addr, 1, data, rdata, slverr, done);
    bench.check(done, $sformatf("APB write of 0x%03h did not complete", addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit slverr;
    bit done;
    @(posedge pclk);
    apb_transfer(addr, 0, 32'h0, rdata, slverr, done);
    bench.check(done, $sformatf("APB read of 0x%03h did not complete", addr));
  endtask

  task automatic apb_check(input logic [11:0] addr);
    logic [31:0] rdata;
    apb_read(addr, rdata);
  endtask

  bit presetn_at_edge = 1'b0;

  always @(posedge pclk)
    presetn_at_edge <= presetn;


  always @(negedge presetn)
    bench.preset_asserted($realtime);

  always @(posedge presetn)
    bench.preset_released($realtime);

  // SEQUENCE HELPERS
  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  // Waits until the configuration changes in flight have one reading left in the model
  task automatic wait_settled(input int limit);
    int waited;
    waited = 0;
    while (bench.candidates.size() > 1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic core_reset(input int n);
    @(negedge clk);
    bench.rst_n_next = 0;
    repeat (n) @(negedge clk);
    bench.rst_n_next = 1;
  endtask

  // Asserts presetn after a delay, holds it for its minimum length and returns at the releasing pclk edge
  task automatic apb_reset(input real delay);
    #(delay);
    presetn     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (PRESET_MIN_CYCLES) @(posedge pclk);
    #(DRIVE_SKEW);
    presetn = 1'b1;
  endtask

  task automatic power_on();
    repeat (PRESET_MIN_CYCLES) @(posedge pclk);
    #(DRIVE_SKEW);
    presetn = 1'b1;
    wait_cycles(20);
    bench.rst_n_next = 1;
    wait_cycles(10);
  endtask

  // CREDIT_INIT written while rst_n is low, rst_n released right after the last write
  task automatic reset_with_credit_init(input int value0, input int value1, input int value2, input int value3);
    int values [4];
    values = '{value0, value1, value2, value3};
    @(negedge clk);
    bench.rst_n_next = 0;
    for (int c = 0; c < NUM_CLASSES; c++)
      apb_write(ADDR_CREDIT_INIT + 12'(4 * c), 32'(values[c]));
    bench.rst_n_next = 1;
    wait_cycles(4);
  endtask

  // An access of the given kind opens in the first pclk cycle after rst_n rises
  task automatic access_after_release(input int kind);
    logic [11:0] addr;
    bit          write;
    logic [31:0] data;
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
    write = 0;
    data  = 32'h0;
    case (kind % 4)
      0: addr = ADDR_CREDIT_COUNT + 12'(4 * bench.urand(OUTPUT_CLASSES));
      1: addr = ADDR_STATUS;
      2: begin
        addr  = ADDR_WRR_WEIGHT + 12'(4 * bench.urand(NUM_PORTS));
        write = 1;
        data  = 32'(bench.urand(4096));
      end
      default: addr = ADDR_SKID_STATUS + 12'(4 * bench.urand(NUM_PORTS));
    endcase
    wait (rst_n === 1'b1);
    @(posedge pclk);
    apb_transfer(addr, write, data, rdata, slverr, done);
    bench.check(done, $sformatf("APB access to 0x%03h in the first cycle after rst_n rose did not complete", addr));
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    bench.traffic_off();
    bench.credits(1024, 1024);
    while (bench.outstanding() > 0 && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (bench.outstanding() > 0)
      bench.fail($sformatf("%0d flits still queued or undelivered after %0d cycles", bench.outstanding(), DRAIN_LIMIT));
    wait_cycles(20);
  endtask

  // Traffic off, every flit delivered and every credit back, before the next test of a run
  task automatic settle_between_tests();
    drain();
    wait_buffers_empty();
  endtask

  // The output buffers return one credit per cycle, so a full buffer empties well after the last flit
  task automatic wait_buffers_empty();
    int waited;
    int held;
    waited = 0;
    do begin
      held = 0;
      for (int k = 0; k < OUTPUT_CLASSES; k++)
        held += bench.buffer_fill[k] + bench.credit_owed[k];
      if (held > 0)
        @(negedge clk);
      waited++;
    end while (held > 0 && waited < DRAIN_LIMIT);
    bench.check(held == 0, $sformatf("output buffers still hold %0d places after %0d cycles", held, DRAIN_LIMIT));
    wait_cycles(4);
  endtask

  // Counts must be back at CREDIT_INIT once everything is delivered
  task automatic check_counts_restored(input int reads);
    for (int n = 0; n < reads; n++) begin
      int          o;
      int          c;
      logic [31:0] rdata;
      o = bench.urand(NUM_PORTS);
      c = bench.urand(NUM_CLASSES);
      check_count(o, c, bench.capacity[c] + bench.credit_unused[NUM_CLASSES * o + c], "after draining");
    end
  endtask

  task automatic check_count(input int o, input int c, input int expected, input string when);
    logic [31:0] rdata;
    apb_read(ADDR_CREDIT_COUNT + 12'(4 * (NUM_CLASSES * o + c)), rdata);
    bench.check(rdata == 32'(expected), $sformatf("CREDIT_COUNT[%0d][%0d] reads %0d %s, expected %0d", o, c, rdata, when, expected));
  endtask

  task automatic wait_granted(input int limit);
    int waited;
    waited = 0;
    while (bench.queued_heads() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    bench.check(bench.queued_heads() == 0, $sformatf("%0d heads still waiting for a grant after %0d cycles",
                                                     bench.queued_heads(), limit));
  endtask

  task automatic finish_run();
    if (port_model_on) begin
      drain();
      check_counts_restored(2);
      if (!bench.model_dead)
        bench.check(bench.candidates.size() >= 1, "no reference model state left");
    end
    $display("FIGURE cycles %0d", bench.cyc);
    if (port_model_on)
      $display("NOTE test %s: %0d flits delivered, %0d of them released from the skid after a late credit, %0d model states at most",
               bench.test_name, bench.delivered_all, bench.released_count, bench.candidate_max);
    if (bench.fail_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors, first at %s", bench.fail_count, bench.first_failure);
      $fatal(1, "bench failed");
    end
    $finish;
  endtask

  // TESTS
  task automatic test_workload();
    int  figure;
    real from_ns;
    real to_ns;
    power_on();

    bench.traffic(GEN_BACKLOG, 0, 4'hf, 16'hffff, 4'hf);
    wait_cycles(300);
    bench.clear_statistics();
    wait_cycles(2000);
    figure = bench.delivered_total * 1000 / (NUM_PORTS * 2000);
    $display("FIGURE port_flits_per_kcycle %0d", figure);

    bench.traffic(GEN_RATE, 512, 4'hf, 16'hffff, 4'hf);
    wait_cycles(300);
    bench.queue_check = 1;
    bench.queue_max   = 0;
    bench.clear_statistics();
    from_ns = $realtime;
    wait_cycles(2000);
    to_ns = $realtime;
    bench.queue_check = 0;
    $display("FIGURE power_from_ns %0d", int'(from_ns));
    $display("FIGURE power_to_ns %0d", int'(to_ns));
    $display("FIGURE full_load_flits_per_kcycle %0d", bench.delivered_total * 1000 / (NUM_PORTS * 2000));
    $display("FIGURE full_load_queue_max %0d", bench.queue_max);
  endtask

  task automatic test_starve();
    logic [31:0] rdata;
    int          control_before;
    power_on();
    reset_with_credit_init(2, 1, 2, 1);

    // data and control classes starved at random rates
    bench.traffic(GEN_RATE, 300, 4'hf, 16'hffff, 4'hf);
    bench.credits(16, 256);
    wait_cycles(1000);
    for (int n = 0; n < 4; n++)
      apb_check(ADDR_SKID_STATUS + 12'(4 * bench.urand(NUM_PORTS)));

    // control class served while data classes are parked
    bench.control_wait_check = 1;
    bench.control_wait_from  = bench.cyc;
    bench.credits(8, 64);
    for (int o = 0; o < NUM_PORTS; o++)
      bench.drain_rate[NUM_CLASSES * o] = 1024;
    wait_cycles(1000);
    bench.control_wait_check = 0;
    $display("FIGURE control_wait_max %0d", bench.control_wait_max);
    drain();

    // output 3: classes 1 to SKID_DEPTH parked without credit, control count 1
    reset_with_credit_init(1, 1, 1, 1);
    bench.clear_statistics();
    for (int c = 0; c < NUM_CLASSES; c++)
      bench.drain_rate[NUM_CLASSES * 3 + c] = 0;
    for (int c = 1; c <= SKID_DEPTH; c++) begin
      @(negedge clk);
      bench.push_flit(8, c, 3, c);
      bench.push_flit(9, c, 3, c);
      wait_cycles(30);
      bench.check(bench.delivered_class[NUM_CLASSES * 3 + c] == 1,
            $sformatf("output 3 class %0d delivered %0d flits on one credit", c, bench.delivered_class[NUM_CLASSES * 3 + c]));
      bench.check(bench.expect_queue[NUM_CLASSES * 3 + c].size() == 1, $sformatf("no flit of class %0d parked at output 3", c));
    end
    apb_read(ADDR_SKID_STATUS + 12'(4 * 3), rdata);
    bench.check(rdata == 32'(SKID_DEPTH + 16 * SKID_DEPTH), $sformatf("SKID_STATUS[3] reads 0x%0h with the skid full", rdata));
    apb_read(ADDR_CREDIT_COUNT + 12'(4 * (NUM_CLASSES * 3 + 1)), rdata);
    bench.check(rdata == 32'hff, $sformatf("CREDIT_COUNT[3][1] reads 0x%0h with a parked flit", rdata));

    @(negedge clk);
    control_before = bench.delivered_class[NUM_CLASSES * 3];
    bench.push_flit(10, 0, 3, 0);
    bench.push_flit(11, 0, 3, 0);
    wait_cycles(30);
    bench.check(bench.delivered_class[NUM_CLASSES * 3] == control_before + 1,
          "control flit with its one credit not served while the skid of output 3 is full");
    bench.check(bench.expect_queue[NUM_CLASSES * 3].size() == 0, "control flit matched without credit while the skid is full");
    bench.drain_rate[NUM_CLASSES * 3] = 1024;
    wait_cycles(30);
    bench.check(bench.delivered_class[NUM_CLASSES * 3] == control_before + 2, "second control flit not served once its credit returned");
    for (int c = 1; c <= SKID_DEPTH; c++)
      bench.drain_rate[NUM_CLASSES * 3 + c] = 1024;
    wait_cycles(30);
    for (int c = 1; c <= SKID_DEPTH; c++)
      bench.check(bench.expect_queue[NUM_CLASSES * 3 + c].size() == 0, $sformatf("parked class %0d flit not released", c));

    // same case with bench.traffic on every other output
    bench.traffic(GEN_RATE, 400, 4'hf, 16'hfff7, 4'hf);
    bench.credits(32, 512);
    wait_cycles(800);

    drain();
    reset_with_credit_init(2, 2, 2, 2);
    for (int held = 0; held < NUM_CLASSES; held++)
      for (int first = 0; first < NUM_PORTS; first += 5)
        skid_rules(first, held, held % 2);
  endtask

  // Outputs first to first+4, each fed by three inputs of its own, with two credits of every class and none returned.
  // The third flit of a class in a row is matched without credit while the skid has room, so classes held+1 and
  // held+2 park in entries 0 and 1 and fill it. The third flit of class held must then wait for its credit.
  // Entry 0 is freed, class held+3 parks there behind entry 1, and both credits count in the same cycle (order 0)
  // or the younger one's a cycle earlier (order 1).
  task automatic skid_rules(input int first, input int held, input int order);
    int outputs [$];
    int parked [3];
    int left;
    for (int o = first; o < first + 5 && o < NUM_PORTS; o++)
      outputs.push_back(o);
    parked = '{(held + 1) % NUM_CLASSES, (held + 2) % NUM_CLASSES, (held + 3) % NUM_CLASSES};
    bench.clear_statistics();
    foreach (outputs[k])
      for (int c = 0; c < NUM_CLASSES; c++)
        bench.drain_rate[NUM_CLASSES * outputs[k] + c] = 0;

    for (int step = 0; step < 4; step++) begin
      int c;
      c = (step == 2) ? held : parked[(step == 3) ? 2 : step];
      if (step == 3) begin
        // entry 0 freed
        foreach (outputs[k])
          bench.drain_rate[NUM_CLASSES * outputs[k] + parked[0]] = 1024;
        wait_cycles(20);
        foreach (outputs[k])
          bench.check(bench.expected_flits(outputs[k], parked[0]) == 0,
                      $sformatf("output %0d: parked class-%0d flit not released", outputs[k], parked[0]));
      end
      @(negedge clk);
      foreach (outputs[k])
        for (int n = 0; n < 3; n++)
          bench.push_flit(3 * k + n, c, outputs[k], c);
      wait_cycles(20);
      foreach (outputs[k]) begin
        left = 0;
        for (int n = 0; n < 3; n++)
          left += bench.vc_queue[NUM_VCS * (3 * k + n) + c].size();
        if (step == 2)
          bench.check(left == 1 && bench.delivered(outputs[k], c) == 2 && bench.expected_flits(outputs[k], c) == 0,
                      $sformatf("output %0d with a full skid: %0d class-%0d flits delivered, %0d matched without credit, %0d heads left",
                                outputs[k], bench.delivered(outputs[k], c), c, bench.expected_flits(outputs[k], c), left));
        else
          bench.check(left == 0 && bench.delivered(outputs[k], c) == 2 && bench.expected_flits(outputs[k], c) == 1,
                      $sformatf("output %0d class %0d: %0d delivered, %0d parked, expected 2 and 1", outputs[k], c,
                                bench.delivered(outputs[k], c), bench.expected_flits(outputs[k], c)));
      end
    end

    // credits of both parked flits
    @(negedge clk);
    bench.clear_statistics();
    foreach (outputs[k])
      bench.drain_rate[NUM_CLASSES * outputs[k] + parked[2]] = 1024;
    if (order == 1)
      @(negedge clk);
    foreach (outputs[k])
      bench.drain_rate[NUM_CLASSES * outputs[k] + parked[1]] = 1024;
    wait_cycles(20);
    foreach (outputs[k])
      bench.check(bench.output_log[outputs[k]].size() == 2
                  && bench.output_log[outputs[k]][0] == ((order == 0) ? parked[1] : parked[2])
                  && bench.output_log[outputs[k]][1] == ((order == 0) ? parked[2] : parked[1]),
                  $sformatf("output %0d: parked flits left in the wrong order (%0d flits, first of class %0d)", outputs[k],
                            bench.output_log[outputs[k]].size(),
                            bench.output_log[outputs[k]].size() > 0 ? bench.output_log[outputs[k]][0] : -1));
    drain();
  endtask

  task automatic test_priority();
    int shares [NUM_CLASSES];
    int total;
    power_on();
    for (int o = 0; o < NUM_PORTS; o++)
      apb_write(ADDR_WRR_WEIGHT + 12'(4 * o), (o == 7) ? 32'h520 : 32'(bench.urand(4096)));

    // control class beats every data class at output 7
    bench.traffic(GEN_BACKLOG, 0, 4'hf, 16'h0080, 4'hf);
    for (int i = 0; i < 8; i++)
      for (int v = 0; v < NUM_VCS; v++) begin
        bench.vc_dest[NUM_VCS * i + v]  = 7;
        bench.vc_class[NUM_VCS * i + v] = v;
      end
    for (int i = 8; i < NUM_PORTS; i++)
      bench.gen_mode[i] = GEN_OFF;
    wait_cycles(100);
    bench.clear_statistics();
    wait_cycles(500);
    bench.check(bench.delivered_class[NUM_CLASSES * 7] >= 490, $sformatf("output 7 delivered %0d control flits in 500 cycles",
                                                             bench.delivered_class[NUM_CLASSES * 7]));
    for (int c = 1; c < NUM_CLASSES; c++)
      bench.check(bench.delivered_class[NUM_CLASSES * 7 + c] == 0,
            $sformatf("output 7 delivered class %0d while control requests were eligible", c));

    // weights 0, 2 and 5 give turns of 1, 3 and 6 matches
    for (int i = 0; i < 8; i++)
      bench.gen_vc_mask[i] = 'he;
    wait_cycles(100);
    bench.clear_statistics();
    wait_cycles(1000);
    total = 0;
    for (int c = 1; c < NUM_CLASSES; c++)
      total += bench.delivered_class[NUM_CLASSES * 7 + c];
    shares = '{0, 100, 300, 600};
    for (int c = 1; c < NUM_CLASSES; c++)
      bench.check(bench.delivered_class[NUM_CLASSES * 7 + c] * 1000 >= (shares[c] - 20) * total
         && bench.delivered_class[NUM_CLASSES * 7 + c] * 1000 <= (shares[c] + 20) * total,
            $sformatf("class %0d took %0d of %0d matches at output 7, weights 0x520", c,
                      bench.delivered_class[NUM_CLASSES * 7 + c], total));

    // new weights take over at the next data match
    apb_write(ADDR_WRR_WEIGHT + 12'(4 * 7), 32'h003);
    wait_cycles(100);
    bench.clear_statistics();
    wait_cycles(1200);
    total = 0;
    for (int c = 1; c < NUM_CLASSES; c++)
      total += bench.delivered_class[NUM_CLASSES * 7 + c];
    shares = '{0, 667, 167, 167};
    for (int c = 1; c < NUM_CLASSES; c++)
      bench.check(bench.delivered_class[NUM_CLASSES * 7 + c] * 1000 >= (shares[c] - 20) * total
         && bench.delivered_class[NUM_CLASSES * 7 + c] * 1000 <= (shares[c] + 20) * total,
            $sformatf("class %0d took %0d of %0d matches at output 7, weights 0x003", c,
                      bench.delivered_class[NUM_CLASSES * 7 + c], total));

    // weight 15 keeps a data class for 16 matches against the other two. Output 11 serves class 2 only
    // when classes 1 and 3 have no eligible request, so its heads collect there and its runs stay short.
    apb_write(ADDR_WRR_WEIGHT + 12'(4 * 4), 32'hfff);
    apb_write(ADDR_WRR_WEIGHT + 12'(4 * 11), 32'hf0f);
    bench.traffic(GEN_BACKLOG, 0, 4'hf, 16'h0810, 4'he);
    wait_cycles(100);
    bench.clear_statistics();
    wait_cycles(600);
    wrr_runs(4, 16, 16);
    wrr_runs(11, 16, 0);

    // random weights under random bench.traffic, changed while it runs
    bench.traffic(GEN_RATE, 700, 4'hf, 16'hffff, 4'hf);
    bench.credits(256, 1024);
    for (int n = 0; n < 6; n++) begin
      apb_write(ADDR_WRR_WEIGHT + 12'(4 * bench.urand(NUM_PORTS)), 32'(bench.urand(4096)));
      wait_settled(1000);
      wait_cycles(50);
    end
  endtask

  // Runs of one class at an output: none longer than a turn, and at least min_full of exactly one turn
  task automatic wrr_runs(input int o, input int turn, input int min_full);
    int run_length;
    int full_runs;
    int longest;
    run_length = 0;
    full_runs  = 0;
    longest    = 0;
    foreach (bench.output_log[o][n]) begin
      run_length++;
      if (n + 1 == bench.output_log[o].size() || bench.output_log[o][n + 1] != bench.output_log[o][n]) begin
        if (run_length > longest)
          longest = run_length;
        if (run_length == turn)
          full_runs++;
        run_length = 0;
      end
    end
    $display("NOTE output %0d: %0d flits, %0d runs of %0d, longest run %0d", o, bench.output_log[o].size(), full_runs, turn, longest);
    bench.check(longest <= turn, $sformatf("output %0d kept one data class for %0d matches, turn %0d", o, longest, turn));
    bench.check(full_runs >= min_full, $sformatf("output %0d made only %0d full turns of %0d matches", o, full_runs, turn));
  endtask

  // Every input, VC and output: a lone head, then four equal heads that the served bits order
  task automatic vc_sweep();
    int first [NUM_PORTS];
    for (int v = 0; v < NUM_VCS; v++)
      for (int shift = 0; shift < NUM_PORTS; shift++) begin
        @(negedge clk);
        bench.clear_statistics();
        for (int i = 0; i < NUM_PORTS; i++)
          bench.push_flit(i, v, (i + shift) % NUM_PORTS, (v + shift) % NUM_CLASSES);
        wait_granted(20);
        for (int i = 0; i < NUM_PORTS; i++)
          bench.check(bench.input_log[i].size() == 1 && bench.input_log[i][0] == v,
                      $sformatf("input %0d: lone head on VC %0d for output %0d not granted on its VC", i, v, (i + shift) % NUM_PORTS));

        @(negedge clk);
        bench.clear_statistics();
        for (int i = 0; i < NUM_PORTS; i++) begin
          first[i] = bench.served_pick(i, 'hf);
          for (int w = 0; w < NUM_VCS; w++)
            bench.push_flit(i, w, (i + shift + 5) % NUM_PORTS, 1);
        end
        wait_granted(40);
        for (int i = 0; i < NUM_PORTS; i++)
          bench.check(bench.input_log[i].size() == NUM_VCS && bench.input_log[i][0] == first[i],
                      $sformatf("input %0d: first of four equal heads granted on VC %0d after a grant on VC %0d, served bits pick VC %0d",
                                i, bench.input_log[i].size() > 0 ? bench.input_log[i][0] : -1, v, first[i]));
      end
    drain();
  endtask

  task automatic test_vc_pair();
    int alternations;
    int counts [NUM_VCS];
    power_on();
    vc_sweep();

    // input 0 VC0 and VC1 against inputs 1 and 2, all for output 5 class 1
    bench.traffic(GEN_BACKLOG, 0, 4'h3, 16'h0020, 4'h2);
    for (int i = 3; i < NUM_PORTS; i++)
      bench.gen_mode[i] = GEN_OFF;
    wait_cycles(50);
    bench.log_input = 0;
    bench.grant_log.delete();
    wait_cycles(600);
    bench.log_input = -1;
    alternations = 0;
    counts = '{0, 0, 0, 0};
    foreach (bench.grant_log[n]) begin
      counts[bench.grant_log[n]]++;
      if (n > 0 && bench.grant_log[n] != bench.grant_log[n - 1])
        alternations++;
    end
    $display("NOTE input 0 grants: VC0 %0d, VC1 %0d, %0d alternations", counts[0], counts[1], alternations);
    bench.check(bench.grant_log.size() >= 150, $sformatf("input 0 matched %0d times in 600 cycles at output 5", bench.grant_log.size()));
    bench.check(alternations == bench.grant_log.size() - 1, "grants to input 0 do not alternate between VC0 and VC1");
    drain();

    // input 4: VC0 and VC2 both for output 6 class 1, next head of VC0 elsewhere
    @(negedge clk);
    bench.push_flit(4, 0, 6, 1);
    bench.push_flit(4, 0, 9, 2);
    bench.push_flit(4, 2, 6, 1);
    wait_cycles(40);
    bench.check(bench.delivered_class[NUM_CLASSES * 6 + 1] >= 2 && bench.delivered_class[NUM_CLASSES * 9 + 2] >= 1,
          "flits of input 4 VC0 and VC2 not delivered to their outputs");
    drain();

    // the same on every input with random pairs and outputs
    for (int round = 0; round < 6; round++) begin
      @(negedge clk);
      for (int i = 0; i < NUM_PORTS; i++) begin
        int first_vc;
        int second_vc;
        int o;
        int c;
        first_vc  = bench.urand(NUM_VCS);
        second_vc = (first_vc + 1 + bench.urand(NUM_VCS - 1)) % NUM_VCS;
        o = bench.urand(NUM_PORTS);
        c = bench.urand(NUM_CLASSES);
        bench.push_flit(i, first_vc, o, c);
        bench.push_flit(i, first_vc, bench.urand(NUM_PORTS), bench.urand(NUM_CLASSES));
        bench.push_flit(i, second_vc, o, c);
        bench.push_flit(i, second_vc, o, c);
      end
      wait_cycles(60);
    end

    // heavy collisions: two outputs, one class
    bench.traffic(GEN_RATE, 100, 4'hf, 16'h0101, 4'h2);
    wait_cycles(800);
    bench.traffic(GEN_BACKLOG, 0, 4'hf, 16'h8001, 4'h3);
    bench.credits(128, 1024);
    wait_cycles(600);
  endtask

  task automatic test_reset_core();
    power_on();
    reset_with_credit_init(8, 8, 8, 8);
    bench.traffic(GEN_RATE, 600, 4'hf, 16'hffff, 4'hf);
    for (int round = 0; round < 6; round++) begin
      bench.credits(64, 1024);
      wait_cycles(150 + bench.urand(250));
      core_reset(RST_MIN_CYCLES);
      access_after_release(round);
    end

    // STATUS.CORE_RESET reads 1 through a long reset
    wait_cycles(100);
    @(negedge clk);
    bench.rst_n_next = 0;
    wait_cycles(20);
    begin
      logic [31:0] rdata;
      apb_read(ADDR_STATUS, rdata);
      bench.check(rdata == 32'h1, $sformatf("STATUS reads 0x%0h during rst_n", rdata));
      apb_read(ADDR_CREDIT_COUNT + 12'(4 * 9), rdata);
      bench.check(rdata == 32'h8, $sformatf("CREDIT_COUNT reads 0x%0h during rst_n, CREDIT_INIT is 8", rdata));
    end
    @(negedge clk);
    bench.rst_n_next = 1;
    wait_cycles(600);
  endtask

  task automatic test_reset_apb();
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
    power_on();
    bench.traffic(GEN_RATE, 500, 4'hf, 16'hffff, 4'hf);
    bench.credits(256, 1024);

    // weights back to zero while bench.traffic goes on
    for (int o = 0; o < NUM_PORTS; o++)
      apb_write(ADDR_WRR_WEIGHT + 12'(4 * o), 32'(1 + bench.urand(4095)));
    wait_cycles(200);
    apb_reset(real'(bench.urand(97)) / 10.0);
    apb_transfer(ADDR_CTRL, 0, 32'h0, rdata, slverr, done);
    bench.check(done && rdata == 32'h1, "CTRL read in the first cycle after presetn did not return 1");
    apb_check(ADDR_WRR_WEIGHT + 12'(4 * bench.urand(NUM_PORTS)));
    wait_cycles(200);

    // GRANT_EN comes back with presetn
    apb_write(ADDR_CTRL, 32'h0);
    wait_cycles(100);
    bench.clear_statistics();
    wait_cycles(100);
    bench.check(bench.grant_total == 0, $sformatf("%0d grants with GRANT_EN clear", bench.grant_total));
    apb_reset(real'(bench.urand(97)) / 10.0);
    apb_transfer(ADDR_WRR_WEIGHT + 12'(4 * 2), 1, 32'h321, rdata, slverr, done);
    bench.check(done, "write in the first cycle after presetn did not complete");
    wait_cycles(100);
    bench.check(bench.grant_total > 100, "grants did not resume after presetn");

    // CREDIT_INIT back to 16 on presetn, counts kept
    apb_write(ADDR_CREDIT_INIT + 12'(4 * 1), 32'd12);
    wait_cycles(50);
    apb_reset(real'(bench.urand(97)) / 10.0);
    apb_transfer(ADDR_CREDIT_INIT + 12'(4 * 1), 0, 32'h0, rdata, slverr, done);
    bench.check(done && rdata == 32'd16, "CREDIT_INIT[1] not back at its reset value after presetn");
    wait_cycles(100);
    core_reset(RST_MIN_CYCLES);
    wait_cycles(200);

    // the slave ignores a transfer while presetn is low
    @(posedge pclk);
    #(DRIVE_SKEW);
    presetn    = 1'b0;
    apb_psel   = 1'b1;
    apb_paddr  = ADDR_ID;
    apb_pwrite = 1'b0;
    @(posedge pclk);
    #(DRIVE_SKEW);
    apb_penable = 1'b1;
    repeat (3) @(posedge pclk);
    #(DRIVE_SKEW);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    presetn     = 1'b1;
    apb_transfer(ADDR_ID, 0, 32'h0, rdata, slverr, done);
    bench.check(done, "ID read in the first cycle after presetn did not complete");
    wait_cycles(200);
  endtask

  task automatic test_reset_both();
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
    power_on();
    for (int round = 0; round < 6; round++) begin
      // configuration away from reset values, written while the core is idle
      drain();
      for (int n = 0; n < 3; n++)
        apb_write(ADDR_WRR_WEIGHT + 12'(4 * bench.urand(NUM_PORTS)), 32'(bench.urand(4096)));
      if (round % 3 != 1)
        apb_write(ADDR_CREDIT_INIT + 12'(4 * bench.urand(NUM_CLASSES)), 32'(4 + bench.urand(20)));
      wait_settled(100);
      bench.traffic(GEN_RATE, 600, 4'hf, 16'hffff, 4'hf);
      bench.credits(64, 1024);
      wait_cycles(100 + bench.urand(300));

      @(negedge clk);
      presetn = 1'b0;
      if (round % 3 != 0)
        bench.rst_n_next = 0;
      case (round % 3)
        0: begin
          // both at their minimum lengths, released together
          fork
            begin
              repeat (PRESET_MIN_CYCLES) @(posedge pclk);
              #(DRIVE_SKEW);
              presetn = 1'b1;
            end
            begin
              int lead;
              @(posedge pclk);
              lead = int'((PRESET_MIN_CYCLES - 1) * PCLK_PERIOD / clk_period) - RST_MIN_CYCLES;
              wait_cycles(lead > 0 ? lead : 0);
              bench.rst_n_next = 0;
              wait_cycles(RST_MIN_CYCLES);
              bench.rst_n_next = 1;
            end
          join
        end
        1: begin
          // rst_n first, at its minimum length
          fork
            begin
              repeat (PRESET_MIN_CYCLES) @(posedge pclk);
              #(DRIVE_SKEW);
              presetn = 1'b1;
            end
            begin
              wait_cycles(RST_MIN_CYCLES);
              bench.rst_n_next = 1;
            end
          join
        end
        default: begin
          // presetn first
          repeat (PRESET_MIN_CYCLES) @(posedge pclk);
          #(DRIVE_SKEW);
          presetn = 1'b1;
          apb_transfer(ADDR_CTRL, 0, 32'h0, rdata, slverr, done);
          bench.check(done && rdata == 32'h1, "CTRL read after presetn did not return 1");
          @(negedge clk);
          bench.rst_n_next = 1;
          @(posedge pclk);
        end
      endcase
      apb_transfer(ADDR_CREDIT_COUNT + 12'(4 * bench.urand(OUTPUT_CLASSES)), 0, 32'h0, rdata, slverr, done);
      bench.check(done, "read in the first cycle after both resets did not complete");
    end
    wait_cycles(300);
  endtask

  task automatic test_reset_xfer();
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
    int          span;
    power_on();
    bench.traffic(GEN_RATE, 300, 4'hf, 16'hffff, 4'hf);
    bench.credits(512, 1024);

    apb_read(ADDR_CREDIT_COUNT, rdata);
    span = int'((bench.xfer_t1 - bench.xfer_t0) / clk_period) + 2;
    $display("NOTE an APB transfer spans %0d clk cycles", span);

    // rst_n asserted in each clk cycle of a transfer, which must still complete
    for (int k = 0; k < span; k++) begin
      logic [11:0] addr;
      bit          write;
      logic [31:0] data;
      case (k % 4)
        0: begin addr = ADDR_CREDIT_COUNT + 12'(4 * bench.urand(OUTPUT_CLASSES)); write = 0; data = 0; end
        1: begin addr = ADDR_WRR_WEIGHT + 12'(4 * bench.urand(NUM_PORTS)); write = 1; data = 32'(bench.urand(4096)); end
        2: begin addr = ADDR_STATUS; write = 0; data = 0; end
        default: begin addr = ADDR_CTRL; write = 1; data = 32'h1; end
      endcase
      bench.xfer_started = 0;
      fork
        begin
          @(posedge pclk);
          apb_transfer(addr, write, data, rdata, slverr, done);
          bench.check(done, $sformatf("transfer with rst_n asserted %0d cycles in did not complete", k));
        end
        begin
          while (!bench.xfer_started)
            @(posedge clk);
          repeat (k) @(posedge clk);
          core_reset(RST_MIN_CYCLES);
        end
      join
      wait_cycles(30);
    end

    // presetn asserted in each clk cycle of a transfer
    for (int k = 0; k < span; k++) begin
      logic [11:0] addr;
      bit          write;
      logic [31:0] data;
      case (k % 4)
        0: begin addr = ADDR_CREDIT_INIT + 12'(4 * bench.urand(NUM_CLASSES)); write = 1; data = 32'(1 + bench.urand(63)); end
        1: begin addr = ADDR_CREDIT_COUNT + 12'(4 * bench.urand(OUTPUT_CLASSES)); write = 0; data = 0; end
        2: begin addr = ADDR_CTRL; write = 1; data = 32'h1; end
        default: begin addr = ADDR_ID; write = 0; data = 0; end
      endcase
      bench.xfer_started = 0;
      fork
        begin
          @(posedge pclk);
          apb_transfer(addr, write, data, rdata, slverr, done);
        end
        begin
          while (!bench.xfer_started)
            @(posedge clk);
          apb_reset(0.25 + k * clk_period);
        end
      join
      apb_transfer(ADDR_CREDIT_INIT + 12'(4 * (k % NUM_CLASSES)), 0, 32'h0, rdata, slverr, done);
      bench.check(done && rdata == 32'd16, $sformatf("CREDIT_INIT read after presetn %0d cycles into a transfer", k));
      apb_check(ADDR_CTRL);
      wait_cycles(20);
    end
    wait_cycles(100);
  endtask

  task automatic test_credit_init();
    logic [31:0] rdata;
    int          values [NUM_CLASSES];

    // both resets low, presetn released, CREDIT_INIT written, rst_n released right after
    repeat (PRESET_MIN_CYCLES) @(posedge pclk);
    #(DRIVE_SKEW);
    presetn = 1'b1;
    apb_check(ADDR_ID);
    values = '{8, 6, 5, 4};
    for (int c = 0; c < NUM_CLASSES; c++)
      apb_write(ADDR_CREDIT_INIT + 12'(4 * c), 32'(values[c]));
    for (int c = 0; c < NUM_CLASSES; c++) begin
      apb_read(ADDR_CREDIT_COUNT + 12'(4 * (NUM_CLASSES * bench.urand(NUM_PORTS) + c)), rdata);
      bench.check(rdata == 32'(values[c]), $sformatf("CREDIT_COUNT of class %0d reads %0d during rst_n after writing %0d",
                                               c, rdata, values[c]));
    end
    apb_write(ADDR_CREDIT_INIT, 32'd7);
    bench.rst_n_next = 1;
    values[0] = 7;
    credit_round(values, 400, 1);

    // rst_n alone, new values written during it
    values = '{3, 4, 7, 2};
    reset_with_credit_init(values[0], values[1], values[2], values[3]);
    credit_round(values, 400, 1);

    // a later rst_n starts from the same values
    core_reset(RST_MIN_CYCLES);
    wait_cycles(4);
    credit_round(values, 400, 1);

    // one write for each release position, from well before the window to well after it
    for (int round = 0; round < WINDOW_ROUNDS; round++)
      credit_init_window(WINDOW_FIRST_LEAD + round * WINDOW_SWEEP_STEP, round % NUM_CLASSES);
    $display("NOTE CREDIT_INIT window: %0d writes before it, %0d inside (%0d of them took the new value), %0d after it",
             window_before, window_inside, window_inside_new, window_after);
    bench.check(window_before > 0 && window_inside > 0 && window_after > 0, "the release sweep missed a part of the window");

    // writes and reads during a long core reset complete
    @(negedge clk);
    bench.rst_n_next = 0;
    apb_check(ADDR_CTRL);
    apb_write(ADDR_WRR_WEIGHT, 32'h123);
    apb_check(ADDR_WRR_WEIGHT);
    apb_check(ADDR_STATUS);
    apb_write(ADDR_CREDIT_INIT + 12'h4, 32'd16);
    bench.rst_n_next = 1;
    wait_cycles(100);
  endtask

  // CREDIT_INIT NEAR THE RELEASE OF RST_N
  // A write that completes before rst_n rises sets the counts. One whose
  // apb_pready rises after the CREDIT_INIT_ACK_EDGES-th pclk edge that
  // follows the core's leaving reset keeps the old value until the next
  // reset. In between either value is allowed: the CREDIT_COUNT read after
  // the release tells which one the core took, the model keeps only the
  // states that agree with it, and the traffic that follows must spend
  // exactly that many credits.
  int window_before     = 0;
  int window_inside     = 0;
  int window_inside_new = 0;
  int window_after      = 0;

  function automatic real pclk_edge_after(real t, int n);
    int k;
    k = int'($floor((t - PCLK_START) / PCLK_PERIOD)) + n;
    return PCLK_START + k * PCLK_PERIOD;
  endfunction

  task automatic credit_init_window(input int lead, input int c);
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
    int          values [NUM_CLASSES];
    int          old_value;
    int          new_value;
    real         write_start;
    real         release_time;
    real         ready_edge;
    real         exit_time;
    int          o;

    old_value = int'(bench.apb_shadow.credit_init[c]);
    new_value = 2 + bench.urand(4);
    if (new_value == old_value)
      new_value++;

    // rst_n at its minimum length, released lead cycles after a pclk edge
    @(posedge pclk);
    fork
      begin
        repeat (WINDOW_WRITE_EDGE) @(posedge pclk);
        apb_transfer(ADDR_CREDIT_INIT + 12'(4 * c), 1, 32'(new_value), rdata, slverr, done);
        bench.check(done, "CREDIT_INIT write near the release of rst_n did not complete");
      end
      begin
        wait_cycles(lead - RST_MIN_CYCLES);
        bench.rst_n_next = 0;
        wait_cycles(RST_MIN_CYCLES);
        bench.rst_n_next = 1;
        @(posedge rst_n);
        release_time = $realtime;
      end
    join
    write_start = bench.xfer_t0;
    ready_edge  = bench.xfer_t1 - PCLK_PERIOD / 2.0;
    exit_time   = release_time - DRIVE_SKEW + RESET_EXIT_EDGES * clk_period;

    // the count as the core left reset, with no traffic yet
    wait_cycles(RESET_EXIT_EDGES + 4);
    o = bench.urand(NUM_PORTS);
    apb_read(ADDR_CREDIT_COUNT + 12'(4 * (NUM_CLASSES * o + c)), rdata);
    if (ready_edge < release_time) begin
      window_before++;
      bench.check(rdata == 32'(new_value), $sformatf("CREDIT_COUNT[%0d][%0d] reads %0d after a CREDIT_INIT write of %0d that completed %0.1f ns before rst_n rose",
                                                    o, c, rdata, new_value, release_time - ready_edge));
    end
    else if (ready_edge > pclk_edge_after(exit_time, CREDIT_INIT_ACK_EDGES)) begin
      window_after++;
      bench.check(rdata == 32'(old_value), $sformatf("CREDIT_COUNT[%0d][%0d] reads %0d, the count left reset before a CREDIT_INIT write of %0d whose pready came %0.1f ns after rst_n rose (old value %0d)",
                                                    o, c, rdata, new_value, ready_edge - release_time, old_value));
    end
    else begin
      window_inside++;
      if (rdata == 32'(new_value))
        window_inside_new++;
      bench.check(rdata == 32'(new_value) || rdata == 32'(old_value),
                  $sformatf("CREDIT_COUNT[%0d][%0d] reads %0d inside the window, neither the old value %0d nor the new %0d",
                            o, c, rdata, old_value, new_value));
    end
    if (bench.trace)
      $display("TRACE CREDIT_INIT[%0d] %0d -> %0d, write from %0.1f ns to pready %0.1f, rst_n rose at %0.1f: count %0d",
               c, old_value, new_value, write_start, ready_edge, release_time, rdata);

    // the port side takes the count that the core read back
    bench.capacity[c] = int'(rdata[7:0]);
    for (int k = 0; k < NUM_CLASSES; k++)
      values[k] = bench.capacity[k];
    credit_round(values, WINDOW_TRAFFIC_CYCLES, 0);
  endtask

  // With every credit withheld each output and class delivers exactly its CREDIT_INIT
  task automatic credit_round(input int values [NUM_CLASSES], input int cycles, input bit reads);
    int shift;
    shift = bench.urand(NUM_PORTS);
    bench.credits(0, 0);
    bench.traffic(GEN_BACKLOG, 0, 4'hf, 16'hffff, 4'hf);
    for (int i = 0; i < NUM_PORTS; i++)
      for (int v = 0; v < NUM_VCS; v++) begin
        bench.vc_dest[NUM_VCS * i + v]  = (i + shift) % NUM_PORTS;
        bench.vc_class[NUM_VCS * i + v] = v;
      end
    bench.clear_statistics();
    wait_cycles(cycles);
    bench.traffic_off();
    wait_cycles(20);
    for (int o = 0; o < NUM_PORTS; o++)
      for (int c = 0; c < NUM_CLASSES; c++)
        bench.check(bench.delivered_class[NUM_CLASSES * o + c] == values[c],
              $sformatf("output %0d class %0d delivered %0d flits with no credit returned, CREDIT_INIT %0d",
                        o, c, bench.delivered_class[NUM_CLASSES * o + c], values[c]));
    if (reads) begin
      apb_check(ADDR_CREDIT_COUNT + 12'(4 * bench.urand(OUTPUT_CLASSES)));
      apb_check(ADDR_SKID_STATUS + 12'(4 * bench.urand(NUM_PORTS)));
    end
    drain();
  endtask

  task automatic test_apb();
    logic [31:0] rdata;
    logic [31:0] data;
    bit          slverr;
    bit          done;
    logic [11:0] unmapped [$];
    repeat (PRESET_MIN_CYCLES) @(posedge pclk);
    #(DRIVE_SKEW);
    presetn = 1'b1;

    // reset values, with the core in reset and out of it
    apb_read(ADDR_STATUS, rdata);
    bench.check(rdata == 32'h1, $sformatf("STATUS reads 0x%0h during rst_n", rdata));
    apb_check(ADDR_ID);
    bench.rst_n_next = 1;
    wait_cycles(10);
    apb_check(ADDR_ID);
    apb_check(ADDR_CTRL);
    apb_read(ADDR_STATUS, rdata);
    bench.check(rdata == 32'h0, $sformatf("STATUS reads 0x%0h out of reset", rdata));
    for (int c = 0; c < NUM_CLASSES; c++)
      apb_check(ADDR_CREDIT_INIT + 12'(4 * c));
    for (int o = 0; o < NUM_PORTS; o++)
      apb_check(ADDR_WRR_WEIGHT + 12'(4 * o));
    for (int k = 0; k < OUTPUT_CLASSES; k++) begin
      apb_read(ADDR_CREDIT_COUNT + 12'(4 * k), rdata);
      bench.check(rdata == 32'd16, $sformatf("CREDIT_COUNT %0d reads %0d after reset", k, rdata));
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      apb_read(ADDR_SKID_STATUS + 12'(4 * o), rdata);
      bench.check(rdata == 32'h0, $sformatf("SKID_STATUS[%0d] reads 0x%0h after reset", o, rdata));
    end

    // writes with every bit set, byte-address bits set
    apb_write(ADDR_CTRL | 12'h3, 32'hffff_fffe);
    apb_check(ADDR_CTRL);
    apb_write(ADDR_CTRL | 12'h1, 32'hffff_ffff);
    apb_check(ADDR_CTRL | 12'h2);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      apb_write(ADDR_CREDIT_INIT + 12'(4 * c) + 12'(bench.urand(4)), 32'(bench.rand64()) | 32'h1);
      apb_check(ADDR_CREDIT_INIT + 12'(4 * c));
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      apb_write(ADDR_WRR_WEIGHT + 12'(4 * o) + 12'(bench.urand(4)), 32'(bench.rand64()));
      apb_check(ADDR_WRR_WEIGHT + 12'(4 * o) + 12'(bench.urand(4)));
    end

    // pslverr: read-only and unmapped
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_STATUS, 32'h0);
    apb_write(ADDR_CREDIT_COUNT + 12'h04, 32'h0);
    apb_write(ADDR_CREDIT_COUNT + 12'hfc, 32'h0);
    apb_write(ADDR_SKID_STATUS + 12'h3c, 32'h0);
    unmapped = '{12'h00c, 12'h020, 12'h0fc, 12'h140, 12'h1fc, 12'h340, 12'h3fc, 12'h400, 12'h800, 12'hffc};
    foreach (unmapped[n]) begin
      apb_check(unmapped[n]);
      apb_write(unmapped[n], 32'hffff_ffff);
    end
    apb_check(ADDR_ID);
    apb_check(ADDR_CTRL);
    for (int c = 0; c < NUM_CLASSES; c++)
      apb_check(ADDR_CREDIT_INIT + 12'(4 * c));
    for (int c = 0; c < NUM_CLASSES; c++)
      apb_write(ADDR_CREDIT_INIT + 12'(4 * c), 32'd16);

    // GRANT_EN cleared in bench.traffic: matched flits still leave
    bench.traffic(GEN_RATE, 500, 4'hf, 16'hffff, 4'hf);
    bench.credits(256, 1024);
    wait_cycles(300);
    for (int n = 0; n < 8; n++)
      apb_check(ADDR_CREDIT_COUNT + 12'(4 * bench.urand(OUTPUT_CLASSES)));
    apb_write(ADDR_CTRL, 32'h0);
    wait_cycles(5);
    bench.clear_statistics();
    bench.credits(1024, 1024);
    wait_cycles(150);
    bench.check(bench.grant_total == 0, $sformatf("%0d grants after GRANT_EN was cleared", bench.grant_total));
    for (int k = 0; k < OUTPUT_CLASSES; k++)
      bench.check(bench.expect_queue[k].size() == 0, $sformatf("output %0d class %0d still holds matched flits with GRANT_EN clear",
                                                    k / 4, k % 4));
    apb_write(ADDR_CTRL, 32'h1);
    wait_cycles(200);

    // SKID_STATUS and CREDIT_COUNT with a parked flit
    drain();
    bench.drain_rate[NUM_CLASSES * 12 + 2] = 0;
    @(negedge clk);
    for (int n = 0; n < NUM_PORTS; n++)
      bench.push_flit(n, 1, 12, 2);
    bench.push_flit(0, 2, 12, 2);
    bench.push_flit(1, 2, 12, 2);
    wait_cycles(60);
    apb_read(ADDR_SKID_STATUS + 12'(4 * 12), rdata);
    bench.check(rdata == 32'h11, $sformatf("SKID_STATUS[12] reads 0x%0h with one parked flit", rdata));
    apb_read(ADDR_CREDIT_COUNT + 12'(4 * (NUM_CLASSES * 12 + 2)), rdata);
    bench.check(rdata == 32'hff, $sformatf("CREDIT_COUNT[12][2] reads 0x%0h with one parked flit", rdata));
  endtask

  task automatic test_random();
    power_on();
    for (int phase = 0; phase < 8; phase++) begin
      int mode;
      int dest_mask;
      drain();

      // scan_en has no effect without test_mode, so every other phase runs with it high
      scan_en = 1'(phase % 2);
      for (int n = 0; n < 3; n++)
        apb_write(ADDR_WRR_WEIGHT + 12'(4 * bench.urand(NUM_PORTS)), 32'(bench.urand(4096)));
      wait_settled(100);
      mode      = bench.urand(3);
      dest_mask = (bench.urand(2) == 0) ? 'hffff : 1 + bench.urand(65535);
      bench.traffic(mode == 0 ? GEN_BACKLOG : GEN_RATE, 50 + bench.urand(25 * $countones(dest_mask)),
                    4'(1 + bench.urand(15)), 16'(dest_mask), 4'(1 + bench.urand(15)));
      bench.credits(bench.urand(512), 1024);
      wait_cycles(bench.urand(200));
      case (bench.urand(4))
        0: core_reset(RST_MIN_CYCLES + bench.urand(8));
        1: apb_reset(real'(bench.urand(200)) / 10.0);
        default: ;
      endcase
      for (int n = 0; n < 3; n++)
        apb_check(ADDR_CREDIT_COUNT + 12'(4 * bench.urand(OUTPUT_CLASSES)));
      wait_cycles(200 + bench.urand(300));
    end
  endtask

  // SERVED BITS
  // Input i alone: the lone VC (1 to 3) keeps heads for output x and class
  // d, the other two of VCs 1 to 3 keep heads for output o and class c, and
  // every credit returns in the cycle after its flit. The pair must take
  // turns.
  task automatic vc_starve_case(input int i, input int x, input int d, input int o, input int c, input int lone = 1);
    int counts [NUM_VCS];
    int pair [2];
    int k;
    bench.traffic(GEN_BACKLOG, 0, 4'he, 16'hffff, 4'hf);
    for (int p = 0; p < NUM_PORTS; p++)
      if (p != i)
        bench.gen_mode[p] = GEN_OFF;
    k = 0;
    for (int v = 1; v < NUM_VCS; v++) begin
      bench.vc_dest[NUM_VCS * i + v]  = (v == lone) ? x : o;
      bench.vc_class[NUM_VCS * i + v] = (v == lone) ? d : c;
      if (v != lone)
        pair[k++] = v;
    end
    wait_cycles(30);
    bench.clear_statistics();
    wait_cycles(600);
    counts = '{0, 0, 0, 0};
    for (int n = 0; n < bench.input_log[i].size(); n++)
      counts[bench.input_log[i][n]]++;
    $display("NOTE input %0d, VC %0d to output %0d class %0d, VCs %0d and %0d to output %0d class %0d: grants %0d/%0d/%0d",
             i, lone, x, d, pair[0], pair[1], o, c, counts[lone], counts[pair[0]], counts[pair[1]]);
    bench.check(counts[lone] >= 150, $sformatf("input %0d VC %0d granted %0d times in 600 cycles", i, lone, counts[lone]));
    bench.check(counts[pair[1]] >= 50 && counts[pair[0]] - counts[pair[1]] <= 1 && counts[pair[1]] - counts[pair[0]] <= 1,
                $sformatf("input %0d: VCs %0d and %0d with equal heads granted %0d and %0d times in 600 cycles",
                          i, pair[0], pair[1], counts[pair[0]], counts[pair[1]]));
    drain();
  endtask

  task automatic test_vc_starve();
    power_on();
    vc_starve_case(0, 9, 2, 4, 1);
    vc_starve_case(0, 9, 2, 4, 1, 3);
    for (int round = 0; round < 3; round++) begin
      int o;
      o = bench.urand(NUM_PORTS);
      vc_starve_case(bench.urand(NUM_PORTS), (o + 1 + bench.urand(NUM_PORTS - 1)) % NUM_PORTS, bench.urand(NUM_CLASSES),
                     o, bench.urand(NUM_CLASSES));
    end
    $display("NOTE a live head was passed over by at most %0d matches", bench.passed_over_max);
  endtask

  // CREDIT COUNT RANGE
  // CREDIT_INIT 63 for class 1. Before any flit, output 6 returns one credit
  // and output 11 returns 63, which takes its count to the top of the range.
  // With every credit then withheld, each output delivers exactly its count.
  task automatic test_credit_bound();
    int outputs [3];
    int extra [3];
    power_on();
    reset_with_credit_init(16, 63, 16, 16);
    wait_cycles(RESET_EXIT_EDGES + 4);
    outputs = '{6, 11, 3};
    extra   = '{1, 63, 0};
    foreach (outputs[k])
      if (extra[k] > 0)
        bench.return_unused(outputs[k], 1, extra[k]);
    wait_cycles(80);
    foreach (outputs[k])
      check_count(outputs[k], 1, 63 + extra[k], $sformatf("after %0d credits returned before any flit", extra[k]));

    bench.credits(0, 0);
    bench.traffic(GEN_BACKLOG, 0, 4'h2, 16'hffff, 4'h2);
    for (int i = 0; i < NUM_PORTS; i++)
      bench.vc_dest[NUM_VCS * i + 1] = outputs[i % 3];
    bench.clear_statistics();
    wait_cycles(400);
    bench.traffic_off();
    wait_cycles(20);
    foreach (outputs[k]) begin
      bench.check(bench.delivered(outputs[k], 1) == 63 + extra[k],
                  $sformatf("output %0d class 1 delivered %0d flits with no credit returned, count %0d", outputs[k],
                            bench.delivered(outputs[k], 1), 63 + extra[k]));
      apb_check(ADDR_CREDIT_COUNT + 12'(4 * (NUM_CLASSES * outputs[k] + 1)));
    end
    drain();
    wait_buffers_empty();
    foreach (outputs[k])
      check_count(outputs[k], 1, 63 + extra[k], "after draining");

    // class 1 traffic with credits returned at random rates
    bench.traffic(GEN_RATE, 400, 4'hf, 16'hffff, 4'h2);
    bench.credits(64, 1024);
    wait_cycles(400);
    drain();
    wait_buffers_empty();
    foreach (outputs[k])
      check_count(outputs[k], 1, 63 + extra[k], "after random traffic");
  endtask

  // PRESETN ALONE
  // Weights away from 0 and GRANT_EN cleared while traffic waits. presetn
  // falls between clk edges, so the core's copy takes its reset values at the
  // third edge after it, matches start in the cycle after that edge, and the
  // first grant is seen in the cycle after that.
  task automatic test_preset_grant();
    power_on();
    bench.traffic(GEN_RATE, 500, 4'hf, 16'hffff, 4'hf);
    bench.credits(256, 1024);
    for (int round = 0; round < 8; round++) begin
      real offset;
      bit  seen [7];
      for (int n = 0; n < 4; n++)
        apb_write(ADDR_WRR_WEIGHT + 12'(4 * bench.urand(NUM_PORTS)), 32'(1 + bench.urand(4095)));
      apb_write(ADDR_CTRL, 32'h0);
      wait_settled(100);
      wait_cycles(30);

      offset = 0.05 + 0.1 * real'(round);
      @(posedge clk);
      #(offset);
      presetn = 1'b0;
      fork
        begin
          repeat (PRESET_MIN_CYCLES) @(posedge pclk);
          #(DRIVE_SKEW);
          presetn = 1'b1;
        end
        begin
          @(posedge clk);
          for (int k = 2; k <= 6; k++) begin
            @(negedge clk);
            seen[k] = |gnt_valid;
            @(posedge clk);
          end
        end
      join
      for (int k = 2; k <= PRESET_SYNC_EDGES + 1; k++)
        bench.check(!seen[k], $sformatf("grant in the cycle that ends at clk edge %0d after presetn fell %0.2f ns after an edge",
                                        k, offset));
      bench.check(seen[PRESET_SYNC_EDGES + 2],
                  $sformatf("no grant in the cycle that ends at clk edge %0d after presetn fell %0.2f ns after an edge",
                            PRESET_SYNC_EDGES + 2, offset));
      wait_cycles(100 + bench.urand(100));
    end
  endtask

  // PRESETN OVER THE RELEASE OF RST_N
  // CREDIT_INIT of one class is written, rst_n is held and released, and
  // presetn falls lead clk edges before the counts' last load, the third
  // edge after rst_n rises. From lead 4 on the counts start from 16, up to
  // lead 2 from the value written, and at lead 3 from either.
  int preset_old   = 0;
  int preset_reset = 0;

  task automatic test_preset_window();
    power_on();
    for (int lead = PRESET_FIRST_LEAD; lead <= PRESET_LAST_LEAD; lead++) begin
      int          c;
      int          value;
      int          first_value;
      int          values [NUM_CLASSES];
      logic [31:0] rdata;
      real         offset;
      c      = (lead - PRESET_FIRST_LEAD) % NUM_CLASSES;
      value  = 2 + bench.urand(12);
      offset = 0.2 + 0.1 * real'(bench.urand(7));
      apb_write(ADDR_CREDIT_INIT + 12'(4 * c), 32'(value));
      wait_settled(100);

      @(negedge clk);
      fork
        begin
          bench.rst_n_next = 0;
          wait_cycles(PRESET_RST_HOLD);
          bench.rst_n_next = 1;
        end
        begin
          repeat (PRESET_RST_HOLD + 3 - lead) @(posedge clk);
          #(offset);
          presetn     = 1'b0;
          apb_psel    = 1'b0;
          apb_penable = 1'b0;
          repeat (PRESET_MIN_CYCLES) @(posedge pclk);
          #(DRIVE_SKEW);
          presetn = 1'b1;
        end
      join
      wait_cycles(RESET_EXIT_EDGES + 4);

      for (int n = 0; n < 3; n++) begin
        int o;
        o = bench.urand(NUM_PORTS);
        apb_read(ADDR_CREDIT_COUNT + 12'(4 * (NUM_CLASSES * o + c)), rdata);
        if (n == 0)
          first_value = int'(rdata);
        bench.check(int'(rdata) == first_value, $sformatf("CREDIT_COUNT[%0d][%0d] reads %0d, another output of the class %0d",
                                                         o, c, rdata, first_value));
        if (lead >= PRESET_SYNC_EDGES + 1)
          bench.check(rdata == 32'(CREDIT_INIT_RESET),
                      $sformatf("CREDIT_COUNT[%0d][%0d] reads %0d, presetn fell %0d edges before the last load (written %0d)",
                                o, c, rdata, lead, value));
        else if (lead <= PRESET_SYNC_EDGES - 1)
          bench.check(rdata == 32'(value),
                      $sformatf("CREDIT_COUNT[%0d][%0d] reads %0d, presetn fell %0d edges before the last load (written %0d)",
                                o, c, rdata, lead, value));
        else
          bench.check(rdata == 32'(value) || rdata == 32'(CREDIT_INIT_RESET),
                      $sformatf("CREDIT_COUNT[%0d][%0d] reads %0d at the edge where either value is allowed (written %0d)",
                                o, c, rdata, value));
      end
      if (first_value == CREDIT_INIT_RESET)
        preset_reset++;
      else
        preset_old++;
      if (bench.trace)
        $display("TRACE presetn %0d edges before the last load, offset %0.1f ns: class %0d count %0d (written %0d)",
                 lead, offset, c, first_value, value);

      bench.capacity[c] = first_value;
      for (int k = 0; k < NUM_CLASSES; k++)
        values[k] = bench.capacity[k];
      credit_round(values, WINDOW_TRAFFIC_CYCLES, 0);
    end
    $display("NOTE presetn sweep: %0d releases started from the written value, %0d from the reset value", preset_old, preset_reset);
  endtask

  // TEST MODE
  // The steps are shared with the separate test-mode bench and report through these two.
  function automatic void check(bit condition, string message);
    bench.check(condition, message);
  endfunction

  function automatic void fail(string message);
    bench.fail(message);
  endfunction

  `include "xbar_test_mode_steps.svh"

  // Where the top's chains have shifted, the APB outputs follow scan data until presetn
  always @(negedge pclk)
    if (!apb_scan_data)
      bench.apb_monitor(presetn, presetn_at_edge, apb_psel, apb_penable, apb_pwrite, apb_pready, apb_prdata);

  // RUN SELECTION
  initial begin
    int    seed;
    string name;
    seed = 1;
    if ($value$plusargs("test=%s", name))
      bench.test_name = name;
    void'($value$plusargs("seed=%d", seed));
    bench.trace = $test$plusargs("trace");
    bench.rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    port_model_on = bench.test_name != "test_mode";
    $display("NOTE test %s seed %0d clk %0.3f ns, SKID_DEPTH %0d", bench.test_name, seed, clk_period, SKID_DEPTH);
    #1;
    case (bench.test_name)
      "workload":    test_workload();
      "starve":      test_starve();
      "priority":    test_priority();
      "vc_pair":     begin test_vc_pair(); settle_between_tests(); test_vc_starve(); end
      "reset_core":  test_reset_core();
      "reset_apb":   begin test_reset_apb(); settle_between_tests(); test_preset_grant(); end
      "reset_both":  begin test_reset_both(); settle_between_tests(); test_preset_window(); end
      "reset_xfer":  test_reset_xfer();
      "credit_init": begin test_credit_init(); settle_between_tests(); test_credit_bound(); end
      "apb":         test_apb();
      "random":      test_random();
      "test_mode":   test_mode_sequence();
      default:       bench.fail($sformatf("unknown test %s", bench.test_name));
    endcase
    finish_run();
  end

endmodule
