  localparam int  TRANSFER_LIMIT = 40;               // core cycles for one flit on every port
  localparam int  CAPTURE_EDGES  = 4;                // edges of every phase after the release that capture
  localparam int  RESET_LOW_EDGES = 6;               // test_clk edges of rst_n in a reset during shift

  // TEST_CLK EDGES
  // Edge j rises at TEST_CLK_FIRST + j * TEST_CLK_PERIOD. After rst_n rises before edge release_edge,
  // shift phase p rises at edges release_edge + 2 + p + 4m.
  int release_edge = -1000;

  function automatic int edge_at(real t);
    return int'((t - TEST_CLK_FIRST) / TEST_CLK_PERIOD);
  endfunction

  function automatic bit on_edge(real t);
    real offset;
    offset = t - (TEST_CLK_FIRST + edge_at(t) * TEST_CLK_PERIOD);
    return offset > -0.001 && offset < 0.001;
  endfunction

  function automatic int phase_of_edge(int test_edge);
    return ((test_edge - release_edge - 2) % 4 + 4) % 4;
  endfunction

  // TILE SLICES
  // Tile k holds bits 64k to 64k+63 of every output port and runs on shift phase k/2.
  function automatic logic [NUM_PORTS*SLICE_BITS-1:0] slice_of(logic [NUM_PORTS*FLIT_BITS-1:0] flits, int tile);
    logic [NUM_PORTS*SLICE_BITS-1:0] slice;
    for (int p = 0; p < NUM_PORTS; p++)
      slice[SLICE_BITS*p +: SLICE_BITS] = flits[FLIT_BITS*p + SLICE_BITS*tile +: SLICE_BITS];
    return slice;
  endfunction

  bit  watch_slices = 0;
  bit  watch_reset  = 0;  // no phase may rise while rst_n is low
  int  fall_edge    = 0;  // test_clk edge that rst_n fell after
  bit  top_shifts = 0;    // a top-level chain's scan_out changed in a shift: the top's registers take scan data
  bit  apb_scan_data = 0; // the APB slave's registers hold scan data until presetn
  int  slice_changes [NUM_TILES];
  real slice_first [NUM_TILES];
  real slice_last [NUM_TILES];
  logic [NUM_PORTS*SLICE_BITS-1:0] slice_first_value [NUM_TILES];

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_watch
    wire [NUM_PORTS*SLICE_BITS-1:0] slice = slice_of(out_flit, tile);

    always @(slice) begin
      if (watch_reset && rst_n !== 1'b1)
        fail($sformatf("out_flit slice of tile %0d changed at test_clk edge m+%0d while rst_n is low, rst_n fell after edge m",
                       tile, edge_at($realtime) - fall_edge));
      if (watch_slices) begin
        int test_edge;
        slice_changes[tile]++;
        if (slice_changes[tile] == 1) begin
          slice_first[tile]       = $realtime;
          slice_first_value[tile] = slice;
        end
        slice_last[tile] = $realtime;
        test_edge = edge_at($realtime);
        if (!on_edge($realtime))
          fail($sformatf("out_flit slice of tile %0d changed between test_clk edges", tile));
        else if (test_edge < release_edge + 2 || phase_of_edge(test_edge) != tile / 2)
          fail($sformatf("out_flit slice of tile %0d changed at test_clk edge %0d, a phase %0d edge, not on shift_phase%0d",
                         tile, test_edge - release_edge, phase_of_edge(test_edge), tile / 2));
      end
    end
  end

  function automatic void clear_changes();
    for (int k = 0; k < NUM_TILES; k++) begin
      slice_changes[k]     = 0;
      slice_first[k]       = 0.0;
      slice_last[k]        = 0.0;
      slice_first_value[k] = 'x;
    end
  endfunction

  // PATTERNS
  function automatic logic [FLIT_BITS-1:0] pattern(int in_port);
    logic [FLIT_BITS-1:0] value;
    for (int w = 0; w < FLIT_BITS / 32; w++)
      value[32*w +: 32] = 32'h9e37_79b9 * (w + 1) ^ (32'(in_port) << 24) ^ 32'(w);
    return value;
  endfunction

  function automatic int route(int in_port);
    return (in_port + 3) % NUM_PORTS;
  endfunction

  // CORE EDGES
  // In functional mode the core runs on clk; in test mode on shift_phase0, rebuilt here from test_clk.
  task automatic core_edge();
    if (!test_mode)
      @(posedge clk);
    else begin
      @(posedge test_clk);
      while (edge_at($realtime) < release_edge + 2 || phase_of_edge(edge_at($realtime)) != 0)
        @(posedge test_clk);
    end
    #(DRIVE_SKEW);
  endtask

  // One head on VC 0 of every input; the flit is on in_flit all the time, so its sampling cycle needs no tracking
  task automatic transfer_all();
    bit delivered [NUM_PORTS];
    bit granted [NUM_PORTS];
    int cycles;
    for (int i = 0; i < NUM_PORTS; i++) begin
      delivered[i] = 0;
      granted[i]   = 0;
      in_flit[FLIT_BITS*i +: FLIT_BITS]        = pattern(i);
      req_dest[PORT_BITS*NUM_VCS*i +: PORT_BITS] = PORT_BITS'(route(i));
      req_class[CLASS_BITS*NUM_VCS*i +: CLASS_BITS] = '0;
      req_valid[NUM_VCS*i] = 1'b1;
    end
    cycles = 0;
    while (cycles < TRANSFER_LIMIT) begin
      core_edge();
      cycles++;
      for (int i = 0; i < NUM_PORTS; i++)
        if (granted[i])
          req_valid[NUM_VCS*i] = 1'b0;
      for (int i = 0; i < NUM_PORTS; i++)
        if (gnt_valid[i]) begin
          check(!granted[i] && gnt_vc[VC_BITS*i +: VC_BITS] == 0, $sformatf("input %0d granted twice or on another VC", i));
          granted[i] = 1;
        end
      for (int o = 0; o < NUM_PORTS; o++)
        if (out_valid[o]) begin
          int source;
          source = (o - 3 + NUM_PORTS) % NUM_PORTS;
          check(!delivered[o], $sformatf("output %0d delivered twice", o));
          check(out_class[CLASS_BITS*o +: CLASS_BITS] == 0, $sformatf("output %0d delivered class %0d", o, out_class[CLASS_BITS*o +: CLASS_BITS]));
          check(out_flit[FLIT_BITS*o +: FLIT_BITS] == pattern(source),
                $sformatf("output %0d delivered a flit that differs from input %0d's", o, source));
          delivered[o] = 1;
        end
    end
    for (int o = 0; o < NUM_PORTS; o++)
      check(delivered[o], $sformatf("output %0d delivered nothing in %0d core cycles", o, TRANSFER_LIMIT));
  endtask

  function automatic void check_slices(logic [NUM_PORTS*FLIT_BITS-1:0] expected, string when);
    for (int k = 0; k < NUM_TILES; k++)
      check(slice_of(out_flit, k) == slice_of(expected, k), $sformatf("out_flit slice of tile %0d is wrong %s", k, when));
  endfunction

  // Where the top has no chains (RTL, synthesized netlist), its registers
  // load their idle next state through a shift, so each slice changes exactly
  // once, at test_clk edge first_edge + tile/2, to zero. Where the top has
  // chains (top_shifts), its registers take scan data from phase-0 edge
  // first_edge on, and the tiles' command inputs with them: the slice's first
  // change still comes at that edge and loads zero, from the commands that the
  // tile registered on the capture edge before; later changes follow the scan
  // data and are not checked.
  function automatic void check_shift_entry(int first_edge, string when, string idle_when);
    if (!top_shifts) begin
      check_first_changes(first_edge, when);
      check_slices('0, idle_when);
      return;
    end
    for (int k = 0; k < NUM_TILES; k++) begin
      check(slice_changes[k] >= 1, $sformatf("out_flit slice of tile %0d did not change %s", k, when));
      check(slice_changes[k] == 0 || edge_at(slice_first[k]) == first_edge + k / 2,
            $sformatf("out_flit slice of tile %0d first changed at test_clk edge %0d %s, expected edge %0d", k,
                      edge_at(slice_first[k]) - release_edge, when, first_edge + k / 2 - release_edge));
      check(slice_changes[k] == 0 || slice_first_value[k] == '0,
            $sformatf("out_flit slice of tile %0d first loaded 0x%0h %s, not the zero of an idle crossbar", k,
                      slice_first_value[k], when));
    end
  endfunction

  // Each slice changes exactly once, at test_clk edge first_edge + tile/2
  function automatic void check_first_changes(int first_edge, string when);
    for (int k = 0; k < NUM_TILES; k++) begin
      check(slice_changes[k] == 1, $sformatf("out_flit slice of tile %0d changed %0d times %s", k, slice_changes[k], when));
      check(slice_changes[k] == 0 || edge_at(slice_last[k]) == first_edge + k / 2,
            $sformatf("out_flit slice of tile %0d changed at test_clk edge %0d %s, expected edge %0d", k,
                      edge_at(slice_last[k]) - release_edge, when, first_edge + k / 2 - release_edge));
    end
  endfunction

  // SKID ENTRIES THROUGH A SHIFT
  // With one credit of classes 1 and 2, two heads of a class for one output
  // are matched in consecutive cycles, and the second waits in the skid
  // without credit. Inputs 2k and 2k+1 feed output first_output+k on the VC
  // of the class, so no two outputs compete for an input.
  task automatic park_pair(input int first_output, input int cls);
    int delivered [NUM_PORTS];
    int granted [NUM_PORTS];
    bit dropped [NUM_PORTS];
    for (int o = 0; o < NUM_PORTS; o++)
      delivered[o] = 0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      granted[i] = 0;
      dropped[i] = 0;
      req_dest[PORT_BITS*(NUM_VCS*i + cls) +: PORT_BITS]    = PORT_BITS'(first_output + i / 2);
      req_class[CLASS_BITS*(NUM_VCS*i + cls) +: CLASS_BITS] = CLASS_BITS'(cls);
      req_valid[NUM_VCS*i + cls] = 1'b1;
    end
    for (int cycle = 0; cycle < TRANSFER_LIMIT; cycle++) begin
      core_edge();
      for (int i = 0; i < NUM_PORTS; i++)
        if (granted[i] > 0 && !dropped[i]) begin
          req_valid[NUM_VCS*i + cls] = 1'b0;
          dropped[i] = 1;
        end
      for (int i = 0; i < NUM_PORTS; i++)
        if (gnt_valid[i]) begin
          check(gnt_vc[VC_BITS*i +: VC_BITS] == VC_BITS'(cls), $sformatf("input %0d granted on VC %0d, head on VC %0d",
                                                                       i, gnt_vc[VC_BITS*i +: VC_BITS], cls));
          granted[i]++;
        end
      for (int o = 0; o < NUM_PORTS; o++)
        if (out_valid[o])
          delivered[o]++;
    end
    for (int i = 0; i < NUM_PORTS; i++)
      check(granted[i] == 1, $sformatf("input %0d granted %0d times for one class-%0d head", i, granted[i], cls));
    for (int o = 0; o < NUM_PORTS; o++)
      check(delivered[o] == ((o >= first_output && o < first_output + NUM_PORTS / 2) ? 1 : 0),
            $sformatf("output %0d delivered %0d flits with one class-%0d credit, the second must wait in the skid",
                      o, delivered[o], cls));
  endtask

  // Each parked flit leaves from the skid entry that it filled; after a
  // shift the entry holds what it loaded on its phase edges, which is zero
  // from an idle crossbar. An entry whose clock gate ignored scan_en still
  // holds the flit.
  task automatic release_parked(input int expected);
    int delivered [NUM_PORTS];
    for (int o = 0; o < NUM_PORTS; o++) begin
      delivered[o] = 0;
      credit_return[NUM_CLASSES*o + 1] = 1'b1;
      credit_return[NUM_CLASSES*o + 2] = 1'b1;
    end
    core_edge();
    credit_return = '0;
    for (int cycle = 0; cycle < TRANSFER_LIMIT / 2; cycle++) begin
      for (int o = 0; o < NUM_PORTS; o++)
        if (out_valid[o]) begin
          delivered[o]++;
          for (int k = 0; k < NUM_TILES; k++)
            check(out_flit[FLIT_BITS*o + SLICE_BITS*k +: SLICE_BITS] == '0,
                  $sformatf("output %0d released a parked class-%0d flit whose tile %0d slice is 0x%016h after the shift, not the zero that its skid entry loaded",
                            o, out_class[CLASS_BITS*o +: CLASS_BITS], k, out_flit[FLIT_BITS*o + SLICE_BITS*k +: SLICE_BITS]));
        end
      core_edge();
    end
    for (int o = 0; o < NUM_PORTS; o++)
      check(delivered[o] == expected, $sformatf("output %0d released %0d parked flits, expected %0d", o, delivered[o], expected));
  endtask

  logic [NUM_PORTS*FLIT_BITS-1:0] expected_flits;

  // SCAN PORTS
  // Chains of tile k run on shift phase k/2, the top's chains on phase 0.
  // The chains are stitched in the layout, so the RTL ties scan_out low and
  // this watch can only fire on a netlist that has them.
  bit watch_scan = 0;

  function automatic int chain_phase(int chain);
    if (chain < NUM_TILES * TILE_SCAN_CHAINS)
      return chain / TILE_SCAN_CHAINS / 2;
    return 0;
  endfunction

  for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : g_scan_watch
    always @(scan_out[chain]) begin
      if (chain >= NUM_TILES * TILE_SCAN_CHAINS && test_mode && scan_en)
        apb_scan_data = 1;
      if (watch_reset && rst_n !== 1'b1)
        fail($sformatf("scan_out[%0d] changed at test_clk edge m+%0d while rst_n is low, rst_n fell after edge m",
                       chain, edge_at($realtime) - fall_edge));
      if (watch_scan) begin
        int test_edge;
        if (chain >= NUM_TILES * TILE_SCAN_CHAINS)
          top_shifts = 1;
        test_edge = edge_at($realtime);
        if (!on_edge($realtime))
          fail($sformatf("scan_out[%0d] changed between test_clk edges", chain));
        else if (test_edge < release_edge + 2 || phase_of_edge(test_edge) != chain_phase(chain))
          fail($sformatf("scan_out[%0d] changed at test_clk edge %0d, a phase %0d edge, not on shift_phase%0d",
                         chain, test_edge - release_edge, phase_of_edge(test_edge), chain_phase(chain)));
      end
    end
  end

  // A new scan_in word after every test_clk edge, so each chain sees a new bit on each of its phase edges
  always @(posedge test_clk) begin
    if (watch_scan) begin
      #(DRIVE_SKEW);
      scan_in = {scan_in[SCAN_CHAINS-2:0], ~^scan_in[SCAN_CHAINS-1 -: 8]};
    end
  end

  // RESET DURING SHIFT
  // Every input holds class-0 heads for two outputs on its four VCs and
  // shows a new head with the same output and class after each grant, every
  // output returns each credit in the cycle after its flit, and in_flit and
  // scan_in change at every test_clk edge. With scan_en high this keeps the
  // tiles' slices and the chains changing on their phase edges.
  bit flit_noise = 0;

  always @(posedge test_clk) begin
    if (flit_noise) begin
      #(DRIVE_SKEW);
      for (int w = 0; w < NUM_PORTS * FLIT_BITS / 32; w++)
        in_flit[32*w +: 32] = $urandom;
    end
  end

  task automatic shift_traffic(input int cycles);
    logic [NUM_PORTS-1:0]            last_valid;
    logic [NUM_PORTS*CLASS_BITS-1:0] last_class;
    for (int i = 0; i < NUM_PORTS; i++)
      for (int v = 0; v < NUM_VCS; v++) begin
        req_dest[PORT_BITS*(NUM_VCS*i + v) +: PORT_BITS]    = PORT_BITS'((i + 1 + (v % 2) * 8) % NUM_PORTS);
        req_class[CLASS_BITS*(NUM_VCS*i + v) +: CLASS_BITS] = '0;
      end
    req_valid  = '1;
    last_valid = '0;
    last_class = '0;
    repeat (cycles) begin
      core_edge();
      credit_return = '0;
      for (int o = 0; o < NUM_PORTS; o++)
        if (last_valid[o])
          credit_return[NUM_CLASSES*o + int'(last_class[CLASS_BITS*o +: CLASS_BITS])] = 1'b1;
      last_valid = out_valid;
      last_class = out_class;
    end
  endtask

  // rst_n falls right after a rising edge of shift phase p, in shift with
  // scan_en high. No slice and no scan_out may change while it is low, and
  // after the release before edge n each tile's slice first changes at edge
  // n+2+k/2, the first edge of its phase.
  task automatic reset_in_shift(input int p);
    int changes_before [NUM_TILES];
    shift_traffic(16);
    for (int k = 0; k < NUM_TILES; k++)
      changes_before[k] = slice_changes[k];
    @(posedge test_clk);
    while (phase_of_edge(edge_at($realtime)) != p)
      @(posedge test_clk);
    fall_edge = edge_at($realtime);
    #(DRIVE_SKEW);
    watch_slices  = 0;
    watch_reset   = 1;
    rst_n         = 1'b0;
    credit_return = '0;
    repeat (RESET_LOW_EDGES) @(posedge test_clk);
    #(DRIVE_SKEW);
    rst_n        = 1'b1;
    release_edge = edge_at($realtime) + 1;
    clear_changes();
    watch_reset  = 0;
    watch_slices = 1;
    repeat (8) @(posedge test_clk);
    #(DRIVE_SKEW);
    for (int k = 0; k < NUM_TILES; k++) begin
      check(changes_before[k] > 0, $sformatf("out_flit slice of tile %0d never changed in shift before the reset on phase %0d", k, p));
      check(slice_changes[k] > 0 && edge_at(slice_first[k]) == release_edge + 2 + k / 2,
            $sformatf("out_flit slice of tile %0d first changed at test_clk edge %0d after rst_n fell on phase %0d, expected edge %0d",
                      k, edge_at(slice_first[k]) - release_edge, p, 2 + k / 2));
    end
  endtask

  task automatic reset_in_shift_sequence();
    clear_changes();
    scan_en    = 1'b1;
    watch_scan = 1;
    flit_noise = 1;
    for (int p = 0; p < 4; p++)
      reset_in_shift(p);
    flit_noise = 0;
    req_valid  = '0;
  endtask

  // A reset asserted in test mode alone, with scan_en low. scan_en falls two phase-0 periods before, so every
  // retimed enable is 0 and every edge captures. The phases stand still while rst_n is low; after the release
  // phase 0 first rises at edge n+2, and the core leaves reset at its fourth edge.
  task automatic reset_in_test_mode();
    scan_en = 1'b0;
    repeat (2) core_edge();
    @(posedge test_clk);
    #(DRIVE_SKEW);
    rst_n = 1'b0;
    repeat (RST_MIN_CYCLES) @(posedge test_clk);
    #(DRIVE_SKEW);
    rst_n        = 1'b1;
    release_edge = edge_at($realtime) + 1;
    repeat (4) core_edge();
  endtask

  // Where the top's registers shifted, they hold scan data, the core's copy of the configuration included. As at
  // the start: both resets in functional mode, the configuration written again, test mode entered with rst_n low
  // for its minimum length, and rst_n released with scan_en low, so that every edge captures.
  task automatic reenter_test_mode();
    scan_en = 1'b0;
    repeat (2) core_edge();
    @(posedge test_clk);
    #(DRIVE_SKEW);
    watch_slices = 0;
    watch_scan   = 0;
    rst_n = 1'b0;
    repeat (RST_MIN_CYCLES) @(posedge test_clk);
    #(DRIVE_SKEW);
    test_mode = 1'b0;
    @(posedge pclk);
    #(DRIVE_SKEW);
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #(DRIVE_SKEW);
    apb_scan_data = 0;
    presetn = 1'b1;
    repeat (20) @(posedge clk);
    #(DRIVE_SKEW);
    apb_write(12'h014, 32'd1);
    apb_write(12'h018, 32'd1);
    repeat (RST_MIN_CYCLES) @(posedge clk);
    #(DRIVE_SKEW);
    test_mode = 1'b1;
    repeat (RST_MIN_CYCLES) @(posedge test_clk);
    #(DRIVE_SKEW);
    rst_n        = 1'b1;
    release_edge = edge_at($realtime) + 1;
    watch_slices = 1;
    watch_scan   = 1;
    repeat (4) core_edge();
  endtask

  // SEQUENCE
  task automatic test_mode_sequence();
    int sample_edge;
    clear_changes();
    for (int o = 0; o < NUM_PORTS; o++)
      expected_flits[FLIT_BITS*o +: FLIT_BITS] = pattern((o - 3 + NUM_PORTS) % NUM_PORTS);

    // functional mode: a flit through every port leaves a known value in every output register
    repeat (4) @(posedge pclk);
    #(DRIVE_SKEW);
    presetn = 1'b1;
    repeat (20) @(posedge clk);
    #(DRIVE_SKEW);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    transfer_all();
    check_slices(expected_flits, "after the functional transfer");

    // one credit of classes 1 and 2 from the next release on
    apb_write(12'h014, 32'd1);
    apb_write(12'h018, 32'd1);

    // test mode entered after rst_n has been low for its minimum length, scan_en high before the release
    @(posedge clk);
    #(DRIVE_SKEW);
    rst_n = 1'b0;
    repeat (RST_MIN_CYCLES) @(posedge clk);
    #(DRIVE_SKEW);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (RST_MIN_CYCLES - 1) @(posedge test_clk);
    #(DRIVE_SKEW);
    check_slices(expected_flits, "in reset in test mode");
    @(posedge test_clk);
    #(DRIVE_SKEW);
    rst_n        = 1'b1;
    release_edge = edge_at($realtime) + 1;
    watch_slices = 1;
    watch_scan   = 1;

    // Phase 0 first rises at edge n+2. The first CAPTURE_EDGES edges of every phase capture, the next one shifts,
    // and the idle crossbar loads zero: tile k must clear at edge n+2+4*CAPTURE_EDGES+k/2 and not before.
    repeat (12 + 4 * CAPTURE_EDGES) @(posedge test_clk);
    #(DRIVE_SKEW);
    check_shift_entry(release_edge + 2 + 4 * CAPTURE_EDGES, "after rst_n rose with scan_en high",
                      "with scan_en high and an idle crossbar");

    // Where the top's registers shifted, they hold scan data now
    if (top_shifts)
      reenter_test_mode();

    // capture: scan_en low, a flit through every port on the shift phases
    clear_changes();
    core_edge();
    scan_en = 1'b0;
    repeat (4) core_edge();
    transfer_all();
    check_slices(expected_flits, "after the transfer in test mode");
    for (int k = 0; k < NUM_TILES; k++)
      check(slice_changes[k] >= 1, $sformatf("out_flit slice of tile %0d never loaded in test mode", k));
    repeat (8) core_edge();
    check_slices(expected_flits, "while out_valid is low in test mode");

    // scan_en raised between edges: phase 0 samples it at edge e, tile k clears at edge e+4+k/2
    clear_changes();
    @(posedge test_clk);
    #(TEST_CLK_PERIOD / 2.0);
    scan_en     = 1'b1;
    sample_edge = edge_at($realtime) + 1;
    while (phase_of_edge(sample_edge) != 0)
      sample_edge++;
    repeat (16) @(posedge test_clk);
    #(DRIVE_SKEW);
    check_shift_entry(sample_edge + 4, "after scan_en rose", "with scan_en high and an idle crossbar");
    if (top_shifts)
      reenter_test_mode();

    // both skid entries of every output filled in capture, shifted, then released
    core_edge();
    scan_en = 1'b0;
    repeat (4) core_edge();
    for (int first_output = 0; first_output < NUM_PORTS; first_output += NUM_PORTS / 2)
      for (int cls = 1; cls <= SKID_DEPTH; cls++)
        park_pair(first_output, cls);
    scan_en = 1'b1;
    repeat (2) core_edge();
    scan_en = 1'b0;
    repeat (4) core_edge();
    // The release needs the top's skid state through the shift, which only a top without chains keeps
    if (!top_shifts)
      release_parked(SKID_DEPTH);
    else
      $display("NOTE the top's registers took scan data in the shift, so the parked flits' release after it is not checked on this netlist");

    // a reset asserted in test mode alone, then a flit through every port; where the top's registers shifted,
    // its configuration needs presetn and a write as well
    if (!top_shifts)
      reset_in_test_mode();
    else
      reenter_test_mode();
    clear_changes();
    transfer_all();
    check_slices(expected_flits, "after a reset in test mode alone and a transfer");
    for (int k = 0; k < NUM_TILES; k++)
      check(slice_changes[k] >= 1, $sformatf("out_flit slice of tile %0d never loaded after a reset in test mode alone", k));

    // rst_n falling during shift, once after an edge of each phase
    reset_in_shift_sequence();
  endtask
