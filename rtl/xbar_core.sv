// Sixteen-port switch core: eight datapath tiles and their control.
module xbar_core import xbar_pkg::*; (
  input  logic                                   clk,
  input  logic                                   pclk,
  input  logic                                   test_clk,
  input  logic                                   rst_n,
  input  logic                                   presetn,
  input  logic                                   test_mode,
  input  logic [NUM_PORTS*FLIT_BITS-1:0]         in_flit,
  output logic [NUM_PORTS*FLIT_BITS-1:0]         out_flit,
  output logic [NUM_PORTS-1:0]                   out_valid,
  output logic [NUM_PORTS*CLASS_BITS-1:0]        out_class,
  input  logic [NUM_PORTS*NUM_VCS-1:0]           req_valid,
  input  logic [NUM_PORTS*NUM_VCS*PORT_BITS-1:0] req_dest,
  input  logic [NUM_PORTS*NUM_VCS*CLASS_BITS-1:0] req_class,
  output logic [NUM_PORTS-1:0]                   gnt_valid,
  output logic [NUM_PORTS*VC_BITS-1:0]           gnt_vc,
  input  logic [NUM_PORTS*NUM_CLASSES-1:0]       credit_return,
  input  logic                                   apb_psel,
  input  logic                                   apb_penable,
  input  logic                                   apb_pwrite,
  input  logic [11:0]                            apb_paddr,
  input  logic [31:0]                            apb_pwdata,
  output logic [31:0]                            apb_prdata,
  output logic                                   apb_pready,
  output logic                                   apb_pslverr,
  input  logic                                   scan_en,
  // The top chains are stitched in the layout, so their inputs are open here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]                 scan_out
);

  localparam int HALF_PORTS = NUM_PORTS / 2;
  localparam int CLOCK_GROUPS = 4;               // tile pairs, one shift phase each
  localparam int OUTPUT_GROUP = 4;               // outputs per reset copy in the loop

  // Clocks and resets
  logic [CLOCK_GROUPS-1:0] shift_phase;
  logic [CLOCK_GROUPS-1:0] clk_group;
  logic                    pclk_muxed;
  logic                    core_clk;
  logic                    core_rst_n;

  // Reset copies
  logic                                 apb_rst_n;
  logic                                 tracker_north_rst_n;
  logic                                 tracker_south_rst_n;
  logic [NUM_PORTS/OUTPUT_GROUP-1:0]    request_group_rst_n;
  logic [NUM_PORTS/OUTPUT_GROUP-1:0]    sched_group_rst_n;
  logic [NUM_PORTS-1:0]                 request_rst_n;         // by output
  logic [NUM_PORTS-1:0]                 sched_rst_n;           // by output
  logic                                 accept_rst_n;
  logic                                 credit_north_rst_n;
  logic                                 credit_south_rst_n;
  logic                                 flit_ctrl_north_rst_n;
  logic                                 flit_ctrl_south_rst_n;
  logic [CLOCK_GROUPS-1:0]              retime_rst_n;

  // Scan enable
  logic [CLOCK_GROUPS-1:0] retime_source;
  logic [CLOCK_GROUPS-1:0] scan_en_retimed;
  logic [CLOCK_GROUPS-1:0] scan_en_phase;

  // Configuration
  logic [NUM_PORTS-1:0]                   cfg_grant_en;
  logic [NUM_CLASSES*CREDIT_INIT_BITS-1:0] cfg_credit_init;
  logic [NUM_PORTS*3*WEIGHT_BITS-1:0]     cfg_wrr_weight;

  // Requests and matches
  logic [NUM_PORTS*NUM_CLASSES*NUM_PORTS-1:0] request;      // [(o*4 + c)*16 + i]
  logic [NUM_PORTS*NUM_VCS-1:0]               vc_live;
  logic [NUM_PORTS*NUM_VCS*PORT_BITS-1:0]     vc_dest;
  logic [NUM_PORTS*NUM_VCS*CLASS_BITS-1:0]    vc_class;
  logic [NUM_PORTS-1:0]                       match_valid;
  logic [NUM_PORTS*PORT_BITS-1:0]             match_input;
  logic [NUM_PORTS*CLASS_BITS-1:0]            match_class;

  // Credits and skid
  logic [NUM_PORTS*NUM_CLASSES-1:0]                   credit_stop;
  logic [NUM_PORTS*NUM_CLASSES-1:0]                   credit_low;
  logic [NUM_PORTS*NUM_CLASSES*CREDIT_COUNT_BITS-1:0] credit_count;
  logic [NUM_PORTS-1:0]                               match_credited;
  logic [NUM_PORTS*NUM_CLASSES-1:0]                   credit_waiting;
  logic [NUM_PORTS-1:0]                               waiting_full;
  logic [NUM_PORTS*2-1:0]                             skid_occupied;
  logic [NUM_PORTS*2-1:0]                             skid_waiting;

  // Tile command bus
  logic [NUM_PORTS-1:0]            ctl_in_en;
  logic [NUM_PORTS-1:0]            ctl_xbar_valid;
  logic [NUM_PORTS*PORT_BITS-1:0]  ctl_xbar_port;
  logic [NUM_PORTS-1:0]            ctl_out_load;
  logic [NUM_PORTS*SKID_DEPTH-1:0] ctl_skid_read;
  logic [NUM_PORTS*SKID_DEPTH-1:0] ctl_skid_write;

  // Tile slices
  logic [NUM_TILES-1:0][NUM_PORTS*SLICE_BITS-1:0] tile_in_flit;
  logic [NUM_TILES-1:0][NUM_PORTS*SLICE_BITS-1:0] tile_out_flit;

  // SHIFT CLOCKS
  xbar_shift_clk_gen u_shift_clk_gen (
    .test_clk    (test_clk),
    .rst_n       (rst_n),
    .shift_phase (shift_phase)
  );

  // CLOCK SELECTION
  xbar_clock_mux u_clk_mux0 (
    .clk0    (clk),
    .clk1    (shift_phase[0]),
    .select  (test_mode),
    .clk_out (clk_group[0])
  );

  xbar_clock_mux u_clk_mux1 (
    .clk0    (clk),
    .clk1    (shift_phase[1]),
    .select  (test_mode),
    .clk_out (clk_group[1])
  );

  xbar_clock_mux u_clk_mux2 (
    .clk0    (clk),
    .clk1    (shift_phase[2]),
    .select  (test_mode),
    .clk_out (clk_group[2])
  );

  xbar_clock_mux u_clk_mux3 (
    .clk0    (clk),
    .clk1    (shift_phase[3]),
    .select  (test_mode),
    .clk_out (clk_group[3])
  );

  xbar_clock_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (shift_phase[0]),
    .select  (test_mode),
    .clk_out (pclk_muxed)
  );

  assign core_clk = clk_group[0];

  // CORE RESET
  xbar_reset_sync u_rst_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n)
  );

  // RESET COPIES
  // Each copy serves one group of at most a few hundred flops and is placed
  // with it. Every flop of the core domain is exactly one copy away from
  // u_rst_sync, so all of them leave reset on the same edge.
  xbar_reset_copy u_rst_copy_apb (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_copy (apb_rst_n)
  );

  xbar_reset_copy u_rst_copy_tracker_north (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_copy (tracker_north_rst_n)
  );

  xbar_reset_copy u_rst_copy_tracker_south (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_copy (tracker_south_rst_n)
  );

  xbar_reset_copy u_rst_copy_requests_north0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_copy (request_group_rst_n[0])
  );

  xbar_reset_copy u_rst_copy_requests_north1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_copy (request_group_rst_n[1])
  );

  xbar_reset_copy u_rst_copy_requests_south0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_copy (request_group_rst_n[2])
  );

  xbar_reset_copy u_rst_copy_requests_south1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_copy (request_group_rst_n[3])
  );

  xbar_reset_copy u_rst_copy_sched0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_copy (sched_group_rst_n[0])
  );

  xbar_reset_copy u_rst_copy_sched1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_copy (sched_group_rst_n[1])
  );

  xbar_reset_copy u_rst_copy_sched2 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_copy (sched_group_rst_n[2])
  );

  xbar_reset_copy u_rst_copy_sched3 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_copy (sched_group_rst_n[3])
  );

  xbar_reset_copy u_rst_copy_accept (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_copy (accept_rst_n)
  );

  xbar_reset_copy u_rst_copy_credit_north (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_copy (credit_north_rst_n)
  );

  xbar_reset_copy u_rst_copy_credit_south (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_copy (credit_south_rst_n)
  );

  xbar_reset_copy u_rst_copy_flit_ctrl_north (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_copy (flit_ctrl_north_rst_n)
  );

  xbar_reset_copy u_rst_copy_flit_ctrl_south (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_copy (flit_ctrl_south_rst_n)
  );

  for (genvar out_port = 0; out_port < NUM_PORTS; out_port++) begin : g_output_reset
    assign request_rst_n[out_port] = request_group_rst_n[out_port / OUTPUT_GROUP];
    assign sched_rst_n[out_port] = sched_group_rst_n[out_port / OUTPUT_GROUP];
  end

  // SCAN ENABLE RETIMING
  // Each phase takes the enable from the phase before it, so a change reaches
  // the phases in order and each group has a whole shift period to spread it.
  // Each flop runs on its group's clock and clears with the core reset
  // through a copy of its own, so every retimed enable stays 0 until the core
  // leaves reset.
  assign retime_source = {scan_en_retimed[CLOCK_GROUPS-2:0], scan_en};

  xbar_reset_copy u_rst_copy_scan_en0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_copy (retime_rst_n[0])
  );

  xbar_scan_en_retime u_scan_en_retime0 (
    .clk        (clk_group[0]),
    .core_rst_n (retime_rst_n[0]),
    .scan_en    (retime_source[0]),
    .retimed    (scan_en_retimed[0])
  );

  xbar_reset_copy u_rst_copy_scan_en1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_copy (retime_rst_n[1])
  );

  xbar_scan_en_retime u_scan_en_retime1 (
    .clk        (clk_group[1]),
    .core_rst_n (retime_rst_n[1]),
    .scan_en    (retime_source[1]),
    .retimed    (scan_en_retimed[1])
  );

  xbar_reset_copy u_rst_copy_scan_en2 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_copy (retime_rst_n[2])
  );

  xbar_scan_en_retime u_scan_en_retime2 (
    .clk        (clk_group[2]),
    .core_rst_n (retime_rst_n[2]),
    .scan_en    (retime_source[2]),
    .retimed    (scan_en_retimed[2])
  );

  xbar_reset_copy u_rst_copy_scan_en3 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_copy (retime_rst_n[3])
  );

  xbar_scan_en_retime u_scan_en_retime3 (
    .clk        (clk_group[3]),
    .core_rst_n (retime_rst_n[3]),
    .scan_en    (retime_source[3]),
    .retimed    (scan_en_retimed[3])
  );

  assign scan_en_phase = scan_en_retimed & {CLOCK_GROUPS{test_mode}};

  // APB REGISTERS
  xbar_apb_regs u_apb_regs (
    .pclk            (pclk_muxed),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (core_clk),
    .core_rst_n      (apb_rst_n),
    .credit_count    (credit_count),
    .skid_occupied   (skid_occupied),
    .skid_waiting    (skid_waiting),
    .cfg_grant_en    (cfg_grant_en),
    .cfg_credit_init (cfg_credit_init),
    .cfg_wrr_weight  (cfg_wrr_weight)
  );

  // REQUEST TRACKERS
  xbar_req_tracker u_tracker_north (
    .clk        (core_clk),
    .core_rst_n (tracker_north_rst_n),
    .req_valid  (req_valid[0 +: HALF_PORTS*NUM_VCS]),
    .req_dest   (req_dest[0 +: HALF_PORTS*NUM_VCS*PORT_BITS]),
    .req_class  (req_class[0 +: HALF_PORTS*NUM_VCS*CLASS_BITS]),
    .gnt_valid  (gnt_valid[0 +: HALF_PORTS]),
    .gnt_vc     (gnt_vc[0 +: HALF_PORTS*VC_BITS]),
    .vc_live    (vc_live[0 +: HALF_PORTS*NUM_VCS]),
    .vc_dest    (vc_dest[0 +: HALF_PORTS*NUM_VCS*PORT_BITS]),
    .vc_class   (vc_class[0 +: HALF_PORTS*NUM_VCS*CLASS_BITS])
  );

  xbar_req_tracker u_tracker_south (
    .clk        (core_clk),
    .core_rst_n (tracker_south_rst_n),
    .req_valid  (req_valid[HALF_PORTS*NUM_VCS +: HALF_PORTS*NUM_VCS]),
    .req_dest   (req_dest[HALF_PORTS*NUM_VCS*PORT_BITS +: HALF_PORTS*NUM_VCS*PORT_BITS]),
    .req_class  (req_class[HALF_PORTS*NUM_VCS*CLASS_BITS +: HALF_PORTS*NUM_VCS*CLASS_BITS]),
    .gnt_valid  (gnt_valid[HALF_PORTS +: HALF_PORTS]),
    .gnt_vc     (gnt_vc[HALF_PORTS*VC_BITS +: HALF_PORTS*VC_BITS]),
    .vc_live    (vc_live[HALF_PORTS*NUM_VCS +: HALF_PORTS*NUM_VCS]),
    .vc_dest    (vc_dest[HALF_PORTS*NUM_VCS*PORT_BITS +: HALF_PORTS*NUM_VCS*PORT_BITS]),
    .vc_class   (vc_class[HALF_PORTS*NUM_VCS*CLASS_BITS +: HALF_PORTS*NUM_VCS*CLASS_BITS])
  );

  // REQUEST BANKS
  xbar_req_bank #(
    .FIRST_OUTPUT (0)
  ) u_requests_north (
    .clk        (core_clk),
    .core_rst_n (request_rst_n[0 +: HALF_PORTS]),
    .req_valid  (req_valid),
    .req_dest   (req_dest),
    .req_class  (req_class),
    .gnt_valid  (gnt_valid),
    .gnt_vc     (gnt_vc),
    .request    (request[0 +: HALF_PORTS*NUM_CLASSES*NUM_PORTS])
  );

  xbar_req_bank #(
    .FIRST_OUTPUT (HALF_PORTS)
  ) u_requests_south (
    .clk        (core_clk),
    .core_rst_n (request_rst_n[HALF_PORTS +: HALF_PORTS]),
    .req_valid  (req_valid),
    .req_dest   (req_dest),
    .req_class  (req_class),
    .gnt_valid  (gnt_valid),
    .gnt_vc     (gnt_vc),
    .request    (request[HALF_PORTS*NUM_CLASSES*NUM_PORTS +: HALF_PORTS*NUM_CLASSES*NUM_PORTS])
  );

  // ALLOCATOR
  xbar_allocator u_allocator (
    .clk            (core_clk),
    .sched_rst_n    (sched_rst_n),
    .accept_rst_n   (accept_rst_n),
    .request        (request),
    .vc_live        (vc_live),
    .vc_dest        (vc_dest),
    .vc_class       (vc_class),
    .credit_stop    (credit_stop),
    .credit_low     (credit_low),
    .waiting_full   (waiting_full),
    .cfg_grant_en   (cfg_grant_en),
    .cfg_wrr_weight (cfg_wrr_weight),
    .gnt_valid      (gnt_valid),
    .gnt_vc         (gnt_vc),
    .match_valid    (match_valid),
    .match_input    (match_input),
    .match_class    (match_class)
  );

  // CREDIT COUNTERS
  xbar_credit u_credit_north (
    .clk             (core_clk),
    .core_rst_n      (credit_north_rst_n),
    .credit_return   (credit_return[0 +: HALF_PORTS*NUM_CLASSES]),
    .cfg_credit_init (cfg_credit_init),
    .match_valid     (match_valid[0 +: HALF_PORTS]),
    .match_class     (match_class[0 +: HALF_PORTS*CLASS_BITS]),
    .credit_stop     (credit_stop[0 +: HALF_PORTS*NUM_CLASSES]),
    .credit_low      (credit_low[0 +: HALF_PORTS*NUM_CLASSES]),
    .credit_count    (credit_count[0 +: HALF_PORTS*NUM_CLASSES*CREDIT_COUNT_BITS]),
    .match_credited  (match_credited[0 +: HALF_PORTS]),
    .credit_waiting  (credit_waiting[0 +: HALF_PORTS*NUM_CLASSES])
  );

  xbar_credit u_credit_south (
    .clk             (core_clk),
    .core_rst_n      (credit_south_rst_n),
    .credit_return   (credit_return[HALF_PORTS*NUM_CLASSES +: HALF_PORTS*NUM_CLASSES]),
    .cfg_credit_init (cfg_credit_init),
    .match_valid     (match_valid[HALF_PORTS +: HALF_PORTS]),
    .match_class     (match_class[HALF_PORTS*CLASS_BITS +: HALF_PORTS*CLASS_BITS]),
    .credit_stop     (credit_stop[HALF_PORTS*NUM_CLASSES +: HALF_PORTS*NUM_CLASSES]),
    .credit_low      (credit_low[HALF_PORTS*NUM_CLASSES +: HALF_PORTS*NUM_CLASSES]),
    .credit_count    (credit_count[HALF_PORTS*NUM_CLASSES*CREDIT_COUNT_BITS +: HALF_PORTS*NUM_CLASSES*CREDIT_COUNT_BITS]),
    .match_credited  (match_credited[HALF_PORTS +: HALF_PORTS]),
    .credit_waiting  (credit_waiting[HALF_PORTS*NUM_CLASSES +: HALF_PORTS*NUM_CLASSES])
  );

  // FLIT CONTROL
  xbar_flit_ctrl u_flit_ctrl_north (
    .clk            (core_clk),
    .core_rst_n     (flit_ctrl_north_rst_n),
    .gnt_valid      (gnt_valid[0 +: HALF_PORTS]),
    .match_valid    (match_valid[0 +: HALF_PORTS]),
    .match_input    (match_input[0 +: HALF_PORTS*PORT_BITS]),
    .match_class    (match_class[0 +: HALF_PORTS*CLASS_BITS]),
    .match_credited (match_credited[0 +: HALF_PORTS]),
    .credit_waiting (credit_waiting[0 +: HALF_PORTS*NUM_CLASSES]),
    .ctl_in_en      (ctl_in_en[0 +: HALF_PORTS]),
    .ctl_xbar_valid (ctl_xbar_valid[0 +: HALF_PORTS]),
    .ctl_xbar_port  (ctl_xbar_port[0 +: HALF_PORTS*PORT_BITS]),
    .ctl_out_load   (ctl_out_load[0 +: HALF_PORTS]),
    .ctl_skid_read  (ctl_skid_read[0 +: HALF_PORTS*SKID_DEPTH]),
    .ctl_skid_write (ctl_skid_write[0 +: HALF_PORTS*SKID_DEPTH]),
    .out_valid      (out_valid[0 +: HALF_PORTS]),
    .out_class      (out_class[0 +: HALF_PORTS*CLASS_BITS]),
    .waiting_full   (waiting_full[0 +: HALF_PORTS]),
    .skid_occupied  (skid_occupied[0 +: HALF_PORTS*2]),
    .skid_waiting   (skid_waiting[0 +: HALF_PORTS*2])
  );

  xbar_flit_ctrl u_flit_ctrl_south (
    .clk            (core_clk),
    .core_rst_n     (flit_ctrl_south_rst_n),
    .gnt_valid      (gnt_valid[HALF_PORTS +: HALF_PORTS]),
    .match_valid    (match_valid[HALF_PORTS +: HALF_PORTS]),
    .match_input    (match_input[HALF_PORTS*PORT_BITS +: HALF_PORTS*PORT_BITS]),
    .match_class    (match_class[HALF_PORTS*CLASS_BITS +: HALF_PORTS*CLASS_BITS]),
    .match_credited (match_credited[HALF_PORTS +: HALF_PORTS]),
    .credit_waiting (credit_waiting[HALF_PORTS*NUM_CLASSES +: HALF_PORTS*NUM_CLASSES]),
    .ctl_in_en      (ctl_in_en[HALF_PORTS +: HALF_PORTS]),
    .ctl_xbar_valid (ctl_xbar_valid[HALF_PORTS +: HALF_PORTS]),
    .ctl_xbar_port  (ctl_xbar_port[HALF_PORTS*PORT_BITS +: HALF_PORTS*PORT_BITS]),
    .ctl_out_load   (ctl_out_load[HALF_PORTS +: HALF_PORTS]),
    .ctl_skid_read  (ctl_skid_read[HALF_PORTS*SKID_DEPTH +: HALF_PORTS*SKID_DEPTH]),
    .ctl_skid_write (ctl_skid_write[HALF_PORTS*SKID_DEPTH +: HALF_PORTS*SKID_DEPTH]),
    .out_valid      (out_valid[HALF_PORTS +: HALF_PORTS]),
    .out_class      (out_class[HALF_PORTS*CLASS_BITS +: HALF_PORTS*CLASS_BITS]),
    .waiting_full   (waiting_full[HALF_PORTS +: HALF_PORTS]),
    .skid_occupied  (skid_occupied[HALF_PORTS*2 +: HALF_PORTS*2]),
    .skid_waiting   (skid_waiting[HALF_PORTS*2 +: HALF_PORTS*2])
  );

  // TILES
  // Tile k carries bits 64k to 64k+63 of every port and runs on clock group k/2.
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_slice
    for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
      assign tile_in_flit[tile][port*SLICE_BITS +: SLICE_BITS] = in_flit[port*FLIT_BITS + tile*SLICE_BITS +: SLICE_BITS];
      assign out_flit[port*FLIT_BITS + tile*SLICE_BITS +: SLICE_BITS] = tile_out_flit[tile][port*SLICE_BITS +: SLICE_BITS];
    end
  end

  xbar_tile u_tile0 (
    .clk            (clk_group[0]),
    .in_flit        (tile_in_flit[0]),
    .out_flit       (tile_out_flit[0]),
    .ctl_in_en      (ctl_in_en),
    .ctl_xbar_valid (ctl_xbar_valid),
    .ctl_xbar_port  (ctl_xbar_port),
    .ctl_out_load   (ctl_out_load),
    .ctl_skid_read  (ctl_skid_read),
    .ctl_skid_write (ctl_skid_write),
    .scan_en        (scan_en_phase[0]),
    .test_mode      (test_mode),
    .scan_in        (scan_in[0 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[0 +: TILE_SCAN_CHAINS])
  );

  xbar_tile u_tile1 (
    .clk            (clk_group[0]),
    .in_flit        (tile_in_flit[1]),
    .out_flit       (tile_out_flit[1]),
    .ctl_in_en      (ctl_in_en),
    .ctl_xbar_valid (ctl_xbar_valid),
    .ctl_xbar_port  (ctl_xbar_port),
    .ctl_out_load   (ctl_out_load),
    .ctl_skid_read  (ctl_skid_read),
    .ctl_skid_write (ctl_skid_write),
    .scan_en        (scan_en_phase[0]),
    .test_mode      (test_mode),
    .scan_in        (scan_in[12 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[12 +: TILE_SCAN_CHAINS])
  );

  xbar_tile u_tile2 (
    .clk            (clk_group[1]),
    .in_flit        (tile_in_flit[2]),
    .out_flit       (tile_out_flit[2]),
    .ctl_in_en      (ctl_in_en),
    .ctl_xbar_valid (ctl_xbar_valid),
    .ctl_xbar_port  (ctl_xbar_port),
    .ctl_out_load   (ctl_out_load),
    .ctl_skid_read  (ctl_skid_read),
    .ctl_skid_write (ctl_skid_write),
    .scan_en        (scan_en_phase[1]),
    .test_mode      (test_mode),
    .scan_in        (scan_in[24 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[24 +: TILE_SCAN_CHAINS])
  );

  xbar_tile u_tile3 (
    .clk            (clk_group[1]),
    .in_flit        (tile_in_flit[3]),
    .out_flit       (tile_out_flit[3]),
    .ctl_in_en      (ctl_in_en),
    .ctl_xbar_valid (ctl_xbar_valid),
    .ctl_xbar_port  (ctl_xbar_port),
    .ctl_out_load   (ctl_out_load),
    .ctl_skid_read  (ctl_skid_read),
    .ctl_skid_write (ctl_skid_write),
    .scan_en        (scan_en_phase[1]),
    .test_mode      (test_mode),
    .scan_in        (scan_in[36 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[36 +: TILE_SCAN_CHAINS])
  );

  xbar_tile u_tile4 (
    .clk            (clk_group[2]),
    .in_flit        (tile_in_flit[4]),
    .out_flit       (tile_out_flit[4]),
    .ctl_in_en      (ctl_in_en),
    .ctl_xbar_valid (ctl_xbar_valid),
    .ctl_xbar_port  (ctl_xbar_port),
    .ctl_out_load   (ctl_out_load),
    .ctl_skid_read  (ctl_skid_read),
    .ctl_skid_write (ctl_skid_write),
    .scan_en        (scan_en_phase[2]),
    .test_mode      (test_mode),
    .scan_in        (scan_in[48 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[48 +: TILE_SCAN_CHAINS])
  );

  xbar_tile u_tile5 (
    .clk            (clk_group[2]),
    .in_flit        (tile_in_flit[5]),
    .out_flit       (tile_out_flit[5]),
    .ctl_in_en      (ctl_in_en),
    .ctl_xbar_valid (ctl_xbar_valid),
    .ctl_xbar_port  (ctl_xbar_port),
    .ctl_out_load   (ctl_out_load),
    .ctl_skid_read  (ctl_skid_read),
    .ctl_skid_write (ctl_skid_write),
    .scan_en        (scan_en_phase[2]),
    .test_mode      (test_mode),
    .scan_in        (scan_in[60 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[60 +: TILE_SCAN_CHAINS])
  );

  xbar_tile u_tile6 (
    .clk            (clk_group[3]),
    .in_flit        (tile_in_flit[6]),
    .out_flit       (tile_out_flit[6]),
    .ctl_in_en      (ctl_in_en),
    .ctl_xbar_valid (ctl_xbar_valid),
    .ctl_xbar_port  (ctl_xbar_port),
    .ctl_out_load   (ctl_out_load),
    .ctl_skid_read  (ctl_skid_read),
    .ctl_skid_write (ctl_skid_write),
    .scan_en        (scan_en_phase[3]),
    .test_mode      (test_mode),
    .scan_in        (scan_in[72 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[72 +: TILE_SCAN_CHAINS])
  );

  xbar_tile u_tile7 (
    .clk            (clk_group[3]),
    .in_flit        (tile_in_flit[7]),
    .out_flit       (tile_out_flit[7]),
    .ctl_in_en      (ctl_in_en),
    .ctl_xbar_valid (ctl_xbar_valid),
    .ctl_xbar_port  (ctl_xbar_port),
    .ctl_out_load   (ctl_out_load),
    .ctl_skid_read  (ctl_skid_read),
    .ctl_skid_write (ctl_skid_write),
    .scan_en        (scan_en_phase[3]),
    .test_mode      (test_mode),
    .scan_in        (scan_in[84 +: TILE_SCAN_CHAINS]),
    .scan_out       (scan_out[84 +: TILE_SCAN_CHAINS])
  );

  // TOP SCAN CHAINS
  assign scan_out[NUM_TILES*TILE_SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;

endmodule
