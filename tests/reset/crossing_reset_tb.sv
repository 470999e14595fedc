`timescale 1ps/1ps

module crossing_reset_tb;

  localparam logic [9:0]  ADDR_TREE = 10'h002;
  localparam logic [9:0]  ADDR_STATUS = 10'h003;
  localparam logic [31:0] TREE_RESET = 32'h0001_0102;
  localparam logic [31:0] TREE_FIELDS = 32'h003F_071F;
  localparam int          ROUNDS = 16;
  localparam int          TIMEOUT_EDGES = 400;
  localparam int          CORE_RELEASE_EDGES = 12;
  localparam int          REG_RELEASE_EDGES = 6;

  // clock pairs in ps: rated, core slow, register slow, near equal, and two odd ratios
  localparam int PAIRS = 6;
  localparam int CORE_PERIODS [PAIRS] = '{909, 12000, 909, 4100, 2300, 30000};
  localparam int REG_PERIODS [PAIRS] = '{4000, 4000, 37000, 4000, 9100, 3100};

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_reg_n = 1'b1;
  logic         row_ready;
  logic         node_valid;
  logic [255:0] node_data;
  logic [5:0]   node_level;
  logic [31:0]  node_index;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  corowa_mtb dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .row_valid  (1'b0),
    .row_ready  (row_ready),
    .row_data   (128'd0),
    .row_index  (32'd0),
    .row_last   (1'b0),
    .node_valid (node_valid),
    .node_ready (1'b1),
    .node_data  (node_data),
    .node_level (node_level),
    .node_index (node_index),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("%0t ps FAIL %s", $time, what);
    end
  endtask

  // clocks; a new period takes effect at the next rising edge
  int      core_period = CORE_PERIODS[0];
  int      reg_period = REG_PERIODS[0];
  longint  core_next = 300;
  longint  reg_next = 1700;
  longint  core_rise = -1;
  longint  reg_rise = -1;

  initial begin
    forever begin
      #(core_next - $time);
      clk_core = 1'b1;
      core_rise = $time;
      core_next = core_rise + core_period;
      #(core_period / 2);
      clk_core = 1'b0;
    end
  end

  initial begin
    forever begin
      #(reg_next - $time);
      clk_reg = 1'b1;
      reg_rise = $time;
      reg_next = reg_rise + reg_period;
      #(reg_period / 2);
      clk_reg = 1'b0;
    end
  end

  // The port's flops take their own domain's reset and each flag of the other domain's reset as data at
  // their clock's rising edge. A reset that changes at any other time can meet some of them inside their
  // aperture, so each change must fall in the time step of a rising edge of that clock.
  always @(dut.u_reg_port.reg_reset) begin
    if ($time > 0)
      check($time == reg_rise, $sformatf("reg_reset went to %b off a clk_reg edge (last edge at %0d ps)",
                                         dut.u_reg_port.reg_reset, reg_rise));
  end

  always @(dut.u_reg_port.core_reset) begin
    if ($time > 0)
      check($time == core_rise, $sformatf("core_reset went to %b off a clk_core edge (last edge at %0d ps)",
                                          dut.u_reg_port.core_reset, core_rise));
  end

  always @(dut.u_reg_port.core_in_reset) begin
    if ($time > 0)
      check($time == reg_rise, $sformatf("core_in_reset went to %b off a clk_reg edge (last edge at %0d ps)",
                                         dut.u_reg_port.core_in_reset, reg_rise));
  end

  always @(dut.u_reg_port.reg_in_reset) begin
    if ($time > 0)
      check($time == core_rise, $sformatf("reg_in_reset went to %b off a clk_core edge (last edge at %0d ps)",
                                          dut.u_reg_port.reg_in_reset, core_rise));
  end

  // the request falls on the edge after the port sees the core domain in reset
  bit core_flag_before = 1'b0;

  always @(posedge clk_reg) begin
    if (core_flag_before && dut.u_reg_port.cross_request === 1'b1)
      check(1'b0, "cross_request high a cycle after the port saw the core domain in reset");
    core_flag_before = dut.u_reg_port.core_in_reset === 1'b1;
  end

  // A request that the core side sees as it leaves reset must have been raised after the reset was
  // seen by the register side; one from before the reset would be performed late, or twice.
  longint request_rise = -1;
  longint core_flag_rise = -1;
  longint reg_reset_fall = -1;

  always @(posedge dut.u_reg_port.cross_request) request_rise = $time;
  always @(posedge dut.u_reg_port.core_in_reset) core_flag_rise = $time;
  always @(negedge rst_reg_n) reg_reset_fall = $time;

  always @(negedge dut.u_reg_port.core_reset) begin
    if (core_flag_rise >= 0 && dut.u_reg_port.request_seen === 1'b1)
      check(request_rise > core_flag_rise,
            "a request from before the core reset is pending as the core domain leaves it");
  end

  always @(negedge dut.u_reg_port.reg_in_reset) begin
    if (reg_reset_fall >= 0 && dut.u_reg_port.request_seen === 1'b1)
      check(request_rise > reg_reset_fall, "a request from before rst_reg_n is pending as the core side leaves it");
  end

  // the host shares the register domain's reset and drives other values on the bus while it is low
  logic [31:0] bus_in_reset = '0;

  always @(negedge rst_reg_n) begin
    reg_req = 1'b0;
    reg_write = 1'b1;
    reg_addr = ADDR_TREE;
    reg_wdata = bus_in_reset;
  end

  // four-phase access at the falling edges of clk_reg; a reset of the register domain abandons it
  event request_raised;

  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit acked);
    int waited;
    acked = 1'b0;
    read_data = 'x;
    @(negedge clk_reg);
    if (rst_reg_n !== 1'b1)
      return;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    -> request_raised;
    waited = 0;
    forever begin
      @(negedge clk_reg or negedge rst_reg_n);
      if (rst_reg_n !== 1'b1)
        return;
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > TIMEOUT_EDGES) begin
        check(1'b0, $sformatf("access to %h not acknowledged", address));
        reg_req = 1'b0;
        return;
      end
    end
    acked = 1'b1;
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(negedge clk_reg or negedge rst_reg_n);
      if (rst_reg_n !== 1'b1 || reg_ack === 1'b0)
        return;
      waited++;
      if (waited > TIMEOUT_EDGES) begin
        check(1'b0, $sformatf("reg_ack for %h did not fall", address));
        return;
      end
    end
  endtask

  task automatic write_tree(input logic [31:0] value, input string what);
    logic [31:0] ignored;
    bit acked;
    access(1'b1, ADDR_TREE, value, ignored, acked);
    check(acked, {what, ": TREE write not acknowledged"});
  endtask

  task automatic read_tree(output logic [31:0] value, input string what);
    bit acked;
    access(1'b0, ADDR_TREE, '0, value, acked);
    check(acked, {what, ": TREE read not acknowledged"});
  endtask

  function automatic logic [31:0] tree_word(logic [31:0] other_a, logic [31:0] other_b);
    logic [31:0] value;
    do begin
      value = $urandom() & TREE_FIELDS;
    end while (value == other_a || value == other_b || value == TREE_RESET);
    return value;
  endfunction

  // A reset pulse at the minimum length or up to two register periods longer. It falls at a random
  // time, or a few ps before a rising edge of either clock.
  int aligned_core = 0;
  int aligned_reg = 0;

  task automatic pulse(input bit core, input longint earliest);
    longint fall;
    longint edge_time;
    int mode;
    int length;
    mode = $urandom_range(2);
    fall = earliest;
    if (mode == 1) begin
      edge_time = core_next;
      while (edge_time - 20 <= earliest)
        edge_time += core_period;
      fall = edge_time - $urandom_range(20, 1);
      aligned_core++;
    end else if (mode == 2) begin
      edge_time = reg_next;
      while (edge_time - 20 <= earliest)
        edge_time += reg_period;
      fall = edge_time - $urandom_range(20, 1);
      aligned_reg++;
    end
    length = 16 * core_period > 4 * reg_period ? 16 * core_period : 4 * reg_period;
    length += $urandom_range(2 * reg_period);
    #(fall - $time);
    if (core)
      rst_core_n = 1'b0;
    else
      rst_reg_n = 1'b0;
    #(length);
    if (core)
      rst_core_n = 1'b1;
    else
      rst_reg_n = 1'b1;
  endtask

  task automatic settle();
    repeat (CORE_RELEASE_EDGES) @(posedge clk_core);
    repeat (REG_RELEASE_EDGES) @(posedge clk_reg);
  endtask

  // One reset of one domain during a TREE write, or a STATUS read for the core reset, then an access
  // in the first clk_reg cycle after the release.
  int core_rounds = 0;
  int reg_rounds = 0;

  task automatic round(input bit core, input string pair);
    logic [31:0] old_word;
    logic [31:0] cut_word;
    logic [31:0] new_word;
    logic [31:0] value;
    bit status_read;
    bit acked;
    string what;

    old_word = tree_word('0, '0);
    cut_word = tree_word(old_word, '0);
    bus_in_reset = tree_word(old_word, cut_word);
    new_word = tree_word(old_word, cut_word);
    status_read = core && $urandom_range(1);
    what = $sformatf("%s, %s round %0d", pair, core ? "rst_core_n" : "rst_reg_n", core ? core_rounds : reg_rounds);

    write_tree(old_word, {what, ", start"});
    read_tree(value, {what, ", start"});
    check(value === old_word, $sformatf("%s: TREE reads %h before the reset, written %h", what, value, old_word));

    fork
      begin
        if (status_read)
          access(1'b0, ADDR_STATUS, '0, value, acked);
        else
          access(1'b1, ADDR_TREE, cut_word, value, acked);
      end
      begin
        @(request_raised);
        pulse(core, $time + $urandom_range(6 * reg_period + 6 * core_period));
      end
    join

    if (core) begin
      core_rounds++;
      check(acked, {what, ": the access in flight did not complete"});
      if (status_read)
        check(value === 32'd0 || value === 32'd1, $sformatf("%s: STATUS in flight reads %h", what, value));
      write_tree(new_word, {what, ", first cycle after release"});
      settle();
      read_tree(value, {what, ", after release"});
      check(value === TREE_RESET || value === new_word,
            $sformatf("%s: TREE reads %h after the core reset, expected %h or %h", what, value, TREE_RESET, new_word));
      if (value !== new_word) begin
        write_tree(new_word, {what, ", after release"});
        read_tree(value, {what, ", after release"});
        check(value === new_word, $sformatf("%s: TREE reads %h, written %h", what, value, new_word));
      end
    end else begin
      reg_rounds++;
      read_tree(value, {what, ", first cycle after release"});
      if (acked)
        check(value === cut_word,
              $sformatf("%s: TREE reads %h, the write of %h was acknowledged", what, value, cut_word));
      else
        check(value === old_word || value === cut_word,
              $sformatf("%s: TREE reads %h after rst_reg_n, expected %h or %h (%h was on the bus in reset)", what,
                        value, old_word, cut_word, bus_in_reset));
      write_tree(new_word, {what, ", after release"});
      read_tree(value, {what, ", after release"});
      check(value === new_word, $sformatf("%s: TREE reads %h, written %h", what, value, new_word));
    end
  endtask

  initial begin
    // both resets from the unknown start
    #(2000);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(20000);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    settle();

    for (int pair = 0; pair < PAIRS; pair++) begin
      string name;
      core_period = CORE_PERIODS[pair];
      reg_period = REG_PERIODS[pair];
      name = $sformatf("clk_core %0d ps, clk_reg %0d ps", core_period, reg_period);
      $display("%0t ps %s", $time, name);
      repeat (2) @(posedge clk_core);
      repeat (2) @(posedge clk_reg);
      for (int k = 0; k < ROUNDS; k++)
        round(k % 2 == 0, name);
    end

    $display("rounds: %0d rst_core_n, %0d rst_reg_n; falls a few ps before a clk_core edge %0d, a clk_reg edge %0d",
             core_rounds, reg_rounds, aligned_core, aligned_reg);
    $display("samples: %0d checks in %0d rounds", passed + failed, core_rounds + reg_rounds);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("RESET crossing PASS");
    else
      $error("RESET crossing FAIL: %0d failed checks", failed);
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("time limit reached");
    $error("RESET crossing FAIL: time limit");
    $finish;
  end

endmodule
