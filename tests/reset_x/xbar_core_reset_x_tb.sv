// Four-state reset test of the switch core's netlist from an unknown start.
`timescale 1ns/1ps

module xbar_core_reset_x_tb;
  import xbar_pkg::*;

  localparam realtime CLK_PERIOD      = 1.0;
  localparam realtime PCLK_PERIOD     = 10.0;
  localparam realtime TEST_CLK_PERIOD = 2.5;
  localparam int CORE_RESET_CYCLES = 4;              // rst_n minimum, clk cycles
  localparam int APB_RESET_CYCLES  = 4;              // presetn minimum, pclk cycles
  localparam int SETTLE_EDGES      = 4;              // clk edges to leave reset
  localparam int ENTRY_EDGES       = 3;              // clk edges until the outputs are low
  localparam int CHECK_CYCLES      = 500;
  localparam int APB_WAIT_CYCLES   = 32;             // pclk cycles for pready
  localparam logic [31:0] ID_VALUE = 32'h5842_0001;
  localparam int REPORT_LIMIT      = 10;

  // CLOCKS
  // The clocks are offset so that no edge of one meets an edge of another
  // or the falling edge of clk, where the outputs are sampled.
  logic clk      = 1'b0;
  logic pclk     = 1'b0;
  logic test_clk = 1'b0;

  initial forever #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #3.2;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end
  initial begin
    #0.35;
    forever #(TEST_CLK_PERIOD / 2) test_clk = ~test_clk;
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

  // INPUTS
  // Data inputs stay unknown throughout, and so does scan_in, which has no
  // function outside test mode.
  initial begin
    rst_n         = 1'b0;
    presetn       = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    req_valid     = '0;
    credit_return = '0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    in_flit       = 'x;
    req_dest      = 'x;
    req_class     = 'x;
    apb_pwdata    = 'x;
    scan_in       = 'x;
  end

  // RESETS
  event core_released;
  event apb_released;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
    -> core_released;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #(PCLK_PERIOD / 4) presetn = 1'b1;
    -> apb_released;
  end

  // OUTPUTS IN RESET
  // The grant and output registers have a synchronous reset behind the
  // synchroniser and one stage of reset copies, so they are low from the
  // third clk edge after rst_n falls until the release.
  int reset_cycles_high = 0;

  initial begin
    repeat (ENTRY_EDGES) @(posedge clk);
    forever begin
      @(negedge clk);
      if (rst_n === 1'b1)
        break;
      if ({gnt_valid, gnt_vc, out_valid, out_class} !== '0) begin
        if (reset_cycles_high < REPORT_LIMIT)
          $display("xbar_core_reset_x_tb: in reset at %0.1f ns: gnt_valid=%h gnt_vc=%h out_valid=%h out_class=%h",
                   $realtime, gnt_valid, gnt_vc, out_valid, out_class);
        reset_cycles_high++;
      end
    end
  end

  // UNKNOWN OUTPUTS
  int unknown_cycles = 0;
  bit check_done = 1'b0;

  task automatic report_unknown(input int cycle);
    if (unknown_cycles < REPORT_LIMIT)
      $display("xbar_core_reset_x_tb: cycle %0d at %0.1f ns: gnt_valid=%h gnt_vc=%h out_valid=%h out_class=%h apb_pready=%b apb_pslverr=%b apb_prdata=%h",
               cycle, $realtime, gnt_valid, gnt_vc, out_valid, out_class, apb_pready, apb_pslverr,
               apb_prdata);
    unknown_cycles++;
  endtask

  initial begin
    @core_released;
    repeat (SETTLE_EDGES) @(posedge clk);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({gnt_valid, gnt_vc, out_valid, out_class, apb_pready, apb_pslverr, apb_prdata}))
        report_unknown(cycle);
    end
    check_done = 1'b1;
  end

  // ID READ
  // The master drives a quarter period after the rising edge of pclk and
  // samples the response at the falling edge.
  bit id_read_done = 1'b0;
  logic [31:0] id_value;
  logic id_error;

  initial begin
    @apb_released;
    repeat (2) @(posedge pclk);
    #(PCLK_PERIOD / 4);
    apb_psel   = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr  = 12'h000;
    @(posedge pclk);
    #(PCLK_PERIOD / 4) apb_penable = 1'b1;
    for (int cycle = 0; cycle < APB_WAIT_CYCLES && !id_read_done; cycle++) begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        id_value     = apb_prdata;
        id_error     = apb_pslverr;
        id_read_done = 1'b1;
      end
    end
    @(posedge pclk);
    #(PCLK_PERIOD / 4);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  end

  // VERDICT
  initial begin
    wait (check_done);
    if (!id_read_done)
      $display("xbar_core_reset_x_tb: the ID read got no apb_pready in %0d pclk cycles", APB_WAIT_CYCLES);
    else if (id_value !== ID_VALUE || id_error !== 1'b0)
      $display("xbar_core_reset_x_tb: ID read gave %h with apb_pslverr %b, expected %h", id_value,
               id_error, ID_VALUE);
    if (unknown_cycles == 0 && reset_cycles_high == 0 && id_read_done && id_value === ID_VALUE && id_error === 1'b0) begin
      $display("xbar_core_reset_x_tb: PASS outputs low in reset, %0d cycles known from clk edge %0d after rst_n rose, ID %h",
               CHECK_CYCLES, SETTLE_EDGES, id_value);
      $finish;
    end
    $display("xbar_core_reset_x_tb: FAIL %0d of %0d cycles with an unknown control output, %0d cycles in reset with an output not low, ID read %s",
             unknown_cycles, CHECK_CYCLES, reset_cycles_high, id_read_done ? "answered" : "unanswered");
    $fatal(1, "reset test failed");
  end

  initial begin
    #(CORE_RESET_CYCLES * CLK_PERIOD + CHECK_CYCLES * CLK_PERIOD + 100 * PCLK_PERIOD);
    $fatal(1, "xbar_core_reset_x_tb: FAIL time-out");
  end

endmodule
