// APB3 register slave with the core's configuration copy on clk.
module xbar_apb_regs import xbar_pkg::*; (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Address bits 1:0 and write data above bit 11 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [NUM_PORTS*NUM_CLASSES*CREDIT_COUNT_BITS-1:0] credit_count,
  input  logic [NUM_PORTS*2-1:0]                             skid_occupied,
  input  logic [NUM_PORTS*2-1:0]                             skid_waiting,
  output logic [NUM_PORTS-1:0]                               cfg_grant_en,   // one copy per output
  output logic [NUM_CLASSES*CREDIT_INIT_BITS-1:0]            cfg_credit_init,
  output logic [NUM_PORTS*3*WEIGHT_BITS-1:0]                 cfg_wrr_weight
);

  localparam logic [31:0] ID_VALUE = 32'h5842_0001;
  localparam int          DATA_BITS = 3 * WEIGHT_BITS;       // widest field
  localparam int          WORD_BITS = 10;                     // paddr[11:2]
  localparam int          HALF_PORTS = NUM_PORTS / 2;
  localparam int          HALF_COUNTS = HALF_PORTS * NUM_CLASSES;

  logic                 preset_n_pclk;
  logic                 preset_n_clk;

  logic                 active;                               // access waits for the core
  logic                 pready_hold;
  logic                 request;                              // toggles once per crossing
  logic                 acknowledge_synced;
  logic                 start;
  logic                 done;
  logic [WORD_BITS-1:0] hold_address;
  logic                 hold_write;
  logic [DATA_BITS-1:0] hold_wdata;
  logic [DATA_BITS-1:0] read_hold;

  logic                 request_synced;
  logic                 acknowledge;
  logic                 request_event;
  logic                 write_event;
  logic [DATA_BITS-1:0] read_value;
  logic [DATA_BITS-1:0] read_data;

  logic                 select_id;
  logic                 select_ctrl;
  logic                 select_status;
  logic                 select_credit_init;
  logic                 select_weight;
  logic                 select_count;
  logic                 select_skid;
  logic                 read_only;
  logic                 access_error;
  logic                 read_valid;

  logic [1:0]                   class_index;
  logic [PORT_BITS-1:0]         port_index;
  logic [PORT_BITS+1:0]         count_index;                 // 4*o + c
  logic [CREDIT_COUNT_BITS-1:0] north_count;                 // outputs 0 to 7
  logic [CREDIT_COUNT_BITS-1:0] south_count;                 // outputs 8 to 15
  logic [CREDIT_COUNT_BITS-1:0] stored_count;
  logic [CREDIT_FIELD_BITS-1:0] count_value;
  logic [1:0]                   north_occupied;
  logic [1:0]                   south_occupied;
  logic [1:0]                   north_waiting;
  logic [1:0]                   south_waiting;

  // RESETS
  xbar_reset_sync u_preset_sync_pclk (
    .clk        (pclk),
    .rst_n      (presetn),
    .rst_n_sync (preset_n_pclk)
  );

  // The configuration copy and the acknowledge keep running while presetn
  // asserts, so on clk both edges of presetn pass a two-flop synchroniser.
  xbar_sync u_preset_sync_clk (
    .clk (clk),
    .d   (presetn),
    .q   (preset_n_clk)
  );

  // ADDRESS DECODE
  // Both halves decode the held address, which stays still for the whole access.
  assign select_id = hold_address == 10'd0;
  assign select_ctrl = hold_address == 10'd1;
  assign select_status = hold_address == 10'd2;
  assign select_credit_init = hold_address[9:2] == 8'd1;
  assign select_weight = hold_address[9:4] == 6'd4;
  assign select_count = hold_address[9:6] == 4'd2;
  assign select_skid = hold_address[9:4] == 6'd12;

  assign read_only = select_id || select_status || select_count || select_skid;
  assign access_error = !(read_only || select_ctrl || select_credit_init || select_weight) || (hold_write && read_only);

  assign class_index = hold_address[1:0];
  assign port_index = hold_address[PORT_BITS-1:0];
  assign count_index = hold_address[PORT_BITS+1:0];

  // APB SIDE
  // A transfer is taken in its setup or access phase, so one that opens
  // while the reset synchroniser still holds the slave is not lost.
  assign start = apb_psel && !active && !pready_hold;
  assign done = active && apb_penable && (request == acknowledge_synced);

  always_ff @(posedge pclk) begin
    if (!preset_n_pclk) begin
      active <= 1'b0;
      pready_hold <= 1'b0;
      request <= 1'b0;
    end else begin
      pready_hold <= done;
      if (start) begin
        active <= 1'b1;
      end else if (done) begin
        active <= 1'b0;
      end
      if (start && (apb_paddr[11:2] != '0)) begin
        request <= !request;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      hold_address <= apb_paddr[11:2];
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata[DATA_BITS-1:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (done) begin
      read_hold <= read_data;
    end
  end

  xbar_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // APB OUTPUTS
  assign apb_pready = pready_hold && preset_n_pclk;
  assign apb_pslverr = apb_pready && access_error;
  assign read_valid = apb_pready && !hold_write && !access_error;
  assign apb_prdata = {32{read_valid}} & (select_id ? ID_VALUE : {{(32-DATA_BITS){1'b0}}, read_hold});

  // CORE SIDE
  xbar_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  assign request_event = request_synced != acknowledge;
  assign write_event = request_event && hold_write;

  always_ff @(posedge clk) begin
    if (!preset_n_clk) begin
      acknowledge <= 1'b0;
    end else if (request_event) begin
      acknowledge <= request_synced;
    end
  end

  // READ DATA
  // The counts and skid states of each half are selected apart and joined
  // after, so that each half's selection can stand beside that half's
  // counters and skid control, and one value of each half runs to the read
  // data.
  assign north_count = credit_count[count_index[PORT_BITS:0]*CREDIT_COUNT_BITS +: CREDIT_COUNT_BITS];
  assign south_count = credit_count[(HALF_COUNTS + count_index[PORT_BITS:0])*CREDIT_COUNT_BITS +: CREDIT_COUNT_BITS];
  assign stored_count = count_index[PORT_BITS+1] ? south_count : north_count;
  assign north_occupied = skid_occupied[port_index[PORT_BITS-2:0]*2 +: 2];
  assign south_occupied = skid_occupied[(HALF_PORTS + port_index[PORT_BITS-2:0])*2 +: 2];
  assign north_waiting = skid_waiting[port_index[PORT_BITS-2:0]*2 +: 2];
  assign south_waiting = skid_waiting[(HALF_PORTS + port_index[PORT_BITS-2:0])*2 +: 2];

  // The counts are held plus one.
  assign count_value = core_rst_n ? CREDIT_FIELD_BITS'(stored_count) - 1'b1
                                  : CREDIT_FIELD_BITS'(cfg_credit_init[class_index*CREDIT_INIT_BITS +: CREDIT_INIT_BITS]);

  always_comb begin
    read_value = '0;
    if (select_ctrl) begin
      read_value[0] = cfg_grant_en[0];
    end
    if (select_status) begin
      read_value[0] = !core_rst_n;
    end
    if (select_credit_init) begin
      read_value[CREDIT_INIT_BITS-1:0] = cfg_credit_init[class_index*CREDIT_INIT_BITS +: CREDIT_INIT_BITS];
    end
    if (select_weight) begin
      read_value = cfg_wrr_weight[port_index*DATA_BITS +: DATA_BITS];
    end
    if (select_count) begin
      read_value[CREDIT_FIELD_BITS-1:0] = count_value;
    end
    if (select_skid && core_rst_n) begin
      read_value[1:0] = port_index[PORT_BITS-1] ? south_occupied : north_occupied;
      read_value[5:4] = port_index[PORT_BITS-1] ? south_waiting : north_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (request_event) begin
      read_data <= read_value;
    end
  end

  // CONFIGURATION COPY
  // The grant enable is kept once for each output's scheduler, where it
  // starts the allocation loop; the copies load and reset together.
  always_ff @(posedge clk) begin
    if (!preset_n_clk) begin
      cfg_grant_en <= '1;
    end else if (write_event && select_ctrl) begin
      cfg_grant_en <= {NUM_PORTS{hold_wdata[0]}};
    end
  end

  for (genvar class_number = 0; class_number < NUM_CLASSES; class_number++) begin : g_credit_init
    always_ff @(posedge clk) begin
      if (!preset_n_clk) begin
        cfg_credit_init[class_number*CREDIT_INIT_BITS +: CREDIT_INIT_BITS] <= CREDIT_INIT_BITS'(CREDIT_INIT_RESET);
      end else if (write_event && select_credit_init && (class_index == class_number)) begin
        cfg_credit_init[class_number*CREDIT_INIT_BITS +: CREDIT_INIT_BITS] <= hold_wdata[CREDIT_INIT_BITS-1:0];
      end
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_weight
    always_ff @(posedge clk) begin
      if (!preset_n_clk) begin
        cfg_wrr_weight[port*DATA_BITS +: DATA_BITS] <= '0;
      end else if (write_event && select_weight && (port_index == port)) begin
        cfg_wrr_weight[port*DATA_BITS +: DATA_BITS] <= hold_wdata;
      end
    end
  end

endmodule
