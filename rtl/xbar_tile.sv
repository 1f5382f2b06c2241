// One 64-bit slice of the crossbar datapath.
module xbar_tile import xbar_pkg::*; (
  input  logic                            clk,
  input  logic [NUM_PORTS*SLICE_BITS-1:0] in_flit,
  output logic [NUM_PORTS*SLICE_BITS-1:0] out_flit,
  input  logic [NUM_PORTS-1:0]            ctl_in_en,
  input  logic [NUM_PORTS-1:0]            ctl_xbar_valid,
  input  logic [NUM_PORTS*PORT_BITS-1:0]  ctl_xbar_port,
  input  logic [NUM_PORTS-1:0]            ctl_out_load,
  input  logic [NUM_PORTS*SKID_DEPTH-1:0] ctl_skid_read,
  input  logic [NUM_PORTS*SKID_DEPTH-1:0] ctl_skid_write,
  input  logic                            scan_en,
  // The tile needs no test-mode logic, and its chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                            test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0]     scan_out
);

  logic [NUM_PORTS-1:0]            in_enable;
  logic [NUM_PORTS-1:0]            out_load;
  logic [NUM_PORTS*SKID_DEPTH-1:0] skid_read;
  logic [NUM_PORTS*SKID_DEPTH-1:0] skid_write;
  logic [NUM_PORTS-1:0]            select_next [NUM_PORTS];  // one-hot by input
  logic [NUM_PORTS-1:0]            select [NUM_PORTS];

  logic [SLICE_BITS-1:0] in_data [NUM_PORTS];
  logic [NUM_PORTS-1:0]  in_column [SLICE_BITS];             // input bits by column
  logic [SLICE_BITS-1:0] xbar_data [NUM_PORTS];
  logic [SLICE_BITS-1:0] skid_data [NUM_PORTS][SKID_DEPTH];

  // COMMAND REGISTERS
  for (genvar out_port = 0; out_port < NUM_PORTS; out_port++) begin : g_select_decode
    for (genvar in_port = 0; in_port < NUM_PORTS; in_port++) begin : g_input
      assign select_next[out_port][in_port] = ctl_xbar_valid[out_port] && (ctl_xbar_port[out_port*PORT_BITS +: PORT_BITS] == in_port);
    end
  end

  always_ff @(posedge clk) begin
    in_enable <= ctl_in_en;
    out_load <= ctl_out_load;
    skid_read <= ctl_skid_read;
    skid_write <= ctl_skid_write;
    select <= select_next;
  end

  // INPUT REGISTERS
  for (genvar in_port = 0; in_port < NUM_PORTS; in_port++) begin : g_in_reg
    logic                  in_clk;
    logic [SLICE_BITS-1:0] in_reg;

    xbar_clock_gate u_in_gate (
      .clk         (clk),
      .enable      (in_enable[in_port]),
      .test_enable (scan_en),
      .gated_clk   (in_clk)
    );

    always_ff @(posedge in_clk) begin
      in_reg <= in_flit[in_port*SLICE_BITS +: SLICE_BITS];
    end

    assign in_data[in_port] = in_reg;
  end

  // CROSSBAR
  // Each bit column holds a 16:1 AND-OR selector per output.
  for (genvar bit_index = 0; bit_index < SLICE_BITS; bit_index++) begin : g_column
    for (genvar in_port = 0; in_port < NUM_PORTS; in_port++) begin : g_input
      assign in_column[bit_index][in_port] = in_data[in_port][bit_index];
    end

    for (genvar out_port = 0; out_port < NUM_PORTS; out_port++) begin : g_output
      assign xbar_data[out_port][bit_index] = |(select[out_port] & in_column[bit_index]);
    end
  end

  // SKID ENTRIES
  for (genvar out_port = 0; out_port < NUM_PORTS; out_port++) begin : g_skid
    for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_entry
      logic                  skid_clk;
      logic [SLICE_BITS-1:0] skid_reg;

      xbar_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_write[out_port*SKID_DEPTH + entry]),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
      );

      always_ff @(posedge skid_clk) begin
        skid_reg <= xbar_data[out_port];
      end

      assign skid_data[out_port][entry] = skid_reg;
    end
  end

  // OUTPUT REGISTERS
  for (genvar out_port = 0; out_port < NUM_PORTS; out_port++) begin : g_out_reg
    logic                  out_clk;
    logic                  from_xbar;
    logic [SLICE_BITS-1:0] out_next;
    logic [SLICE_BITS-1:0] out_reg;

    assign from_xbar = ~|skid_read[out_port*SKID_DEPTH +: SKID_DEPTH];

    always_comb begin
      out_next = {SLICE_BITS{from_xbar}} & xbar_data[out_port];
      for (int entry = 0; entry < SKID_DEPTH; entry++) begin
        out_next = out_next | ({SLICE_BITS{skid_read[out_port*SKID_DEPTH + entry]}} & skid_data[out_port][entry]);
      end
    end

    xbar_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_load[out_port]),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_reg <= out_next;
    end

    assign out_flit[out_port*SLICE_BITS +: SLICE_BITS] = out_reg;
  end

  assign scan_out = '0;

endmodule
