`timescale 1ps / 1ps

module corowa_top_tb;

  localparam logic [31:0] IDENTIFIER = 32'h4D544201;
  localparam logic [31:0] TREE_RESET = 32'h00010102;
  localparam logic [9:0]  CTRL = 10'h001;
  localparam logic [9:0]  TREE = 10'h002;
  localparam logic [9:0]  STATUS = 10'h003;
  localparam logic [9:0]  PERMS = 10'h004;
  localparam logic [9:0]  NODES = 10'h005;
  localparam logic [9:0]  CYCLES = 10'h006;
  localparam logic [31:0] IDLE = 32'h01;
  localparam logic [31:0] LOADED = 32'h02;
  localparam logic [31:0] RUNNING = 32'h04;
  localparam logic [31:0] ERR_ROW_ORDER = 32'h10;
  localparam logic [31:0] ERR_ROW_LENGTH = 32'h20;
  localparam logic [31:0] ERR_REFUSED = 32'h40;
  localparam logic [31:0] ERR_SETTINGS = 32'h80;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         row_valid = 1'b0;
  logic         row_ready;
  logic [127:0] row_data = '0;
  logic [31:0]  row_index = '0;
  logic         row_last = 1'b0;
  logic         node_valid;
  logic         node_ready = 1'b0;
  logic [255:0] node_data;
  logic [5:0]   node_level;
  logic [31:0]  node_index;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  corowa_mtb dut (.*);

  always begin
    #454 clk_core = 1'b1;
    #455 clk_core = 1'b0;
  end

  always #2000 clk_reg = !clk_reg;

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("[%0t] FAIL %s", $time, what);
    end
  endtask

  function automatic logic [63:0] mix(logic [63:0] a, logic [63:0] b);
    logic [63:0] x;
    x = (a ^ (b * 64'hD1B54A32D192ED03)) + 64'h2545F4914F6CDD1D;
    x = (x ^ (x >> 33)) * 64'hFF51AFD7ED558CCD;
    return x ^ (x >> 33);
  endfunction

  function automatic logic [127:0] row_word(int row, int beat);
    return {mix(64'(row), 64'(2 * beat + 1)), mix(64'(row), 64'(2 * beat))};
  endfunction

  function automatic logic [63:0] constant_value(int k);
    return mix(64'(k), 64'h5eed);
  endfunction

  function automatic longint key(int level, longint index);
    return (longint'(level) << 40) | index;
  endfunction

  // tree under test
  int           tree_n;
  int           tree_s;
  int           tree_beats;
  longint       core_cycle = 0;
  int           errors = 0;

  // row source
  bit           source_on = 0;
  bit           source_drop = 0;
  int           source_total = 0;
  int           source_pointer = 0;
  int           source_percent = 100;
  int           bad_index_row = -1;
  int           bad_last_row = -1;
  int           row_transfers = 0;

  always @(posedge clk_core) begin
    bit transferred;
    int row;
    int beat;
    core_cycle++;
    transferred = row_valid && row_ready;
    if (transferred) begin
      source_pointer++;
      row_transfers++;
    end
    if (source_drop) begin
      row_valid <= 1'b0;
      source_drop = 0;
    end else if (row_valid && !transferred) begin
      row_valid <= 1'b1;
    end else if (source_on && source_pointer < source_total && $urandom_range(99) < source_percent) begin
      row = source_pointer / tree_beats;
      beat = source_pointer % tree_beats;
      row_valid <= 1'b1;
      row_data <= row_word(row, beat);
      row_index <= row == bad_index_row ? 32'(row + 3) : 32'(row);
      row_last <= (beat == tree_beats - 1) != (row == bad_last_row && beat == 0);
    end else begin
      row_valid <= 1'b0;
    end
  end

  // node sink
  int           sink_percent = 100;
  int           port_count [longint];
  logic [255:0] port_digest [longint];
  logic [255:0] core_digest [longint];
  int           core_count [longint];
  int           job_count [longint];
  int           port_total = 0;
  bit           root_seen = 0;
  longint       root_cycle = 0;
  longint       start_cycle = 0;
  logic         held_valid = 1'b0;
  logic [293:0] held_node;

  task automatic record_node(int level, longint index, logic [255:0] digest);
    longint node_key;
    node_key = key(level, index);
    if (root_seen) begin
      errors++;
      $display("[%0t] node (%0d, %0d) after the root", $time, level, index);
    end
    if (level > tree_n || index >= (64'd1 << (tree_n - level))) begin
      errors++;
      $display("[%0t] node (%0d, %0d) outside the tree", $time, level, index);
    end
    if (port_count.exists(node_key)) begin
      errors++;
      $display("[%0t] node (%0d, %0d) sent twice", $time, level, index);
      port_count[node_key]++;
    end else begin
      port_count[node_key] = 1;
    end
    if (!core_digest.exists(node_key) || core_digest[node_key] != digest) begin
      errors++;
      $display("[%0t] node (%0d, %0d) differs from what its core pushed", $time, level, index);
    end
    port_digest[node_key] = digest;
    port_total++;
    if (level == tree_s && level < tree_n && port_digest.exists(key(level, index ^ 1))) begin
      chunk_paired[index] = 1;
      chunk_paired[index ^ 1] = 1;
      while (chunk_paired.exists(chunk_oldest)) begin
        chunk_oldest++;
      end
    end
    if (level == tree_n) begin
      root_seen = 1;
      root_cycle = core_cycle;
    end
  endtask

  always @(posedge clk_core) begin
    if (held_valid && !dut.core_reset && (!node_valid || {node_level, node_index, node_data} != held_node)) begin
      errors++;
      $display("[%0t] node_valid or node data changed before the transfer", $time);
    end
    held_valid <= node_valid && !node_ready;
    held_node <= {node_level, node_index, node_data};
    if (node_valid && node_ready) begin
      record_node(int'(node_level), longint'(node_index), node_data);
    end
    node_ready <= $urandom_range(99) < sink_percent;
    if (dut.u_reg_port.start) begin
      start_cycle = core_cycle - 1;
    end
  end

  // what each core sees at its tap
  int           core_row_beat [6];
  int           core_rows [6];
  logic [127:0] job_words [6][4];
  int           const_beats [6];
  logic [63:0]  const_seen [6][128];
  int           occupancy_peak = 0;
  int           reset_mismatch = 0;
  bit           reset_watch = 0;

  // credits, chunk window and job beats as each core sees them
  int           protocol_errors = 0;
  logic         reset_copy [6];
  longint       tile_chunk [6][2];
  int           tile_count [6];
  int           job_slots [6][$];
  int           last_job_beat [6];
  int           last_job_slot [6];
  longint       last_job_cycle [6];
  bit           chunk_paired [longint];
  longint       chunk_oldest = 0;

  task automatic protocol_fail(string what);
    protocol_errors++;
    $display("[%0t] %s", $time, what);
  endtask

  task automatic clear_core(int core);
    tile_count[core] = 0;
    job_slots[core].delete();
    last_job_beat[core] = 3;
  endtask

  task automatic observe_credits(int core, logic tile, logic job);
    if (tile) begin
      if (tile_count[core] == 0) begin
        protocol_fail($sformatf("core %0d returned a tile it did not hold", core));
      end else begin
        tile_chunk[core][0] = tile_chunk[core][1];
        tile_count[core]--;
      end
    end
    if (job) begin
      if (job_slots[core].size() == 0) protocol_fail($sformatf("core %0d returned a job slot it did not hold", core));
      else void'(job_slots[core].pop_front());
    end
  endtask

  task automatic observe_bus(int core, logic [1:0] kind, logic [127:0] data, logic [31:0] index, logic [5:0] level,
                             logic [2:0] slot, logic [1:0] beat, logic last);
    if (kind == 2'd1) begin
      if (int'(beat) != (last_job_beat[core] + 1) % 4) protocol_fail($sformatf("job beat %0d at core %0d", beat, core));
      if (beat != 2'd0 && (int'(slot) != last_job_slot[core] || last_job_cycle[core] != core_cycle - 1)) begin
        protocol_fail($sformatf("job beats apart at core %0d", core));
      end
      if (beat == 2'd0) begin
        foreach (job_slots[core][j]) begin
          if (job_slots[core][j] == int'(slot)) protocol_fail($sformatf("job slot %0d of core %0d busy", slot, core));
        end
        if (job_slots[core].size() >= 8) protocol_fail($sformatf("ninth job at core %0d", core));
      end
      if (beat == 2'd3) begin
        job_slots[core].push_back(int'(slot));
      end
      last_job_beat[core] = int'(beat);
      last_job_slot[core] = int'(slot);
      last_job_cycle[core] = core_cycle;
    end else if (kind == 2'd0 && last_job_beat[core] != 3) begin
      protocol_fail($sformatf("row beat inside a job at core %0d", core));
    end
    case (kind)
      2'd0: begin
        longint chunk;
        chunk = longint'(index) >> tree_s;
        // the tile holds two chunks where both fit in its 256 words
        if (tile_count[core] == 0 || tile_chunk[core][tile_count[core] - 1] != chunk) begin
          if (tile_count[core] == ((tree_beats << tree_s) <= 128 ? 2 : 1)) begin
            protocol_fail($sformatf("chunk %0d sent to core %0d while its tile holds chunk %0d", chunk, core,
                                    tile_chunk[core][0]));
          end else begin
            tile_chunk[core][tile_count[core]] = chunk;
            tile_count[core]++;
          end
          if (chunk >= chunk_oldest + 16) protocol_fail($sformatf("chunk %0d started with chunk %0d unpaired", chunk,
                                                                  chunk_oldest));
        end
        if (chunk % 6 != core) begin
          errors++;
          $display("[%0t] row %0d of chunk %0d at core %0d", $time, index, chunk, core);
        end
        if (data != row_word(int'(index), core_row_beat[core])) begin
          errors++;
          $display("[%0t] row %0d beat %0d data at core %0d", $time, index, core_row_beat[core], core);
        end
        if (last != (core_row_beat[core] == tree_beats - 1)) begin
          errors++;
          $display("[%0t] row %0d last flag at core %0d", $time, index, core);
        end
        core_row_beat[core] = last ? 0 : core_row_beat[core] + 1;
        if (last) begin
          core_rows[core]++;
        end
      end
      2'd1: begin
        job_words[core][beat] = data;
        if (beat == 2'd3) begin
          longint job_key;
          longint left_key;
          longint right_key;
          job_key = key(int'(level), longint'(index));
          left_key = key(int'(level) - 1, 2 * longint'(index));
          right_key = key(int'(level) - 1, 2 * longint'(index) + 1);
          if (job_count.exists(job_key)) begin
            errors++;
            $display("[%0t] job (%0d, %0d) sent twice", $time, level, index);
          end
          job_count[job_key] = 1;
          if (int'(level) <= tree_s || int'(level) > tree_n) begin
            errors++;
            $display("[%0t] job at level %0d", $time, level);
          end
          if (!port_digest.exists(left_key) || !port_digest.exists(right_key)
              || {job_words[core][1], job_words[core][0]} != port_digest[left_key]
              || {job_words[core][3], job_words[core][2]} != port_digest[right_key]) begin
            errors++;
            $display("[%0t] job (%0d, %0d) does not carry its children", $time, level, index);
          end
        end
      end
      2'd2: begin
        const_seen[core][index[6:0]] = data[63:0];
        const_beats[core]++;
      end
      default: begin
        errors++;
      end
    endcase
  endtask

  task automatic observe_core_node(int level, longint index, logic [255:0] digest);
    longint node_key;
    node_key = key(level, index);
    if (core_count.exists(node_key)) begin
      errors++;
      $display("[%0t] node (%0d, %0d) pushed twice by the cores", $time, level, index);
    end
    core_count[node_key] = 1;
    core_digest[node_key] = digest;
  endtask

`define CORE_MONITOR(K) \
  always @(posedge clk_core) begin \
    if (dut.u_core``K.in_valid) begin \
      observe_bus(K, dut.u_core``K.in_kind, dut.u_core``K.in_data, dut.u_core``K.in_index, dut.u_core``K.in_level, \
                  dut.u_core``K.in_slot, dut.u_core``K.in_beat, dut.u_core``K.in_last); \
    end \
    if (dut.u_core``K.node_valid) begin \
      observe_core_node(int'(dut.u_core``K.node_level), longint'(dut.u_core``K.node_index), dut.u_core``K.node_data); \
    end \
    if (reset_watch && reset_copy[K] !== dut.core_reset) begin \
      reset_mismatch++; \
    end \
    reset_copy[K] = dut.u_core``K.rst_core_sync; \
    if (dut.core_reset) begin \
      clear_core(K); \
    end else begin \
      observe_credits(K, dut.u_core``K.credit_tile, dut.u_core``K.credit_job); \
    end \
  end

  `CORE_MONITOR(0)
  `CORE_MONITOR(1)
  `CORE_MONITOR(2)
  `CORE_MONITOR(3)
  `CORE_MONITOR(4)
  `CORE_MONITOR(5)

  // stalls that the trees must reach
  int           window_stalls = 0;
  int           room_stalls = 0;
  int           queue_full = 0;

  always @(posedge clk_core) begin
    if (dut.u_distributor.head_valid && dut.u_distributor.chunk_start && !dut.u_distributor.window_open) begin
      window_stalls++;
    end
    if (!dut.u_arbiter.node_valid && !dut.u_arbiter.merger_room) begin
      room_stalls++;
    end
    if (dut.u_merger.job_valid) begin
      queue_full++;
    end
  end

  always @(posedge clk_core) begin
    int occupancy;
    occupancy = 0;
    for (int entry = 0; entry < 24; entry++) begin
      occupancy += int'(dut.u_merger.entry_valid[entry]);
    end
    if (occupancy > occupancy_peak) begin
      occupancy_peak = occupancy;
    end
  end

  // register port host
  int           ack_rises = 0;
  int           access_timeouts = 0;
  logic         ack_previous = 1'b0;

  always @(posedge clk_reg) begin
    if (reg_ack && !ack_previous) begin
      ack_rises++;
    end
    ack_previous = reg_ack;
  end

  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int wait_cycles;
    @(negedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    wait_cycles = 0;
    do begin
      @(posedge clk_reg);
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 400);
    if (!reg_ack) begin
      access_timeouts++;
    end
    rdata = reg_rdata;
    @(negedge clk_reg);
    reg_req <= 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge clk_reg);
      wait_cycles++;
    end while (reg_ack && wait_cycles < 400);
  endtask

  task automatic reg_put(logic [9:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_get(logic [9:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic load_constants();
    logic [31:0] status;
    for (int k = 0; k < 86; k++) begin
      reg_put(10'h100 + 10'(2 * k), constant_value(k)[31:0]);
      reg_put(10'h101 + 10'(2 * k), constant_value(k)[63:32]);
      if (k == 84) begin
        reg_get(STATUS, status);
        check((status & LOADED) == 0, "LOADED low before the last constant");
      end
    end
    reg_get(STATUS, status);
    check((status & LOADED) != 0, "LOADED after 86 constants");
  endtask

  task automatic clear_bookkeeping();
    port_count.delete();
    port_digest.delete();
    core_digest.delete();
    core_count.delete();
    job_count.delete();
    port_total = 0;
    root_seen = 0;
    chunk_paired.delete();
    chunk_oldest = 0;
    occupancy_peak = 0;
    errors = 0;
    foreach (core_row_beat[core]) begin
      core_row_beat[core] = 0;
      core_rows[core] = 0;
    end
  endtask

  task automatic wait_tree(output bit finished);
    logic [31:0] status;
    finished = 0;
    for (int poll = 0; poll < 4000; poll++) begin
      reg_get(STATUS, status);
      if ((status & RUNNING) == 0) begin
        finished = 1;
        break;
      end
      repeat (10) @(posedge clk_reg);
    end
  endtask

  task automatic run_tree(string name, int n, int s, int quads, int valid_percent, int ready_percent,
                          bit refusals);
    logic [31:0] value;
    logic [31:0] status;
    bit          finished;
    longint      leaves;
    int          beats_before;
    leaves = 64'd1 << n;
    clear_bookkeeping();
    tree_n = n;
    tree_s = s;
    tree_beats = 2 * (quads + 1);
    reg_put(TREE, (32'(quads) << 16) | (32'(s) << 8) | 32'(n));
    reg_get(TREE, value);
    check(value == ((32'(quads) << 16) | (32'(s) << 8) | 32'(n)), {name, ": TREE written"});
    reg_put(STATUS, 32'hf0);
    source_pointer = 0;
    source_total = int'(leaves) * tree_beats;
    source_percent = valid_percent;
    sink_percent = ready_percent;
    source_on = 1;
    reg_put(CTRL, 32'h1);
    reg_get(STATUS, status);
    check((status & (RUNNING | IDLE)) == RUNNING || root_seen, {name, ": RUNNING after START"});

    if (refusals) begin
      beats_before = const_beats[0];
      reg_put(TREE, 32'h00000304);
      reg_get(TREE, value);
      check(value == ((32'(quads) << 16) | (32'(s) << 8) | 32'(n)), {name, ": TREE write refused while running"});
      reg_get(STATUS, status);
      check((status & ERR_REFUSED) != 0, {name, ": ERR_REFUSED after a TREE write"});
      reg_put(STATUS, ERR_REFUSED);
      reg_get(STATUS, status);
      check((status & ERR_REFUSED) == 0, {name, ": ERR_REFUSED cleared by W1C"});
      reg_put(CTRL, 32'h1);
      reg_get(STATUS, status);
      check((status & (ERR_REFUSED | ERR_SETTINGS)) == ERR_REFUSED, {name, ": START refused while running"});
      reg_put(10'h100, 32'h1234);
      reg_put(10'h101, 32'h5678);
      reg_get(STATUS, status);
      check((status & (ERR_REFUSED | LOADED)) == (ERR_REFUSED | LOADED), {name, ": constant write refused"});
      check(const_beats[0] == beats_before, {name, ": no constant reaches the cores while running"});
      reg_put(STATUS, ERR_REFUSED);
    end

    wait_tree(finished);
    source_on = 0;
    check(finished, {name, ": tree finishes"});
    check(errors == 0, $sformatf("%s: routing, order and hold checks (%0d errors)", name, errors));
    check(port_total == int'(2 * leaves - 1) && root_seen, $sformatf("%s: %0d nodes sent, root last", name,
          port_total));
    check(job_count.size() == int'((64'd1 << (n - s)) - 1), $sformatf("%s: %0d merger jobs", name,
          job_count.size()));
    reg_get(PERMS, value);
    check(value == 32'(leaves * (quads + 1) + leaves - 1), $sformatf("%s: PERMS %0d", name, value));
    reg_get(NODES, value);
    check(value == 32'(2 * leaves - 1), $sformatf("%s: NODES %0d", name, value));
    reg_get(CYCLES, value);
    check(value == 32'(root_cycle - start_cycle), $sformatf("%s: CYCLES %0d against %0d", name, value,
          root_cycle - start_cycle));
    check(occupancy_peak <= 24, $sformatf("%s: merger table peak %0d of 24", name, occupancy_peak));
    $display("%s: n %0d, S %0d, L %0d, %0d cycles, merger table peak %0d (n - S + 8 = %0d)", name, n, s,
             4 * (quads + 1), root_cycle - start_cycle, occupancy_peak, n - s + 8);
    core_cycles(200);
    reg_get(STATUS, status);
    check((status & (IDLE | RUNNING)) == IDLE, {name, ": IDLE after the tree"});
  endtask

  // core reset while a register write crosses, released at its minimum length
  task automatic core_reset_during_write(int offset_ns, bit constant);
    logic [31:0] value;
    int          acks;
    int          beats;
    reg_put(TREE, 32'h00000305);
    acks = ack_rises;
    beats = const_beats[0];
    fork
      reg_put(constant ? 10'h101 + 10'(2 * 7) : TREE, constant ? 32'hcafe : 32'h00010204);
      begin
        #(offset_ns * 1000);
        rst_core_n = 1'b0;
        #16000;
        rst_core_n = 1'b1;
      end
    join
    // the register port answers as in reset until its flag of the release comes through
    core_cycles(12);
    repeat (3) @(posedge clk_reg);
    check(ack_rises - acks == 1, $sformatf("core reset at %0d ns: the write completes once", offset_ns));
    check(const_beats[0] - beats <= 1, $sformatf("core reset at %0d ns: no duplicate constant write", offset_ns));
    reg_get(TREE, value);
    check(value == TREE_RESET, $sformatf("core reset at %0d ns: TREE back to its reset value", offset_ns));
  endtask

  // register reset while a write crosses
  task automatic reg_reset_during_write(int offset_ns);
    logic [31:0] value;
    int          beats;
    int          wait_cycles;
    beats = const_beats[0];
    @(negedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= 10'h101 + 10'(2 * 9);
    reg_wdata <= 32'hbeef;
    fork
      begin
        wait_cycles = 0;
        while (!reg_ack && rst_reg_n && wait_cycles < 100) begin
          @(posedge clk_reg);
          wait_cycles++;
        end
      end
      begin
        #(offset_ns * 1000);
        rst_reg_n = 1'b0;
      end
    join_any
    wait (!rst_reg_n);
    reg_req <= 1'b0;
    #16000;
    rst_reg_n = 1'b1;
    core_cycles(12);
    check(!reg_ack, $sformatf("register reset at %0d ns: reg_ack low", offset_ns));
    check(const_beats[0] - beats <= 1, $sformatf("register reset at %0d ns: no duplicate write", offset_ns));
    reg_get(10'h000, value);
    check(value == IDENTIFIER, $sformatf("register reset at %0d ns: port answers after release", offset_ns));
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    int          beats;
    int          watch;
    int          release_edges;

    // both resets
    #20000;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    reset_watch = 1;
    core_cycles(20);

    // register map
    reg_get(10'h000, value);
    check(value == IDENTIFIER, "ID");
    reg_put(10'h000, 32'h0);
    reg_get(10'h000, value);
    check(value == IDENTIFIER, "ID is read only");
    reg_get(TREE, value);
    check(value == TREE_RESET, $sformatf("TREE reset value %08x", value));
    reg_get(STATUS, status);
    check(status == IDLE, $sformatf("STATUS after reset %08x", status));
    reg_get(PERMS, value);
    check(value == 0, "PERMS after reset");
    reg_get(10'h007, value);
    check(value == 0, "unlisted 0x007 reads 0");
    reg_put(10'h3ff, 32'hffffffff);
    reg_get(10'h3ff, value);
    check(value == 0, "unlisted 0x3ff reads 0");
    reg_get(10'h1ac, value);
    check(value == 0, "unlisted 0x1ac reads 0");
    reg_get(10'h100, value);
    check(value == 0, "CONST_LO reads 0");
    reg_get(CTRL, value);
    check(value == 0, "CTRL reads 0");

    // START refused without constants, then W1C
    reg_put(CTRL, 32'h1);
    reg_get(STATUS, status);
    check(status == (IDLE | ERR_SETTINGS), $sformatf("START without constants %08x", status));
    reg_put(STATUS, ERR_SETTINGS);
    reg_get(STATUS, status);
    check(status == IDLE, "ERR_SETTINGS cleared by W1C");

    // constant load reaches every core
    load_constants();
    for (int core = 0; core < 6; core++) begin
      bit same;
      same = const_beats[core] == 86;
      for (int k = 0; k < 86; k++) begin
        same = same && const_seen[core][k] == constant_value(k);
      end
      check(same, $sformatf("core %0d holds the 86 constants", core));
    end

    // settings out of range: S = 0, n < S, n > S + 14, 2^S L > 512, S = 7
    for (int case_index = 0; case_index < 5; case_index++) begin
      logic [31:0] settings [5];
      settings = '{32'h00010003, 32'h00010201, 32'h00010113, 32'h00100305, 32'h00000707};
      reg_put(TREE, settings[case_index]);
      reg_put(CTRL, 32'h1);
      reg_get(STATUS, status);
      check((status & (ERR_SETTINGS | RUNNING)) == ERR_SETTINGS, $sformatf("START refused with TREE %08x",
            settings[case_index]));
      reg_put(STATUS, ERR_SETTINGS);
    end

    // trees
    run_tree("tree A", 5, 2, 1, 70, 60, 1);
    run_tree("tree B", 7, 1, 0, 90, 80, 0);
    run_tree("tree C", 3, 3, 3, 50, 30, 0);
    run_tree("tree D", 9, 2, 1, 100, 100, 0);
    run_tree("tree E", 8, 4, 3, 100, 40, 0);

    // a slow node sink holds the merges back, so the chunk window closes
    window_stalls = 0;
    room_stalls = 0;
    run_tree("tree H", 9, 1, 0, 100, 8, 0);
    check(window_stalls > 0 && room_stalls > 0, $sformatf("tree H: window closed %0d cycles, job queue full %0d",
          window_stalls, room_stalls));

    // row order and length errors
    bad_index_row = 5;
    bad_last_row = 9;
    run_tree("tree F", 4, 2, 1, 80, 80, 0);
    reg_get(STATUS, status);
    check((status & (ERR_ROW_ORDER | ERR_ROW_LENGTH)) == (ERR_ROW_ORDER | ERR_ROW_LENGTH),
          $sformatf("row order and length errors %08x", status));
    bad_index_row = -1;
    bad_last_row = -1;
    reg_put(STATUS, 32'hf0);

    // the top's own chains are stitched in the layout
    check(scan_out[7:4] == 4'd0, "scan outputs 7 to 4 tied low");

    // core reset in each cycle of a register write
    for (int offset = 0; offset < 48; offset++) begin
      core_reset_during_write(offset, 1'b0);
      core_reset_during_write(offset, 1'b1);
    end
    reg_get(STATUS, status);
    check((status & LOADED) == 0, "LOADED cleared by the core reset");

    // register reset in each cycle of a register write
    for (int offset = 0; offset < 40; offset += 3) begin
      reg_reset_during_write(offset);
    end

    // core reset in mid-tree with a row beat waiting, then a new tree
    load_constants();
    clear_bookkeeping();
    tree_n = 8;
    tree_s = 3;
    tree_beats = 4;
    reg_put(TREE, 32'h00010308);
    source_pointer = 0;
    source_total = 256 * 4;
    source_percent = 100;
    sink_percent = 50;
    source_on = 1;
    reg_put(CTRL, 32'h1);
    core_cycles(700);
    rst_core_n = 1'b0;
    #16000;
    rst_core_n = 1'b1;
    beats = row_transfers;
    watch = 0;
    release_edges = 0;
    fork
      begin
        int acks;
        acks = ack_rises;
        reg_get(STATUS, status);
        check(ack_rises - acks == 1 && (status & RUNNING) == 0, $sformatf("STATUS read as the core reset ends %08x",
              status));
      end
    join_none
    for (int cycle = 0; cycle < 60; cycle++) begin
      @(posedge clk_core);
      if (dut.core_reset && release_edges == cycle) begin
        release_edges++;
      end
      if (row_ready || node_valid) begin
        watch++;
      end
    end
    check(release_edges == 10, $sformatf("core domain leaves reset %0d cycles after rst_core_n rises", release_edges));
    check(watch == 0, "row_ready and node_valid low after the core reset");
    check(row_transfers == beats, "no row beat taken after the core reset");
    check(reset_mismatch == 0, $sformatf("cores and top leave reset on one edge (%0d mismatches)", reset_mismatch));
    source_on = 0;
    source_drop = 1;
    reg_get(STATUS, status);
    check(status == IDLE, $sformatf("STATUS after the mid-tree reset %08x", status));
    reg_get(TREE, value);
    check(value == TREE_RESET, "TREE after the mid-tree reset");
    load_constants();
    run_tree("tree G after reset", 6, 2, 1, 80, 70, 0);

    check(access_timeouts == 0, $sformatf("register accesses answered (%0d timeouts)", access_timeouts));
    check(protocol_errors == 0, $sformatf("credits, window and job beats kept (%0d errors)", protocol_errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
