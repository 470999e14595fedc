module one_lane_rate (
  input logic       clk,
  input logic       reset_n,
  input logic [5:0] perm_done,
  input logic [5:0] issue,
  input bit         tree_done,
  input int         tree_perms
);

  localparam real BLOCK_LIMIT = 60.0;
  localparam int CORES = 6;
  localparam int LANE_SLOTS = 4;
  localparam int MOST_PULSES = 16384;

  // Each core's pulses are kept in a fixed array with a count, since the simulator's queues in an
  // array indexed by a loop variable took every core's pulses.
  longint cycle = 0;
  longint core_done [CORES][MOST_PULSES];
  int core_issues_before [CORES][MOST_PULSES];
  int core_count [CORES] = '{default: 0};
  int core_issues [CORES] = '{default: 0};
  longint block_done [$];
  bit reported = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_n === 1'b1) begin
      for (int k = 0; k < CORES; k++) begin
        if (perm_done[k] === 1'b1 && core_count[k] < MOST_PULSES) begin
          core_done[k][core_count[k]] = cycle;
          core_issues_before[k][core_count[k]] = core_issues[k];
          core_count[k] = core_count[k] + 1;
          block_done.push_back(cycle);
        end
        if (issue[k] === 1'b1) begin
          core_issues[k] = core_issues[k] + 1;
        end
      end
    end
  end

  function automatic int first_of_window(int count);
    return count / 4;
  endfunction

  function automatic int last_of_window(int count);
    return 3 * count / 4;
  endfunction

  // the middle half of each core's done pulses, and of the six cores' pulses together
  always @(posedge clk) begin
    if (tree_done && !reported) begin
      int total;
      int first;
      int last;
      longint span;
      real core_rate;
      real block_rate;
      real lane_busy;

      reported = 1'b1;
      total = 0;
      for (int k = 0; k < CORES; k++) begin
        total += core_count[k];
        first = first_of_window(core_count[k]);
        last = last_of_window(core_count[k]);
        if (last - first < 8 || core_count[k] >= MOST_PULSES) begin
          corowa_mtb_tb.fail($sformatf("core %0d finished %0d permutations, outside the window's range", k,
                                       core_count[k]));
          continue;
        end
        span = core_done[k][last] - core_done[k][first];
        core_rate = real'(span) / real'(last - first);
        lane_busy = 100.0 * LANE_SLOTS * (core_issues_before[k][last] - core_issues_before[k][first]) / real'(span);
        $display("RATE core %0d: %0d permutations, %0.2f cycles a permutation over %0d, %0.2f for the block, %s%0.1f%%",
                 k, core_count[k], core_rate, last - first, core_rate / CORES, "lane busy ", lane_busy);
      end

      if (total != tree_perms)
        corowa_mtb_tb.fail($sformatf("%0d done pulses for a tree of %0d permutations", total, tree_perms));
      first = first_of_window(block_done.size());
      last = last_of_window(block_done.size());
      if (last - first < 8) begin
        corowa_mtb_tb.fail($sformatf("%0d done pulses, too few for a window", block_done.size()));
      end else begin
        string shares;
        shares = "";
        for (int k = 0; k < CORES; k++) begin
          int in_window;
          in_window = 0;
          for (int i = 0; i < core_count[k]; i++)
            if (core_done[k][i] > block_done[first] && core_done[k][i] <= block_done[last])
              in_window++;
          shares = {shares, $sformatf(" %0d", in_window)};
        end
        block_rate = real'(block_done[last] - block_done[first]) / real'(last - first);
        $display("RATE block: %0.2f cycles a permutation over %0d, cycles %0d to %0d, per core%s", block_rate,
                 last - first, block_done[first], block_done[last], shares);
        if (block_rate > BLOCK_LIMIT)
          corowa_mtb_tb.fail($sformatf("%0.2f block cycles a permutation with one lane, above %0.0f", block_rate,
                                       BLOCK_LIMIT));
      end
    end
  end

endmodule

bind corowa_mtb_tb one_lane_rate u_one_lane_rate (
  .clk        (clk_core),
  .reset_n    (rst_core_n),
  .perm_done  (dut.stat_perm_done),
  .issue      ({|dut.u_core5.u_engine.issue_grant, |dut.u_core4.u_engine.issue_grant,
                |dut.u_core3.u_engine.issue_grant, |dut.u_core2.u_engine.issue_grant,
                |dut.u_core1.u_engine.issue_grant, |dut.u_core0.u_engine.issue_grant}),
  .tree_done  (root_seen),
  .tree_perms (tree_perms)
);
