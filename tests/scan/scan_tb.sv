`timescale 1ns / 1ps

module scan_tb;
  import scan_chains_pkg::*;

  logic [CLOCKS-1:0]     clock = '0;
  logic                  scan_en = 1'b1;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire  [SCAN_WIDTH-1:0] scan_out;

  scan_dut dut (.clock, .scan_en, .scan_in, .scan_out);

  // measured
  logic background [CHAINS];
  int   measured [CHAINS];
  // pattern
  bit   pattern [CHAINS][];
  int   checked [CHAINS];
  int   wrong [CHAINS];
  int   first_wrong [CHAINS];
  // chains of the other clocks
  logic held [CHAINS];
  int   disturbed [CHAINS];

  bit failed = 0;

  task automatic pulse(int domain);
    #5 clock[domain] = 1'b1;
    #5 clock[domain] = 1'b0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_CLOCK[chain] != domain && scan_out[CHAIN_PORT[chain]] !== held[chain]) disturbed[chain]++;
  endtask

  function automatic int longest(int domain);
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_CLOCK[chain] == domain && CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
    return length;
  endfunction

  // Zeros flush every chain of the clock, which leaves the chain's polarity at its output, and a
  // single one behind them shows the length as the shifts until that output changes.
  task automatic measure(int domain);
    int limit = longest(domain) + 16;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_CLOCK[chain] == domain) scan_in[CHAIN_PORT[chain]] = 1'b0;
    repeat (limit) pulse(domain);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_CLOCK[chain] != domain) continue;
      background[chain] = scan_out[CHAIN_PORT[chain]];
      scan_in[CHAIN_PORT[chain]] = 1'b1;
    end
    for (int step = 1; step <= limit; step++) begin
      pulse(domain);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_CLOCK[chain] != domain) continue;
        scan_in[CHAIN_PORT[chain]] = 1'b0;
        if (measured[chain] == 0 && scan_out[CHAIN_PORT[chain]] !== background[chain]) measured[chain] = step;
      end
    end
  endtask

  // Random bits, twice the chain's length: the first half fills the chain and the second pushes it
  // out, so every flop carries every bit. Output bit n is compared with the bit sent n - length
  // shifts before, inverted where the chain inverts.
  task automatic shift_pattern(int domain);
    int total = 2 * longest(domain);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_CLOCK[chain] != domain) continue;
      pattern[chain] = new[total];
      for (int bit_index = 0; bit_index < total; bit_index++)
        pattern[chain][bit_index] = bit_index < 4 ? bit_index[1] : 1'($urandom);
    end
    for (int step = 0; step < total; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (CHAIN_CLOCK[chain] == domain) scan_in[CHAIN_PORT[chain]] = pattern[chain][step];
      pulse(domain);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent = step + 1 - CHAIN_LENGTH[chain];
        if (CHAIN_CLOCK[chain] != domain || sent < 0) continue;
        checked[chain]++;
        if (scan_out[CHAIN_PORT[chain]] !== (pattern[chain][sent] ^ CHAIN_INVERT[chain])) begin
          if (wrong[chain] == 0) first_wrong[chain] = step + 1;
          wrong[chain]++;
        end
      end
    end
  endtask

  initial begin
    for (int domain = 0; domain < CLOCKS; domain++) begin
      for (int chain = 0; chain < CHAINS; chain++) held[chain] = scan_out[CHAIN_PORT[chain]];
      measure(domain);
      shift_pattern(domain);
    end

    // verdicts, one line a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      string found;
      string result;
      string polarity;
      bit pass;
      polarity = CHAIN_INVERT[chain] ? "inverted" : "not inverted";
      if ($isunknown(background[chain]))
        found = "output unknown after the flush";
      else if (measured[chain] == 0)
        found = "no marker came out";
      else if (background[chain])
        found = $sformatf("measured %0d, inverted", measured[chain]);
      else
        found = $sformatf("measured %0d, not inverted", measured[chain]);
      pass = measured[chain] == CHAIN_LENGTH[chain] && background[chain] === CHAIN_INVERT[chain]
             && checked[chain] > CHAIN_LENGTH[chain] && wrong[chain] == 0 && disturbed[chain] == 0;
      if (wrong[chain] > 0)
        result = $sformatf("%0d of %0d pattern bits wrong, the first at shift %0d", wrong[chain],
                           checked[chain], first_wrong[chain]);
      else
        result = $sformatf("%0d pattern bits intact", checked[chain]);
      if (disturbed[chain] > 0)
        result = $sformatf("%s, output moved %0d times while another clock shifted", result, disturbed[chain]);
      $display("SCAN chain %0d (%s): expected %0d, %s; %s; %s: %s", CHAIN_PORT[chain],
               CLOCK_NAME[CHAIN_CLOCK[chain]], CHAIN_LENGTH[chain], polarity, found, result,
               pass ? "PASS" : "FAIL");
      failed |= !pass;
    end
    if (failed) begin
      $display("SCAN FAIL");
      $fatal(1, "scan chain fault");
    end
    $display("SCAN PASS");
    $finish;
  end
endmodule
