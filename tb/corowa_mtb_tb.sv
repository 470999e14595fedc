`timescale 1ns/1ps

module corowa_mtb_tb;

  import poseidon2_ref_pkg::*;

  localparam bit [31:0] ID_VALUE = 32'h4D54_4201;
  localparam bit [31:0] TREE_RESET = 32'h0001_0102;
  localparam real CYCLES_PER_PERMUTATION_GOAL = 36.0;

  localparam bit [9:0] ADDR_ID = 10'h000;
  localparam bit [9:0] ADDR_CTRL = 10'h001;
  localparam bit [9:0] ADDR_TREE = 10'h002;
  localparam bit [9:0] ADDR_STATUS = 10'h003;
  localparam bit [9:0] ADDR_PERMS = 10'h004;
  localparam bit [9:0] ADDR_NODES = 10'h005;
  localparam bit [9:0] ADDR_CYCLES = 10'h006;
  localparam bit [9:0] ADDR_CONST = 10'h100;

  localparam bit [31:0] IDLE = 32'h01;
  localparam bit [31:0] LOADED = 32'h02;
  localparam bit [31:0] RUNNING = 32'h04;
  localparam bit [31:0] ERR_ROW_ORDER = 32'h10;
  localparam bit [31:0] ERR_ROW_LENGTH = 32'h20;
  localparam bit [31:0] ERR_REFUSED = 32'h40;
  localparam bit [31:0] ERR_SETTINGS = 32'h80;
  localparam bit [31:0] ERRORS = 32'hF0;

  localparam int RESET_GRACE_EDGES = 12;
  localparam int RELEASE_EDGES = 12;
  localparam int REG_TIMEOUT_EDGES = 400;
  localparam int MAX_ERRORS = 20;

  logic         clk_core;
  logic         clk_reg;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic         row_valid;
  logic         row_ready;
  logic [127:0] row_data;
  logic [31:0]  row_index;
  logic         row_last;
  logic         node_valid;
  logic         node_ready;
  logic [255:0] node_data;
  logic [5:0]   node_level;
  logic [31:0]  node_index;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  corowa_mtb dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .row_data   (row_data),
    .row_index  (row_index),
    .row_last   (row_last),
    .node_valid (node_valid),
    .node_ready (node_ready),
    .node_data  (node_data),
    .node_level (node_level),
    .node_index (node_index),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name;
  int unsigned seed;
  int leaves_log;
  int chunk_log;
  real core_period_ns;
  real core_low_ns;
  real reg_period_ns;
  bit slow_loads;
  bit core_clock_slow;
  real reset_min_ns;
  longint cycle_limit;

  int error_count;
  longint core_cycle;
  bit core_checks_on;
  bit reg_checks_on;

  // random streams, one per process so that they stay reproducible
  bit [63:0] main_random;
  bit [63:0] row_random;
  bit [63:0] node_random;

  // reference tree
  digest_t expected [];
  bit seen [];
  int tree_id;
  int tree_n;
  int tree_s;
  int tree_length;
  int tree_leaves;
  int tree_nodes;
  int tree_perms;
  bit [31:0] tree_word;

  // scoreboard
  bit row_window_open;
  bit node_window_open;
  bit tree_opening;
  bit tree_running;
  bit root_seen;
  int nodes_received;
  int level0_count;
  int perm_weight;
  int mismatches;
  longint root_cycle;
  longint progress_cycle;
  longint figure_first_cycle;
  longint figure_last_cycle;
  longint start_req_cycle;
  longint start_ack_cycle;
  bit [31:0] errors_expected;
  bit [31:0] errors_possible;
  longint last_perms_read;
  longint last_cycles_read;

  // row source
  bit drive_enable;
  int drive_tree;
  int drive_rows;
  int drive_length;
  int drive_row;
  int drive_beat;
  int beats_taken;
  int rows_taken;
  int gap_percent;
  real drive_from_ns;
  int swap_first;
  int swap_second;
  int early_last_row;
  int missing_last_row;
  int noncanonical_row;

  // node sink
  int ready_percent;
  int ready_run;
  bit ready_state;
  real override_from_ns;
  real override_to_ns;
  bit override_value;
  logic row_ready_seen;
  logic node_valid_seen;
  logic [255:0] node_data_seen;
  logic [5:0] node_level_seen;
  logic [31:0] node_index_seen;
  int core_reset_edges;
  int pulse_period;
  int pulse_width;
  longint pulse_from_cycle;
  longint pulse_to_cycle;
  bit pulse_past_waits;

  // pending words of each core as its node order implies
  bit word_held [6][32];
  int word_pair [6][32];
  bit word_tracked [6];
  int word_waits;

  // register port snapshots, taken at the request and at the acknowledge
  longint req_cycle;
  longint ack_cycle;
  int req_nodes;
  int ack_nodes;
  int req_weight;
  bit req_running;
  bit ack_running;
  int reg_reset_edges;
  logic ack_before;
  logic req_before;
  logic req_edge;
  logic [31:0] rdata_before;
  real reg_free_ns;

  // A node below level S finds its pending word free, holding its sibling, or holding another pair, and then its
  // context waits. A core serves its finishing contexts one at a time and sends each node out with its lookup, so
  // the order of a core's nodes at the port gives every outcome. A job's word write from the spine holds the node
  // and its lookup back together for a cycle, which changes neither. The retry after a wait does not show at the
  // port, so the tracking of a core ends at its first wait.
  function automatic void track_pending_word(int level, int index);
    int core;
    int word;
    if (level >= tree_s)
      return;
    core = (index >> (tree_s - level)) % 6;
    if (!word_tracked[core])
      return;
    word = 4 * (level % 8) + (index >> 1) % 4;
    if (!word_held[core][word]) begin
      word_held[core][word] = 1'b1;
      word_pair[core][word] = index >> 1;
    end else if (word_pair[core][word] == index >> 1) begin
      word_held[core][word] = 1'b0;
    end else begin
      word_waits = word_waits + 1;
      word_tracked[core] = 1'b0;
      $display("%0.1f ns node (%0d, %0d) waits in core %0d for the word of pair %0d", $realtime, level, index, core,
               word_pair[core][word]);
      if (word_pair[core][word] > index >> 1)
        fail($sformatf("node (%0d, %0d) waits for the word of the younger pair %0d", level, index,
                       word_pair[core][word]));
    end
  endfunction

  // KAT files
  element_t kat [0:4095];

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("%0.1f ns ERROR %s", $realtime, message);
    if (error_count >= MAX_ERRORS)
      $fatal(1, "BENCH FAIL: %0d errors, stopped at the limit", error_count);
  endfunction

  function automatic void fail_now(string message);
    error_count++;
    $display("%0.1f ns ERROR %s", $realtime, message);
    $fatal(1, "BENCH FAIL: %0d errors", error_count);
  endfunction

  // splitmix64 steps
  function automatic bit [63:0] mix(bit [63:0] z);
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int unsigned next_main(int unsigned range);
    main_random = main_random + 64'h9E37_79B9_7F4A_7C15;
    return int'(mix(main_random) % 64'(range));
  endfunction

  function automatic int unsigned next_row(int unsigned range);
    row_random = row_random + 64'h9E37_79B9_7F4A_7C15;
    return int'(mix(row_random) % 64'(range));
  endfunction

  function automatic int unsigned next_node(int unsigned range);
    node_random = node_random + 64'h9E37_79B9_7F4A_7C15;
    return int'(mix(node_random) % 64'(range));
  endfunction

  function automatic bit [31:0] tree_setting(int n, int s, int length);
    return (32'(length / 4 - 1) << 16) | (32'(s) << 8) | 32'(n);
  endfunction

  function automatic int node_offset(int level);
    return 2 * tree_leaves - ((2 * tree_leaves) >> level);
  endfunction

  // row contents

  function automatic int source_row(int position);
    if (position == swap_first)
      return swap_second;
    if (position == swap_second)
      return swap_first;
    return position;
  endfunction

  function automatic element_t row_element(int id, int position, int element);
    element_t word;
    word = mix({32'(seed), 32'(id)} ^ mix(64'(source_row(position)) << 9 | 64'(element)));
    if (position == noncanonical_row && element < 4) begin
      case (element)
        0: word = PRIME;
        1: word = PRIME + 1;
        2: word = 64'hFFFF_FFFF_FFFF_FFFF;
        default: word = PRIME + (word & 64'hFFFF);
      endcase
      return word;
    end
    return canonical(word);
  endfunction

  function automatic bit row_last_flag(int position, int beat, int beats);
    if (position == early_last_row && beat == beats / 2 - 1)
      return 1'b1;
    if (position == missing_last_row && beat == beats - 1)
      return 1'b0;
    return beat == beats - 1;
  endfunction

  function automatic digest_t leaf_digest(int id, int position, int length);
    state_t state;
    digest_t chunk;
    state = '0;
    for (int q = 0; q < length / 4; q++) begin
      for (int e = 0; e < 4; e++)
        chunk[64*e +: 64] = row_element(id, position, 4 * q + e);
      state = absorb(state, chunk);
    end
    return state[255:0];
  endfunction

  function automatic void build_expected();
    expected = new[2 * tree_leaves];
    seen = new[2 * tree_leaves];
    for (int r = 0; r < tree_leaves; r++)
      expected[r] = leaf_digest(tree_id, r, tree_length);
    for (int level = 1; level <= tree_n; level++)
      for (int i = 0; i < (tree_leaves >> level); i++)
        expected[node_offset(level) + i] = compress(expected[node_offset(level - 1) + 2 * i],
                                                    expected[node_offset(level - 1) + 2 * i + 1]);
  endfunction

  function automatic void clear_injections();
    swap_first = -1;
    swap_second = -1;
    early_last_row = -1;
    missing_last_row = -1;
    noncanonical_row = -1;
  endfunction

  // reference check against the model's known answers

  function automatic int kat_words();
    int count;
    count = 0;
    while (count < 4096 && kat[count] != '1)
      count++;
    return count;
  endfunction

  task automatic read_kat(string name);
    for (int i = 0; i < 4096; i++)
      kat[i] = '1;
    $readmemh({"tests/cases/", name}, kat);
  endtask

  task automatic check_reference();
    int count;
    int position;
    int cases;
    state_t state;
    digest_t digest;
    bit [127:0] product;
    element_t a;
    element_t b;

    read_kat("round_constants.hex");
    count = kat_words();
    if (count != CONSTANT_COUNT)
      fail_now($sformatf("round_constants.hex holds %0d words, expected %0d", count, CONSTANT_COUNT));
    for (int k = 0; k < CONSTANT_COUNT; k++)
      set_round_constant(k, kat[k]);

    // field product against a plain remainder
    for (int i = 0; i < 400; i++) begin
      a = mix(64'(i));
      b = mix(64'(i) + 64'h55);
      if (i < 16) begin
        a = (i % 4 == 0) ? PRIME - 1 : (i % 4 == 1) ? 64'hFFFF_FFFF : (i % 4 == 2) ? 64'h1_0000_0000 : 0;
        b = (i / 4 == 0) ? PRIME - 1 : (i / 4 == 1) ? 64'hFFFF_FFFF : (i / 4 == 2) ? 64'h1_0000_0000 : 1;
      end
      a = canonical(a);
      b = canonical(b);
      product = ({64'b0, a} * {64'b0, b}) % {64'b0, PRIME};
      if (mul(a, b) != product[63:0] || add(a, b) != 64'(({64'b0, a} + {64'b0, b}) % {64'b0, PRIME}))
        fail_now($sformatf("reference field arithmetic wrong for %h and %h", a, b));
    end

    read_kat("perm_kat.hex");
    count = kat_words();
    cases = count / 16;
    if (cases == 0 || count % 16 != 0)
      fail_now($sformatf("perm_kat.hex holds %0d words, expected groups of 16", count));
    for (int c = 0; c < cases; c++) begin
      for (int e = 0; e < 8; e++)
        state[64*e +: 64] = kat[16 * c + e];
      state = permute(state);
      for (int e = 0; e < 8; e++)
        if (state[64*e +: 64] != kat[16 * c + 8 + e])
          fail_now($sformatf("reference permutation differs from perm_kat.hex, case %0d element %0d", c, e));
    end

    read_kat("leaf_kat.hex");
    count = kat_words();
    cases = int'(kat[0]);
    position = 1;
    if (count == 0 || cases == 0)
      fail_now("leaf_kat.hex is missing or empty");
    for (int c = 0; c < cases; c++) begin
      int length;
      length = int'(kat[position]);
      state = '0;
      for (int q = 0; q < length / 4; q++) begin
        for (int e = 0; e < 4; e++)
          digest[64*e +: 64] = kat[position + 2 + 4 * q + e];
        state = absorb(state, digest);
      end
      for (int e = 0; e < 4; e++)
        if (state[64*e +: 64] != kat[position + 2 + length + e])
          fail_now($sformatf("reference leaf hash differs from leaf_kat.hex, case %0d", c));
      position = position + 2 + length + 4;
    end

    check_tree_kat("tree_kat_n3_s1_l8.hex");
    check_tree_kat("tree_kat_n4_s2_l4.hex");
    $display("reference agrees with the known answers in tests/cases");
  endtask

  task automatic check_tree_kat(string name);
    int n;
    int length;
    int leaves;
    int count;
    int position;
    digest_t level_digest [];
    state_t state;
    digest_t chunk;
    digest_t digest;

    read_kat(name);
    if (kat_words() < 5)
      fail_now({name, " is missing or empty"});
    n = int'(kat[0]);
    length = int'(kat[2]);
    leaves = int'(kat[3]);
    count = int'(kat[4]);
    if (leaves != 1 << n || count != 2 * leaves - 1)
      fail_now({name, " has an unexpected header"});
    level_digest = new[2 * leaves];
    for (int r = 0; r < leaves; r++) begin
      state = '0;
      for (int q = 0; q < length / 4; q++) begin
        for (int e = 0; e < 4; e++)
          chunk[64*e +: 64] = kat[5 + r * length + 4 * q + e];
        state = absorb(state, chunk);
      end
      level_digest[r] = state[255:0];
    end
    position = leaves;
    for (int level = 1; level <= n; level++)
      for (int i = 0; i < (leaves >> level); i++) begin
        level_digest[position] = compress(level_digest[position - (leaves >> (level - 1)) + i],
                                          level_digest[position - (leaves >> (level - 1)) + i + 1]);
        position++;
      end
    position = 5 + leaves * length;
    for (int k = 0; k < count; k++) begin
      int level;
      int index;
      int base;
      level = int'(kat[position]);
      index = int'(kat[position + 1]);
      base = 2 * leaves - ((2 * leaves) >> level);
      for (int e = 0; e < 4; e++)
        digest[64*e +: 64] = kat[position + 2 + e];
      if (level_digest[base + index] != digest)
        fail_now($sformatf("reference tree differs from %s at node (%0d, %0d)", name, level, index));
      position = position + 6;
    end
  endtask

  // clocks

  task automatic run_clock_core();
    int period_ps;
    real high_ns;
    period_ps = int'(core_period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      if (core_clock_slow) begin
        #(reg_period_ns / 2.0);
        clk_core = 1'b1;
        #(reg_period_ns / 2.0);
        clk_core = 1'b0;
      end else begin
        #(core_low_ns);
        clk_core = 1'b1;
        #(high_ns);
        clk_core = 1'b0;
      end
    end
  endtask

  task automatic run_clock_reg(real phase_ns);
    #(phase_ns);
    forever begin
      #(reg_period_ns / 2.0);
      clk_reg = 1'b1;
      #(reg_period_ns / 2.0);
      clk_reg = 1'b0;
    end
  endtask

  // core domain: row source, node sink and stream checks
  //
  // sample and drive at the falling edge, so that no netlist or clock-gate delay races the bench; a transfer at a
  // rising edge is judged from the values seen at the falling edge before it

  always @(negedge clk_core) begin : core_side
    bit taken;
    bit grace;
    bit node_taken;
    int beats;
    int level;
    int index;
    int id;

    core_cycle = core_cycle + 1;
    if (core_cycle > cycle_limit)
      fail_now($sformatf("watchdog: %0d clk_core cycles", core_cycle));

    if (rst_core_n !== 1'b1) begin
      if (core_reset_edges < RESET_GRACE_EDGES + 1)
        core_reset_edges = core_reset_edges + 1;
    end else begin
      core_reset_edges = 0;
    end
    grace = core_reset_edges > 0 && core_reset_edges <= RESET_GRACE_EDGES;
    if (core_reset_edges > RESET_GRACE_EDGES) begin
      row_window_open = 1'b0;
      node_window_open = 1'b0;
      tree_running = 1'b0;
    end

    // row beat taken at the last rising edge
    taken = core_checks_on && row_valid === 1'b1 && row_ready_seen === 1'b1;
    if (taken && !row_window_open && !grace)
      fail($sformatf("row beat taken while no row is due (row %0d beat %0d)", drive_row, drive_beat));
    beats = drive_length / 2;
    if (taken) begin
      beats_taken = beats_taken + 1;
      drive_beat = drive_beat + 1;
      if (drive_beat == beats) begin
        drive_beat = 0;
        drive_row = drive_row + 1;
        rows_taken = rows_taken + 1;
        progress_cycle = core_cycle;
      end
      if (beats_taken == drive_rows * beats)
        row_window_open = 1'b0;
    end

    // node taken at the last rising edge
    node_taken = core_checks_on && node_valid_seen === 1'b1 && node_ready === 1'b1;
    if (node_taken && (node_window_open || grace)) begin
      level = int'(node_level_seen);
      index = int'(node_index_seen);
      if ($isunknown({node_level_seen, node_index_seen}) || level > tree_n || index >= (tree_leaves >> level)) begin
        fail($sformatf("node tag out of range: level %0d index %0d for n = %0d", level, index, tree_n));
      end else begin
        id = node_offset(level) + index;
        if (seen[id]) begin
          fail($sformatf("node (%0d, %0d) sent twice", level, index));
        end else begin
          seen[id] = 1'b1;
          nodes_received = nodes_received + 1;
          perm_weight = perm_weight + ((level == 0) ? tree_length / 4 : 1);
          track_pending_word(level, index);
          progress_cycle = core_cycle;
          if (node_data_seen !== expected[id]) begin
            mismatches = mismatches + 1;
            if (mismatches <= 4)
              $display("  node (%0d, %0d): got %h, expected %h", level, index, node_data_seen, expected[id]);
            fail($sformatf("node (%0d, %0d) digest differs from the reference", level, index));
          end
          if (level == 0) begin
            level0_count = level0_count + 1;
            if (level0_count == tree_leaves / 4)
              figure_first_cycle = core_cycle;
            if (level0_count == 3 * tree_leaves / 4)
              figure_last_cycle = core_cycle;
          end
          if (level == tree_n) begin
            if (nodes_received != tree_nodes)
              fail($sformatf("root sent after %0d of %0d nodes", nodes_received, tree_nodes));
            root_seen = 1'b1;
            root_cycle = core_cycle;
            node_window_open = 1'b0;
            tree_running = 1'b0;
          end
        end
      end
    end

    // outputs for the next rising edge
    if (core_checks_on) begin
      if ($isunknown(row_ready))
        fail("row_ready is unknown");
      else if (row_ready && !row_window_open && !grace)
        fail("row_ready is high while no row of a started tree is due");
      if ($isunknown(node_valid))
        fail("node_valid is unknown");
      else if (node_valid && !node_window_open && !grace)
        fail($sformatf("node offered while no node is due: level %0d index %0d", node_level, node_index));
      if (node_valid_seen === 1'b1 && !node_taken && !grace && core_reset_edges == 0)
        if (node_valid !== 1'b1 || node_data !== node_data_seen || node_level !== node_level_seen
            || node_index !== node_index_seen)
          fail("node_valid, node_data or the tags changed before the node was taken");
    end
    row_ready_seen = row_ready;
    node_valid_seen = node_valid;
    node_data_seen = node_data;
    node_level_seen = node_level;
    node_index_seen = node_index;

    // row source
    if (!drive_enable || drive_row >= drive_rows) begin
      row_valid = 1'b0;
    end else if (row_valid === 1'b1 && !taken) begin
      row_valid = 1'b1;
    end else if ($realtime + core_low_ns > drive_from_ns && next_row(100) >= gap_percent) begin
      row_valid = 1'b1;
      row_data = {row_element(drive_tree, drive_row, 2 * drive_beat + 1), row_element(drive_tree, drive_row, 2 * drive_beat)};
      row_index = 32'(source_row(drive_row));
      row_last = row_last_flag(drive_row, drive_beat, beats);
    end else begin
      row_valid = 1'b0;
    end

    // node sink
    if ($realtime + core_low_ns > override_from_ns && $realtime + core_low_ns < override_to_ns) begin
      node_ready = override_value;
    end else if (pulse_period > 0 && core_cycle < pulse_to_cycle && (word_waits == 0 || pulse_past_waits)) begin
      node_ready = core_cycle >= pulse_from_cycle && (core_cycle - pulse_from_cycle) % pulse_period < pulse_width;
    end else begin
      if (ready_run == 0) begin
        ready_state = next_node(100) < ready_percent;
        ready_run = 1 + next_node(8);
      end
      ready_run = ready_run - 1;
      node_ready = ready_state;
    end
  end

  // register port handshake checks, against the request as the block saw it at the rising edge

  always @(posedge clk_reg) begin : reg_request_edge
    req_before = req_edge;
    req_edge = reg_req;
  end

  always @(negedge clk_reg) begin : reg_side
    if (rst_reg_n !== 1'b1) begin
      if (reg_reset_edges < 4)
        reg_reset_edges = reg_reset_edges + 1;
    end else begin
      reg_reset_edges = 0;
    end
    if (reg_checks_on) begin
      if (reg_reset_edges >= 4) begin
        if (reg_ack !== 1'b0)
          fail("reg_ack is not low during rst_reg_n");
      end else if (reg_reset_edges == 0) begin
        if ($isunknown(reg_ack))
          fail("reg_ack is unknown");
        else if (reg_ack && !ack_before && !req_edge)
          fail("reg_ack rose without a request");
        else if (!reg_ack && ack_before && req_before && req_edge)
          fail("reg_ack fell while the request was held");
        else if (reg_ack && ack_before && !reg_write && reg_rdata !== rdata_before)
          fail("reg_rdata changed while reg_ack was high");
      end
    end
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

  // register access, four-phase; a reset of the register domain abandons it

  task automatic reg_access(input bit write, input bit [9:0] address, input bit [31:0] data, input bit immediate,
                            output bit [31:0] read_data, output bit completed);
    int waited;
    completed = 1'b0;
    read_data = '0;
    if (!immediate && $realtime != reg_free_ns)
      @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    req_cycle = core_cycle;
    req_nodes = nodes_received;
    req_weight = perm_weight;
    req_running = tree_running;
    if (tree_opening) begin
      row_window_open = 1'b1;
      node_window_open = 1'b1;
      start_req_cycle = core_cycle;
    end

    waited = 0;
    forever begin
      @(negedge clk_reg or negedge rst_reg_n);
      if (rst_reg_n !== 1'b1) begin
        reg_req = 1'b0;
        wait (rst_reg_n === 1'b1);
        return;
      end
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > REG_TIMEOUT_EDGES)
        fail_now($sformatf("register access to %h not acknowledged", address));
    end
    read_data = reg_rdata;
    ack_cycle = core_cycle;
    ack_nodes = nodes_received;
    ack_running = tree_running;
    if (tree_opening) begin
      tree_running = 1'b1;
      start_ack_cycle = core_cycle;
    end
    reg_req = 1'b0;

    waited = 0;
    forever begin
      @(negedge clk_reg or negedge rst_reg_n);
      if (rst_reg_n !== 1'b1) begin
        completed = 1'b1;
        wait (rst_reg_n === 1'b1);
        return;
      end
      if (reg_ack === 1'b0)
        break;
      waited++;
      if (waited > REG_TIMEOUT_EDGES)
        fail_now($sformatf("reg_ack for %h did not fall", address));
    end
    completed = 1'b1;
    reg_free_ns = $realtime;
  endtask

  task automatic reg_read(bit [9:0] address, output bit [31:0] value);
    bit completed;
    reg_access(1'b0, address, '0, 1'b0, value, completed);
    if (!completed)
      fail($sformatf("read of %h abandoned", address));
  endtask

  task automatic reg_write_word(bit [9:0] address, bit [31:0] value);
    bit [31:0] unused;
    bit completed;
    reg_access(1'b1, address, value, 1'b0, unused, completed);
    if (!completed)
      fail($sformatf("write of %h abandoned", address));
  endtask

  task automatic expect_reg(bit [9:0] address, bit [31:0] value, string what);
    bit [31:0] read_value;
    reg_read(address, read_value);
    if (read_value !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, read_value, value));
  endtask

  task automatic clear_errors();
    reg_write_word(ADDR_STATUS, ERRORS);
    errors_expected = '0;
  endtask

  // The core domain only serves the crossing while constants load, so clk_core runs at the register clock's period
  // then, which cuts a load from 4,536 to 1,718 simulated cycles. The workload run keeps the stated period, since its
  // activity gives the power figure.
  task automatic load_constants(int first, int last);
    longint started;
    started = core_cycle;
    core_clock_slow = slow_loads;
    for (int k = first; k <= last; k++) begin
      reg_write_word(ADDR_CONST + 10'(2 * k), round_constant[k][31:0]);
      reg_write_word(ADDR_CONST + 10'(2 * k + 1), round_constant[k][63:32]);
    end
    core_clock_slow = 1'b0;
    $display("%0.1f ns constants %0d to %0d loaded in %0d cycles", $realtime, first, last, core_cycle - started);
  endtask

  // trees

  task automatic setup_tree(int id, int n, int s, int length);
    tree_id = id;
    tree_n = n;
    tree_s = s;
    tree_length = length;
    tree_leaves = 1 << n;
    tree_nodes = 2 * tree_leaves - 1;
    tree_perms = tree_leaves * length / 4 + tree_leaves - 1;
    tree_word = tree_setting(n, s, length);
    build_expected();
    nodes_received = 0;
    level0_count = 0;
    perm_weight = 0;
    mismatches = 0;
    for (int core = 0; core < 6; core++) begin
      word_held[core] = '{default: 1'b0};
      word_tracked[core] = 1'b1;
    end
    word_waits = 0;
    root_seen = 1'b0;
    figure_first_cycle = -1;
    figure_last_cycle = -1;
    last_perms_read = 0;
    last_cycles_read = 0;
    progress_cycle = core_cycle;
  endtask

  task automatic setup_rows(int id, int n, int length, real from_ns);
    drive_tree = id;
    drive_rows = 1 << n;
    drive_length = length;
    drive_row = 0;
    drive_beat = 0;
    beats_taken = 0;
    rows_taken = 0;
    drive_from_ns = from_ns;
    drive_enable = 1'b1;
  endtask

  task automatic start_tree();
    expect_reg(ADDR_TREE, tree_word, "settings before start");
    tree_opening = 1'b1;
    reg_write_word(ADDR_CTRL, 32'h1);
    tree_opening = 1'b0;
  endtask

  task automatic begin_tree(int id, int n, int s, int length);
    setup_tree(id, n, s, length);
    setup_rows(id, n, length, 0.0);
    reg_write_word(ADDR_TREE, tree_setting(n, s, length));
    start_tree();
  endtask

  task automatic wait_rows(int rows, int nodes);
    longint limit;
    limit = core_cycle + 40000 + 400 * longint'(tree_perms);
    while (rows_taken < rows || nodes_received < nodes) begin
      @(posedge clk_core);
      if (core_cycle > limit)
        fail_now($sformatf("tree stalled: %0d rows and %0d nodes taken", rows_taken, nodes_received));
    end
  endtask

  task automatic wait_root();
    longint limit;
    longint stall;
    limit = core_cycle + 60000 + 300 * longint'(tree_perms);
    stall = 6000 + 1500 * longint'(tree_length / 4 + tree_s + 2);
    while (!root_seen) begin
      @(posedge clk_core);
      if (core_cycle > limit || core_cycle - progress_cycle > stall)
        fail_now($sformatf("tree n=%0d S=%0d L=%0d stalled: %0d of %0d rows, %0d of %0d nodes", tree_n, tree_s,
                           tree_length, rows_taken, tree_leaves, nodes_received, tree_nodes));
    end
    repeat (32) @(posedge clk_core);
  endtask

  task automatic check_tree_registers(string what);
    bit [31:0] value;
    expect_reg(ADDR_STATUS, IDLE | LOADED | errors_expected, what);
    expect_reg(ADDR_PERMS, 32'(tree_perms), what);
    expect_reg(ADDR_NODES, 32'(tree_nodes), what);
    reg_read(ADDR_CYCLES, value);
    if (longint'(value) > root_cycle - start_req_cycle + 2 || longint'(value) < root_cycle - start_ack_cycle - 2)
      fail($sformatf("%s: CYCLES reads %0d, outside %0d to %0d", what, value, root_cycle - start_ack_cycle,
                     root_cycle - start_req_cycle));
  endtask

  task automatic finish_tree(string what);
    wait_root();
    check_tree_registers(what);
    $display("%0.1f ns tree n=%0d S=%0d L=%0d done: %0d nodes, %0d cycles from start", $realtime, tree_n, tree_s,
             tree_length, nodes_received, root_cycle - start_req_cycle);
  endtask

  function automatic real cycles_per_permutation();
    if (figure_first_cycle < 0 || figure_last_cycle < 0)
      return -1.0;
    return real'(figure_last_cycle - figure_first_cycle) / (real'(tree_leaves / 2) * real'(tree_length / 4 + 1));
  endfunction

  task automatic report_figure();
    real figure;
    figure = cycles_per_permutation();
    if (figure < 0.0)
      fail("throughput window not reached");
    $display("FIGURE cycles_per_permutation %0.2f", figure);
    if (figure > CYCLES_PER_PERMUTATION_GOAL)
      fail($sformatf("%0.2f cycles per permutation at S = %0d, above %0.0f", figure, tree_s,
                     CYCLES_PER_PERMUTATION_GOAL));
  endtask

  // a register read while a tree may be running, checked against the stream counts
  task automatic live_read(bit [9:0] address);
    bit [31:0] value;
    bit completed;
    bit running;
    reg_access(1'b0, address, '0, 1'b0, value, completed);
    if (!completed) begin
      fail($sformatf("read of %h abandoned", address));
      return;
    end
    running = req_running && ack_running;
    case (address)
      ADDR_ID:
        if (value !== ID_VALUE)
          fail($sformatf("ID reads %h during the tree", value));
      ADDR_TREE:
        if (value !== tree_word)
          fail($sformatf("TREE reads %h during the tree, expected %h", value, tree_word));
      ADDR_STATUS:
        if (running && ((value & ~ERRORS) !== (RUNNING | LOADED) || (value & ERRORS & ~errors_possible) != 0
            || (value & errors_expected) !== errors_expected))
          fail($sformatf("STATUS reads %h during the tree", value));
      ADDR_PERMS: begin
        if (longint'(value) < last_perms_read || value > 32'(tree_perms))
          fail($sformatf("PERMS reads %0d, after %0d, with %0d in the tree", value, last_perms_read, tree_perms));
        if (running && int'(value) < req_weight - 4 * (tree_length / 4))
          fail($sformatf("PERMS reads %0d although nodes worth %0d permutations were sent", value, req_weight));
        last_perms_read = value;
      end
      ADDR_NODES:
        if (running && (int'(value) < req_nodes - 4 || int'(value) > ack_nodes))
          fail($sformatf("NODES reads %0d, while %0d to %0d nodes were sent", value, req_nodes, ack_nodes));
      ADDR_CYCLES: begin
        if (running && (longint'(value) < req_cycle - start_ack_cycle - 4 || longint'(value) > ack_cycle - start_req_cycle + 4))
          fail($sformatf("CYCLES reads %0d, outside %0d to %0d", value, req_cycle - start_ack_cycle,
                         ack_cycle - start_req_cycle));
        if (running && longint'(value) < last_cycles_read)
          fail("CYCLES went backwards");
        last_cycles_read = value;
      end
      default: ;
    endcase
  endtask

  task automatic reads_while_running(int rounds);
    bit [9:0] addresses [6] = '{ADDR_STATUS, ADDR_PERMS, ADDR_NODES, ADDR_CYCLES, ADDR_ID, ADDR_TREE};
    for (int i = 0; i < rounds && !root_seen; i++) begin
      live_read(addresses[next_main(6)]);
      repeat (next_main(40)) @(posedge clk_reg);
    end
  endtask

  // resets

  task automatic pulse_resets(bit core, bit register, real length_ns);
    if (core)
      rst_core_n = 1'b0;
    if (register)
      rst_reg_n = 1'b0;
    #(length_ns);
    if (core)
      rst_core_n = 1'b1;
    if (register)
      rst_reg_n = 1'b1;
  endtask

  task automatic check_reset_values(string what);
    expect_reg(ADDR_ID, ID_VALUE, what);
    expect_reg(ADDR_TREE, TREE_RESET, what);
    expect_reg(ADDR_STATUS, IDLE, what);
    expect_reg(ADDR_PERMS, '0, what);
    expect_reg(ADDR_NODES, '0, what);
    expect_reg(ADDR_CYCLES, '0, what);
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(40.0 + next_main(4000) / 1000.0);
    rst_reg_n = 1'b1;
    #(next_main(4000) / 1000.0);
    rst_core_n = 1'b1;
    repeat (RELEASE_EDGES) @(posedge clk_core);
    core_checks_on = 1'b1;
    @(posedge clk_reg);
    reg_checks_on = 1'b1;
    wait_core_released();
    check_reset_values("after power-on reset");
  endtask

  // the core domain is out within 10 cycles; the register side sees that through its synchronizer
  task automatic wait_core_released();
    repeat (RELEASE_EDGES) @(posedge clk_core);
    repeat (3) @(posedge clk_reg);
  endtask

  task automatic wait_fraction_of_core_cycle();
    @(posedge clk_core);
    #(core_period_ns * (0.05 + next_main(90) / 100.0));
  endtask

  // runs

  task automatic run_workload(int s, int n, bit small_first);
    s = (chunk_log > 0) ? chunk_log : s;
    n = (leaves_log > 0) ? leaves_log : n;
    load_constants(0, CONSTANT_COUNT - 1);
    expect_reg(ADDR_STATUS, IDLE | LOADED, "after loading the constants");

    // a tree of eight chunks first leaves an odd count in the tiles of cores 2 to 5, whose rings must start again
    // at slot 0 for the larger chunks. Its seven jobs move the round robin, so the level-8 root job meets core 3.
    if (small_first) begin
      begin_tree(3, 4, 1, 4);
      finish_tree("small tree ahead of the measured one");
    end

    begin_tree(1, n, s, 8);
    finish_tree("workload");
    report_figure();
  endtask

  // row length with about budget permutations for the tree
  function automatic int pick_length(int leaves, int budget);
    int quads;
    quads = budget / leaves - 1;
    return 4 * (1 + next_main(quads < 1 ? 1 : quads));
  endfunction

  task automatic run_backpressure();
    int n;
    int s;
    int length;
    int next_n;
    int next_s;
    int next_length;

    gap_percent = 10 + next_main(50);
    ready_percent = 20 + next_main(60);
    load_constants(0, CONSTANT_COUNT - 1);

    s = 1 + next_main(3);
    n = s + 2 + next_main(2);
    while (n > s + 1 && (2 << n) > 100)
      n--;
    length = pick_length(1 << n, 100);
    next_s = 1 + next_main(3);
    next_n = next_s + 1;
    next_length = pick_length(1 << next_n, 50);
    $display("backpressure: %0d%% row gaps, node_ready %0d%%; trees n=%0d S=%0d L=%0d and n=%0d S=%0d L=%0d",
             gap_percent, ready_percent, n, s, length, next_n, next_s, next_length);

    begin_tree(1, n, s, length);
    reads_while_running(1000);
    wait_rows(1 << n, 0);

    // the next tree's first beat waits while this one drains
    setup_rows(2, next_n, next_length, 0.0);
    finish_tree("first tree under backpressure");

    reg_write_word(ADDR_TREE, tree_setting(next_n, next_s, next_length));
    setup_tree(2, next_n, next_s, next_length);
    start_tree();
    reads_while_running(1000);
    finish_tree("second tree under backpressure");
  endtask

  task automatic run_reset_core();
    real release_ns;
    bit [31:0] value;

    load_constants(0, CONSTANT_COUNT - 1);
    begin_tree(1, 5, 2, 8);
    wait_rows(16, 8);

    // the new tree's first beat and a node_ready change meet the first edge after release
    wait_fraction_of_core_cycle();
    release_ns = $realtime + reset_min_ns;
    drive_enable = 1'b0;
    override_from_ns = release_ns;
    override_to_ns = release_ns + 4 * core_period_ns;
    override_value = 1'b0;
    fork
      pulse_resets(1'b1, 1'b0, reset_min_ns);
      begin
        reg_read(ADDR_ID, value);
        if (value !== ID_VALUE)
          fail($sformatf("ID reads %h during the core reset", value));
      end
      begin
        #(reset_min_ns / 2.0);
        setup_rows(2, 3, 8, release_ns);
      end
    join
    $display("%0.1f ns rst_core_n released after %0d of %0d nodes", $realtime, nodes_received, tree_nodes);

    wait_core_released();
    check_reset_values("after rst_core_n in mid-tree");
    load_constants(0, CONSTANT_COUNT - 1);
    reg_write_word(ADDR_TREE, tree_setting(3, 1, 8));
    setup_tree(2, 3, 1, 8);
    start_tree();
    finish_tree("tree after the core reset");
  endtask

  task automatic run_reset_reg();
    bit [31:0] value;
    bit completed;

    ready_percent = 90;
    load_constants(0, CONSTANT_COUNT - 1);
    begin_tree(1, 5, 2, 8);
    wait_rows(0, 12);

    fork
      begin
        reg_access(1'b0, ADDR_PERMS, '0, 1'b0, value, completed);
      end
      begin
        wait (reg_req === 1'b1);
        @(posedge clk_reg);
        #(reg_period_ns * (0.1 + next_main(80) / 100.0));
        pulse_resets(1'b0, 1'b1, reset_min_ns);
      end
    join
    if (completed)
      fail("the read in flight was not abandoned by rst_reg_n");

    // first clk_reg cycle after release
    reg_access(1'b0, ADDR_STATUS, '0, 1'b1, value, completed);
    if (!completed)
      fail("first access after rst_reg_n did not complete");
    else if (req_running && ack_running && value !== (RUNNING | LOADED))
      fail($sformatf("STATUS reads %h right after rst_reg_n, expected %h", value, RUNNING | LOADED));
    $display("%0.1f ns rst_reg_n released after %0d of %0d nodes; STATUS %h", $realtime, nodes_received, tree_nodes, value);
    if (root_seen)
      fail("tree ended before the register reset test finished; make it longer");

    reads_while_running(1000);
    finish_tree("tree across the register reset");
    expect_reg(ADDR_TREE, tree_word, "settings after rst_reg_n");
  endtask

  // one reset pulse in a chosen clk_reg cycle of an access
  task automatic sweep_point(int kind, int operation, int offset, inout bit [31:0] tree_value);
    bit core;
    bit register;
    bit [31:0] written;
    bit [31:0] value;
    bit completed;
    bit [31:0] follow;
    bit follow_done;

    core = kind != 1;
    register = kind != 0;
    written = tree_setting(2 + next_main(8), 1 + next_main(2), 4 * (1 + next_main(32)));

    // ID in reg_rdata beforehand, so that a read the core side never answered cannot pass with stale data
    if (operation == 1)
      expect_reg(ADDR_ID, ID_VALUE, "ID before a read across a reset");

    fork
      begin
        case (operation)
          0: reg_access(1'b1, ADDR_TREE, written, 1'b0, value, completed);
          1: reg_access(1'b0, ADDR_TREE, '0, 1'b0, value, completed);
          default: reg_access(1'b1, ADDR_CTRL, 32'h1, 1'b0, value, completed);
        endcase
      end
      begin
        wait (reg_req === 1'b1);
        repeat (offset) @(posedge clk_reg);
        #(reg_period_ns * (0.05 + next_main(90) / 100.0));
        pulse_resets(core, register, reset_min_ns);
      end
    join

    if (core && !register && !completed)
      fail("access not completed across rst_core_n");
    if (operation == 1 && completed && value !== tree_value && !(core && value === '0))
      fail($sformatf("TREE read across a reset (kind %0d, cycle %0d) gives %h, expected %h or 0",
                     kind, offset, value, tree_value));

    // first access after release
    reg_access(1'b0, ADDR_TREE, '0, 1'b1, follow, follow_done);
    if (!follow_done)
      fail("first access after the reset did not complete");
    else if (core && follow !== TREE_RESET && follow !== '0)
      fail($sformatf("TREE reads %h right after rst_core_n", follow));
    else if (!core && follow !== tree_value && !(operation == 0 && follow === written))
      fail($sformatf("TREE reads %h after rst_reg_n, expected %h or %h", follow, tree_value, written));

    wait_core_released();
    if (core) begin
      expect_reg(ADDR_TREE, TREE_RESET, $sformatf("TREE after rst_core_n (kind %0d, op %0d, cycle %0d)", kind,
                                                  operation, offset));
    end else if (operation == 2) begin
      clear_errors();
    end
    expect_reg(ADDR_STATUS, IDLE, $sformatf("STATUS after a reset (kind %0d, op %0d, cycle %0d)", kind, operation,
                                            offset));

    // a repeated access would show up here
    tree_value = tree_setting(2 + next_main(8), 1 + next_main(2), 4 * (1 + next_main(32)));
    reg_write_word(ADDR_TREE, tree_value);
    expect_reg(ADDR_TREE, tree_value, "TREE written after a reset");
  endtask

  task automatic run_reset_sweep();
    bit [31:0] tree_value;
    bit [31:0] value;
    bit completed;
    int k;

    tree_value = tree_setting(5, 2, 8);
    reg_write_word(ADDR_TREE, tree_value);
    for (int offset = 0; offset < 9; offset++)
      for (int kind = 0; kind < 3; kind++)
        for (int operation = 0; operation < 2; operation++)
          sweep_point(kind, (offset % 2 == 1 && operation == 0) ? 2 : operation, offset, tree_value);

    // the defined response while the core domain is held in reset
    rst_core_n = 1'b0;
    repeat (RESET_GRACE_EDGES + 2) @(posedge clk_core);
    expect_reg(ADDR_STATUS, '0, "STATUS during the core reset");
    expect_reg(ADDR_TREE, '0, "TREE during the core reset");
    expect_reg(ADDR_PERMS, '0, "PERMS during the core reset");
    expect_reg(ADDR_ID, ID_VALUE, "ID during the core reset");
    reg_write_word(ADDR_TREE, tree_setting(3, 1, 8));
    reg_write_word(ADDR_CTRL, 32'h1);
    #(next_main(4000) / 1000.0);
    rst_core_n = 1'b1;
    wait_core_released();
    expect_reg(ADDR_TREE, TREE_RESET, "TREE after a write during the core reset");
    expect_reg(ADDR_STATUS, IDLE, "STATUS after a start during the core reset");

    // constant writes cut by rst_reg_n, then rewritten
    load_constants(0, CONSTANT_COUNT - 1);
    for (int offset = 0; offset < 9; offset += 3) begin
      k = (offset * 37 + 5) % CONSTANT_COUNT;
      reg_write_word(ADDR_CONST + 10'(2 * k), ~round_constant[k][31:0]);
      fork
        reg_access(1'b1, ADDR_CONST + 10'(2 * k + 1), ~round_constant[k][63:32], 1'b0, value, completed);
        begin
          wait (reg_req === 1'b1);
          repeat (offset) @(posedge clk_reg);
          #(reg_period_ns * (0.05 + next_main(90) / 100.0));
          pulse_resets(1'b0, 1'b1, reset_min_ns);
        end
      join
      load_constants(k, k);
      expect_reg(ADDR_STATUS, IDLE | LOADED, "STATUS after constant writes around rst_reg_n");
    end

    begin_tree(1, 1, 1, 4);
    finish_tree("tree after the reset sweep");
  endtask

  task automatic run_errors();
    int bad [6][3] = '{'{3, 0, 8}, '{9, 7, 4}, '{2, 3, 8}, '{17, 2, 8}, '{7, 6, 12}, '{5, 4, 64}};
    bit [31:0] value;

    // constants not loaded
    load_constants(0, CONSTANT_COUNT - 2);
    expect_reg(ADDR_STATUS, IDLE, "85 of 86 constants loaded");
    reg_write_word(ADDR_TREE, tree_setting(4, 2, 8));
    reg_write_word(ADDR_CTRL, 32'h1);
    expect_reg(ADDR_STATUS, IDLE | ERR_SETTINGS, "start without constants");
    reg_write_word(ADDR_STATUS, ERR_SETTINGS);
    expect_reg(ADDR_STATUS, IDLE, "ERR_SETTINGS cleared");
    load_constants(CONSTANT_COUNT - 1, CONSTANT_COUNT - 1);
    expect_reg(ADDR_STATUS, IDLE | LOADED, "all constants loaded");

    // settings out of range
    foreach (bad[i]) begin
      reg_write_word(ADDR_TREE, tree_setting(bad[i][0], bad[i][1], bad[i][2]));
      expect_reg(ADDR_TREE, tree_setting(bad[i][0], bad[i][1], bad[i][2]), "TREE holds any setting");
      reg_write_word(ADDR_CTRL, 32'h1);
      expect_reg(ADDR_STATUS, IDLE | LOADED | ERR_SETTINGS, $sformatf("start with n=%0d S=%0d L=%0d", bad[i][0],
                                                                    bad[i][1], bad[i][2]));
      reg_write_word(ADDR_STATUS, ERR_SETTINGS);
    end
    expect_reg(ADDR_STATUS, IDLE | LOADED, "after the refused starts");

    // two CONST_LO writes before CONST_HI: the last one counts
    reg_write_word(ADDR_CONST + 10'd20, ~round_constant[10][31:0]);
    load_constants(10, 10);

    // bad rows, and writes while the tree runs
    swap_first = 5;
    swap_second = 6;
    early_last_row = 9;
    missing_last_row = 12;
    errors_possible = ERR_ROW_ORDER | ERR_ROW_LENGTH | ERR_REFUSED;
    begin_tree(1, 4, 2, 8);
    if (root_seen)
      fail("tree ended before the refused writes");
    reg_write_word(ADDR_TREE, tree_setting(3, 1, 8));
    errors_expected = errors_expected | ERR_REFUSED;
    live_read(ADDR_TREE);
    live_read(ADDR_STATUS);
    reg_write_word(ADDR_STATUS, ERR_REFUSED);
    errors_expected = errors_expected & ~ERR_REFUSED;
    reg_write_word(ADDR_CONST + 10'd6, 32'h1234_5678);
    reg_write_word(ADDR_CONST + 10'd7, 32'h0000_0001);
    errors_expected = errors_expected | ERR_REFUSED;
    live_read(ADDR_STATUS);
    reg_write_word(ADDR_STATUS, ERR_REFUSED);
    errors_expected = errors_expected & ~ERR_REFUSED;
    reg_write_word(ADDR_CTRL, 32'h1);
    errors_expected = errors_expected | ERR_REFUSED;
    live_read(ADDR_STATUS);
    if (root_seen)
      fail("tree ended before the refused writes were checked; make it longer");
    wait_rows(missing_last_row + 1, 0);
    errors_expected = errors_expected | ERR_ROW_ORDER | ERR_ROW_LENGTH;
    reads_while_running(20);
    finish_tree("tree with bad rows");
    reg_write_word(ADDR_STATUS, ERR_ROW_ORDER);
    expect_reg(ADDR_STATUS, IDLE | LOADED | ERR_ROW_LENGTH | ERR_REFUSED, "ERR_ROW_ORDER cleared alone");
    reg_write_word(ADDR_STATUS, ERR_ROW_LENGTH | ERR_REFUSED);
    expect_reg(ADDR_STATUS, IDLE | LOADED, "errors cleared");
    errors_expected = '0;
    clear_injections();

    // elements at or above p, and the constants untouched by the refused writes
    noncanonical_row = 3;
    errors_possible = '0;
    begin_tree(2, 3, 1, 12);
    finish_tree("tree with elements above p");
    clear_injections();

    // a refused start keeps the counters
    reg_write_word(ADDR_TREE, tree_setting(2, 4, 8));
    reg_write_word(ADDR_CTRL, 32'h1);
    expect_reg(ADDR_STATUS, IDLE | LOADED | ERR_SETTINGS, "start with n below S");
    expect_reg(ADDR_PERMS, 32'(tree_perms), "PERMS after a refused start");
    expect_reg(ADDR_NODES, 32'(tree_nodes), "NODES after a refused start");
    reg_write_word(ADDR_STATUS, ERR_SETTINGS);

    // addresses that are not listed
    expect_reg(10'h007, '0, "unlisted address");
    expect_reg(10'h0FF, '0, "unlisted address");
    expect_reg(10'h1AC, '0, "unlisted address");
    expect_reg(10'h3FF, '0, "unlisted address");
    expect_reg(ADDR_CONST, '0, "constant address");
    expect_reg(ADDR_CONST + 10'd171, '0, "constant address");
    reg_write_word(10'h007, 32'hFFFF_FFFF);
    reg_write_word(10'h1AC, 32'hFFFF_FFFF);
    reg_write_word(10'h3FF, 32'hFFFF_FFFF);
    expect_reg(ADDR_TREE, tree_setting(2, 4, 8), "TREE after writes to unlisted addresses");
    expect_reg(ADDR_STATUS, IDLE | LOADED, "STATUS after writes to unlisted addresses");
    expect_reg(ADDR_ID, ID_VALUE, "ID");
  endtask

  // one chunk that fills the tile, with rows of 128 beats
  task automatic run_limits();
    load_constants(0, CONSTANT_COUNT - 1);
    begin_tree(1, 1, 1, 256);
    finish_tree("one chunk, L = 256");
  endtask

  task automatic run_deep();
    int n;
    longint limit;
    n = (leaves_log > 0) ? leaves_log : 8;
    load_constants(0, CONSTANT_COUNT - 1);
    begin_tree(1, n, 1, 4);

    // the left half's root comes from a merger job at level n - 1
    limit = core_cycle + 60000 + 300 * longint'(tree_perms);
    while (!seen[node_offset(n - 1)] && !root_seen) begin
      @(posedge clk_core);
      if (core_cycle > limit)
        fail_now($sformatf("node (%0d, 0) not sent", n - 1));
    end
    if (rows_taken >= tree_leaves)
      fail($sformatf("node (%0d, 0) came after all rows were taken; the run misses its aim", n - 1));
    else
      $display("%0.1f ns node (%0d, 0) sent with %0d of %0d rows taken", $realtime, n - 1, rows_taken, tree_leaves);
    finish_tree("deep tree");
  endtask

  // The pending-word tree with node_ready high 2 cycles in every 230, waits or not, from 1,000 to 26,000 cycles
  // after START. The contexts of a core then finish in groups over most of the tree, and the deferrals at shared
  // words must still let every context through. Of the periods from 200 to 270 cycles, only 230 and 255 hold a
  // context back long enough that a deferral at the wrong word stalls the tree.
  task automatic run_pending_pulses();
    load_constants(0, CONSTANT_COUNT - 1);
    pulse_period = 230;
    pulse_width = 2;
    pulse_past_waits = 1'b1;
    pulse_from_cycle = cycle_limit;
    pulse_to_cycle = cycle_limit;
    begin_tree(1, 7, 3, 4);
    pulse_from_cycle = core_cycle + 1000;
    pulse_to_cycle = core_cycle + 26000;
    finish_tree("pulsed node stream");
  endtask

  // n = 7, S = 3, L = 4 gives each core two or three chunks, whose level-1 pairs share two words. node_ready
  // stays low for 1,000 cycles after START and is then high for 6 cycles in every 175, so that the cores push
  // their nodes in bursts and a pair of a core's second chunk comes to its word while the first chunk's pair still
  // holds it. Only periods close to 175 give the wait. The pulses end at the first wait that the port order shows.
  task automatic run_pending_wait();
    int period;
    int width;
    if (!$value$plusargs("ready_period=%d", period))
      period = 175;
    if (!$value$plusargs("ready_width=%d", width))
      width = 6;
    load_constants(0, CONSTANT_COUNT - 1);
    pulse_period = period;
    pulse_width = width;
    pulse_from_cycle = cycle_limit;
    pulse_to_cycle = cycle_limit;
    begin_tree(1, 7, 3, 4);
    pulse_from_cycle = core_cycle + 1000;
    finish_tree("pending-word wait");
    if (word_waits == 0)
      fail("no context waited for its pending word; the run misses its aim");
  endtask

  // main

  initial begin
    clk_core = 1'b0;
    clk_reg = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    row_valid = 1'b0;
    row_data = '0;
    row_index = '0;
    row_last = 1'b0;
    node_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    error_count = 0;
    core_cycle = 0;
    core_checks_on = 1'b0;
    reg_checks_on = 1'b0;
    row_window_open = 1'b0;
    node_window_open = 1'b0;
    tree_opening = 1'b0;
    tree_running = 1'b0;
    root_seen = 1'b0;
    tree_n = 0;
    tree_leaves = 1;
    tree_length = 4;
    nodes_received = 0;
    perm_weight = 0;
    errors_expected = '0;
    errors_possible = '0;
    drive_enable = 1'b0;
    drive_rows = 0;
    drive_length = 4;
    drive_row = 0;
    drive_beat = 0;
    drive_from_ns = 0.0;
    gap_percent = 0;
    clear_injections();
    ready_percent = 100;
    ready_run = 0;
    ready_state = 1'b1;
    override_from_ns = -1.0;
    override_to_ns = -1.0;
    override_value = 1'b1;
    pulse_period = 0;
    pulse_width = 1;
    pulse_from_cycle = 0;
    pulse_to_cycle = 0;
    pulse_past_waits = 1'b0;
    row_ready_seen = 1'b0;
    node_valid_seen = 1'b0;
    node_data_seen = '0;
    node_level_seen = '0;
    node_index_seen = '0;
    core_reset_edges = 0;
    reg_reset_edges = 0;
    ack_before = 1'b0;
    req_before = 1'b0;
    req_edge = 1'b0;
    rdata_before = '0;
    reg_free_ns = -1.0;
    expected = new[2];
    seen = new[2];

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("leaves_log=%d", leaves_log))
      leaves_log = 0;
    if (!$value$plusargs("chunk_log=%d", chunk_log))
      chunk_log = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.909;
    reg_period_ns = 4.0;
    slow_loads = test_name != "workload";
    core_clock_slow = 1'b0;
    reset_min_ns = (16.0 * core_period_ns > 4.0 * reg_period_ns) ? 16.0 * core_period_ns : 4.0 * reg_period_ns;
    main_random = mix(64'(seed) * 3 + 1);
    row_random = mix(64'(seed) * 3 + 2);
    node_random = mix(64'(seed) * 3 + 3);
    cycle_limit = (leaves_log > 0) ? 64'd50_000_000 : 64'd400_000;
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_reg %0.3f ns, minimum reset %0.3f ns", test_name, seed,
             core_period_ns, reg_period_ns, reset_min_ns);

    check_reference();

    fork
      run_clock_core();
      run_clock_reg(0.3 + next_main(3400) / 1000.0);
    join_none

    power_on();
    case (test_name)
      "workload": run_workload(4, 8, 1'b0);
      "throughput_s2": run_workload(2, 8, 1'b1);
      "backpressure": run_backpressure();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_sweep": run_reset_sweep();
      "errors": run_errors();
      "pending_pulses": run_pending_pulses();
      "limits": run_limits();
      "deep": run_deep();
      "pending_wait": run_pending_wait();
      default: fail_now({"unknown test ", test_name});
    endcase

    repeat (16) @(posedge clk_core);
    $display("%0.1f ns, %0d clk_core cycles", $realtime, core_cycle);
    if (error_count != 0)
      $fatal(1, "BENCH FAIL: %0d errors", error_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
