// Flit pipeline, skid state and tile commands of one output.
module xbar_skid_ctrl import xbar_pkg::*; #(
  localparam int WAITING_BITS = (SKID_DEPTH > 1) ? 2 : 1
) (
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   match_valid,      // match made in the previous cycle
  input  logic [PORT_BITS-1:0]   match_input,
  input  logic [CLASS_BITS-1:0]  match_class,
  input  logic                   match_credited,
  input  logic [NUM_CLASSES-1:0] credit_waiting,   // credit of the waiting flit counts now
  output logic                   ctl_xbar_valid,
  output logic [PORT_BITS-1:0]   ctl_xbar_port,
  output logic                   ctl_out_load,
  output logic [SKID_DEPTH-1:0]  ctl_skid_read,
  output logic [SKID_DEPTH-1:0]  ctl_skid_write,
  output logic                   out_valid,
  output logic [CLASS_BITS-1:0]  out_class,
  output logic                   waiting_full,
  output logic [1:0]             skid_occupied,
  output logic [1:0]             skid_waiting
);

  // Match stage, two cycles after the allocation
  logic                   flit_valid;
  logic [PORT_BITS-1:0]   flit_input;
  logic [CLASS_BITS-1:0]  flit_class;
  logic                   flit_credited;

  // Skid state, two cycles ahead of the tiles
  logic [SKID_DEPTH-1:0]                  occupied;
  logic [SKID_DEPTH-1:0]                  credited;
  logic [SKID_DEPTH-1:0][CLASS_BITS-1:0]  entry_class;
  logic [SKID_DEPTH-1:0][SKID_DEPTH-1:0]  older;             // [j][k]: entry j was written before entry k

  logic [SKID_DEPTH-1:0]                  ready;             // occupied and credited
  logic                                   release_any;
  logic [SKID_DEPTH-1:0]                  release_entry;
  logic [SKID_DEPTH-1:0]                  free;
  logic [SKID_DEPTH-1:0]                  first_free;
  logic                                   direct;
  logic                                   park;
  logic [SKID_DEPTH-1:0]                  write_entry;
  logic                                   out_load;
  logic [CLASS_BITS-1:0]                  load_class_next;
  logic                                   new_credited;
  logic [SKID_DEPTH-1:0]                  occupied_next;
  logic [SKID_DEPTH-1:0]                  credited_next;

  // Output pipeline
  logic [CLASS_BITS-1:0]                  load_class;        // with ctl_out_load
  logic                                   loading_valid;     // tile output register loads
  logic [CLASS_BITS-1:0]                  loading_class;
  logic                                   out_valid_reg;
  logic [CLASS_BITS-1:0]                  out_class_reg;

  logic [WAITING_BITS-1:0]                waiting;
  logic [WAITING_BITS-1:0]                waiting_next;
  logic [2:0]                             waiting_served;

  // MATCH STAGE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= match_valid;
    end
  end

  always_ff @(posedge clk) begin
    flit_input <= match_input;
    flit_class <= match_class;
    flit_credited <= match_credited;
  end

  // RELEASE CHOICE
  // Credited entries leave oldest first, ahead of any crossbar flit.
  assign ready = occupied & credited;
  assign release_any = |ready;

  always_comb begin
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      release_entry[entry] = ready[entry];
      for (int other = 0; other < SKID_DEPTH; other++) begin
        if (ready[other] && older[other][entry]) begin
          release_entry[entry] = 1'b0;
        end
      end
    end
  end

  // FREE ENTRY
  assign free = ~occupied;

  always_comb begin
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      first_free[entry] = free[entry];
      for (int lower = 0; lower < entry; lower++) begin
        if (free[lower]) begin
          first_free[entry] = 1'b0;
        end
      end
    end
  end

  // DECISION
  // The crossbar flit takes the entry that a release frees. Otherwise it goes
  // straight out if it has its credit, and parks if it has none.
  assign direct = !release_any && flit_valid && flit_credited;
  assign park = !release_any && flit_valid && !flit_credited;
  assign out_load = release_any || direct;

  always_comb begin
    if (release_any) begin
      write_entry = release_entry & {SKID_DEPTH{flit_valid}};
    end else begin
      write_entry = first_free & {SKID_DEPTH{park}};
    end
  end

  always_comb begin
    load_class_next = {CLASS_BITS{direct}} & flit_class;
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      load_class_next = load_class_next | ({CLASS_BITS{release_entry[entry]}} & entry_class[entry]);
    end
  end

  // SKID STATE
  // A credit that counts in this cycle marks its waiting flit, which may be
  // the crossbar flit parking now. The entry is then released next cycle.
  assign new_credited = flit_credited || credit_waiting[flit_class];

  always_comb begin
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      if (write_entry[entry]) begin
        occupied_next[entry] = 1'b1;
        credited_next[entry] = new_credited;
      end else if (release_entry[entry]) begin
        occupied_next[entry] = 1'b0;
        credited_next[entry] = 1'b0;
      end else begin
        occupied_next[entry] = occupied[entry];
        credited_next[entry] = credited[entry] || (occupied[entry] && credit_waiting[entry_class[entry]]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      occupied <= '0;
      credited <= '0;
    end else begin
      occupied <= occupied_next;
      credited <= credited_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      if (write_entry[entry]) begin
        entry_class[entry] <= flit_class;
      end
    end
  end

  // ENTRY AGE
  // One register per pair of entries. Age is read only where both are occupied.
  for (genvar first = 0; first < SKID_DEPTH; first++) begin : g_age_row
    for (genvar second = 0; second < SKID_DEPTH; second++) begin : g_age_column
      if (first < second) begin : g_pair
        logic first_older;

        always_ff @(posedge clk) begin
          if (write_entry[second]) begin
            first_older <= 1'b1;
          end else if (write_entry[first]) begin
            first_older <= 1'b0;
          end
        end

        assign older[first][second] = first_older;
        assign older[second][first] = !first_older;
      end else if (first == second) begin : g_self
        assign older[first][second] = 1'b0;
      end
    end
  end

  // TILE COMMANDS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctl_xbar_valid <= 1'b0;
      ctl_xbar_port <= '0;
      ctl_out_load <= 1'b0;
      ctl_skid_read <= '0;
      ctl_skid_write <= '0;
      load_class <= '0;
    end else begin
      ctl_xbar_valid <= flit_valid;
      if (flit_valid) begin
        ctl_xbar_port <= flit_input;
      end
      ctl_out_load <= out_load;
      ctl_skid_read <= release_entry;
      ctl_skid_write <= write_entry;
      load_class <= load_class_next;
    end
  end

  // OUTPUT PIPELINE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      loading_valid <= 1'b0;
      loading_class <= '0;
      out_valid_reg <= 1'b0;
      out_class_reg <= '0;
    end else begin
      loading_valid <= ctl_out_load;
      loading_class <= load_class;
      out_valid_reg <= loading_valid;
      out_class_reg <= loading_class;
    end
  end

  assign out_valid = out_valid_reg;
  assign out_class = out_class_reg;

  // WAITING COUNT
  // Matches without credit whose credit has not counted yet, up to the match
  // of the previous cycle.
  always_comb begin
    waiting_served = '0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      waiting_served = waiting_served + 3'(credit_waiting[class_index]);
    end
    waiting_next = waiting + WAITING_BITS'(match_valid && !match_credited) - WAITING_BITS'(waiting_served);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= waiting_next;
    end
  end

  assign waiting_full = waiting >= WAITING_BITS'(SKID_DEPTH);

  // SNAPSHOT
  always_comb begin
    skid_occupied = '0;
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      skid_occupied = skid_occupied + 2'(occupied[entry]);
    end
  end

  assign skid_waiting = 2'(waiting);

  // CHECKS
`ifndef SYNTHESIS
  // Judged only once the core reset has acted. core_rst_n is a registered
  // copy, so at the first edge after power-up it and the state hold
  // whatever the flops started with.
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) if (!core_rst_n) checks_armed <= 1'b1;
  skid_never_overflows: assert property (@(posedge clk) disable iff (!core_rst_n || !checks_armed)
    !park || (|free));
  waiting_within_depth: assert property (@(posedge clk) disable iff (!core_rst_n || !checks_armed)
    waiting <= WAITING_BITS'(SKID_DEPTH));
  credit_has_waiting_flit: assert property (@(posedge clk) disable iff (!core_rst_n || !checks_armed)
    {1'b0, waiting_served} <= 4'(waiting) + 4'(match_valid && !match_credited));
`endif

endmodule
