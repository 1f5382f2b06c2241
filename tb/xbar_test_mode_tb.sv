`timescale 1ns/1ps

module xbar_core_tb_test;

  import xbar_pkg::*;

  localparam int  HEADS           = NUM_PORTS * NUM_VCS;
  localparam real DRIVE_SKEW      = 0.1;
  localparam real TEST_CLK_PERIOD = 2.5;
  localparam real TEST_CLK_FIRST  = 0.7;             // first rising edge of test_clk
  localparam real PCLK_PERIOD     = 10.0;
  localparam real WATCHDOG_NS     = 20_000.0;
  localparam int  RST_MIN_CYCLES  = 4;               // minimum length of rst_n, in clk and in test_clk cycles
  localparam int  APB_TIMEOUT     = 64;

  // CLOCKS
  // clk and pclk keep running in test mode, where the shift phases must replace them.
  real  clk_period = 1.0;
  logic clk        = 1'b0;
  logic pclk       = 1'b0;
  logic test_clk   = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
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
  logic [NUM_PORTS*NUM_CLASSES-1:0]  credit_return = '0;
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

  // RESULTS
  int    fail_count    = 0;
  string first_failure = "";

  function automatic void fail(string message);
    fail_count++;
    if (fail_count == 1)
      first_failure = $sformatf("%0t: %s", $realtime, message);
    if (fail_count <= 30)
      $display("ERROR %0t: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog expired at %0t", $realtime);
    $fatal(1, "watchdog");
  end

  // APB WRITE
  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    int waited;
    @(posedge pclk);
    #(DRIVE_SKEW);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = addr;
    apb_pwdata  = data;
    @(posedge pclk);
    #(DRIVE_SKEW);
    apb_penable = 1'b1;
    waited      = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (!apb_pready && waited < APB_TIMEOUT);
    check(apb_pready && !apb_pslverr, $sformatf("APB write of 0x%03h did not complete", addr));
    @(posedge pclk);
    #(DRIVE_SKEW);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  `include "xbar_test_mode_steps.svh"

  // SEQUENCE
  initial begin
    test_mode_sequence();

    if (fail_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors, first at %s", fail_count, first_failure);
      $fatal(1, "bench failed");
    end
    $finish;
  end

endmodule
