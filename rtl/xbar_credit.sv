// Credit counters for one half of the outputs.
module xbar_credit import xbar_pkg::*; #(
  localparam int HALF_PORTS = NUM_PORTS / 2
) (
  input  logic                                                clk,
  input  logic                                                core_rst_n,
  input  logic [HALF_PORTS*NUM_CLASSES-1:0]                   credit_return,   // [4*o + c]
  input  logic [NUM_CLASSES*CREDIT_INIT_BITS-1:0]             cfg_credit_init,
  input  logic [HALF_PORTS-1:0]                               match_valid,
  input  logic [HALF_PORTS*CLASS_BITS-1:0]                    match_class,
  output logic [HALF_PORTS*NUM_CLASSES-1:0]                   credit_stop,
  output logic [HALF_PORTS*NUM_CLASSES-1:0]                   credit_low,
  output logic [HALF_PORTS*NUM_CLASSES*CREDIT_COUNT_BITS-1:0] credit_count,
  output logic [HALF_PORTS-1:0]                               match_credited,  // the match in match_valid has a credit
  output logic [HALF_PORTS*NUM_CLASSES-1:0]                   credit_waiting   // this credit belongs to the waiting flit
);

  localparam int COUNTERS = HALF_PORTS * NUM_CLASSES;

  logic [COUNTERS-1:0]                        credit_pulse;   // credit_return, registered
  logic [COUNTERS-1:0]                        spend;
  logic [COUNTERS-1:0][CREDIT_COUNT_BITS-1:0] count;          // credit count + 1
  logic [COUNTERS-1:0][CREDIT_COUNT_BITS-1:0] count_next;
  logic [COUNTERS-1:0]                        stop_next;
  logic [COUNTERS-1:0]                        low_next;
  logic [HALF_PORTS-1:0][NUM_CLASSES-1:0]     has_credit;

  // CREDIT RETURN REGISTER
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_pulse <= '0;
    end else begin
      credit_pulse <= credit_return;
    end
  end

  // COUNTERS
  // A count never falls below -1 and returns within the credit bound take it
  // up to 126, so each count is held plus one in seven bits: 0 is -1, 1 is
  // 0 and 2 is 1. Counts follow CREDIT_INIT for as long as the core is in
  // reset.
  always_comb begin
    for (int out_port = 0; out_port < HALF_PORTS; out_port++) begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        spend[out_port*NUM_CLASSES + class_index] = match_valid[out_port] && (match_class[out_port*CLASS_BITS +: CLASS_BITS] == CLASS_BITS'(class_index));
      end
    end
  end

  always_comb begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (!core_rst_n) begin
        count_next[counter] = CREDIT_COUNT_BITS'(cfg_credit_init[(counter % NUM_CLASSES)*CREDIT_INIT_BITS +: CREDIT_INIT_BITS]) + 1'b1;
      end else begin
        count_next[counter] = count[counter] + CREDIT_COUNT_BITS'(credit_pulse[counter]) - CREDIT_COUNT_BITS'(spend[counter]);
      end
      stop_next[counter] = count_next[counter] < CREDIT_COUNT_BITS'(2);
      low_next[counter] = count_next[counter] < CREDIT_COUNT_BITS'(3);
    end
  end

  always_ff @(posedge clk) begin
    count <= count_next;
    credit_stop <= stop_next;
    credit_low <= low_next;
  end

  assign credit_count = count;

  // MATCH CLASSIFICATION
  // With stop set the count is 0 or -1, and a pulse brings a count of 0 to 1.
  always_comb begin
    for (int out_port = 0; out_port < HALF_PORTS; out_port++) begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        has_credit[out_port][class_index] = !credit_stop[out_port*NUM_CLASSES + class_index]
                                            || (credit_pulse[out_port*NUM_CLASSES + class_index] && (count[out_port*NUM_CLASSES + class_index] != '0));
      end
      match_credited[out_port] = has_credit[out_port][match_class[out_port*CLASS_BITS +: CLASS_BITS]];
    end
  end

  always_comb begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      credit_waiting[counter] = credit_pulse[counter] && (count[counter] == '0);
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // Judged only once the core reset has acted. core_rst_n is a registered
  // copy, so at the first edge after power-up it and the state hold
  // whatever the flops started with.
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) if (!core_rst_n) checks_armed <= 1'b1;
  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_check
    count_at_least_minus_one: assert property (@(posedge clk) disable iff (!core_rst_n || !checks_armed)
      !((count[counter] == '0) && spend[counter] && !credit_pulse[counter]));
    count_within_bound: assert property (@(posedge clk) disable iff (!core_rst_n || !checks_armed)
      !((count[counter] == '1) && credit_pulse[counter] && !spend[counter]));
  end
`endif

endmodule
