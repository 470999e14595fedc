module perm_engine #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,

  // constant writes
  input  logic         rc_write,
  input  logic [6:0]   rc_addr,
  input  logic [63:0]  rc_data,

  // state loads
  input  logic         load_valid,
  input  logic [1:0]   load_ctx,
  input  logic [7:0]   load_mask,
  input  logic [511:0] load_data,

  // permutation start and completion
  input  logic         start_valid,
  input  logic [1:0]   start_ctx,
  input  logic         start_compress,
  output logic         done_valid,
  output logic [1:0]   done_ctx,

  // digest and status
  input  logic [1:0]   digest_ctx,
  output logic [255:0] digest,
  output logic [3:0]   running,
  output logic         perm_done
);

  if (LANES != 1 && LANES != 2) begin : g_lanes_check
    $error("perm_engine: LANES must be 1 or 2");
  end

  // start_compress is left for the revised issue rule, which ranks compressions ahead of leaves

  // contexts
  logic [3:0]      ready_next;
  logic [3:0]      external_next;
  logic [3:0][2:0] element;
  logic [3:0]      full;
  logic [3:0][6:0] pointer;
  logic [3:0]      done;

  logic [3:0]      issue_grant;
  logic [3:0]      external_grant;
  logic            external_write;
  logic [1:0]      external_write_ctx;
  logic            writeback_valid;
  logic [1:0]      writeback_ctx;
  logic [2:0]      writeback_element;
  logic            writeback_full;

  for (genvar c = 0; c < 4; c++) begin : g_ctx
    round_ctrl u_round (
      .clk               (clk),
      .rst               (rst),
      .start             (start_valid && start_ctx == 2'(c)),
      .issue             (issue_grant[c]),
      .writeback         (writeback_valid && writeback_ctx == 2'(c)),
      .writeback_element (writeback_element),
      .external_grant    (external_grant[c]),
      .external_write    (external_write && external_write_ctx == 2'(c)),
      .ready_next        (ready_next[c]),
      .external_next     (external_next[c]),
      .element           (element[c]),
      .full              (full[c]),
      .pointer           (pointer[c]),
      .running           (running[c]),
      .done              (done[c])
    );
  end

  // issue select
  logic [LANES-1:0][1:0] select_a;
  logic [LANES-1:0][1:0] select_b;
  logic [3:0]            internal_grant;
  logic                  internal_lane;
  logic                  internal_full;

  issue_select #(
    .LANES (LANES)
  ) u_issue (
    .clk                (clk),
    .rst                (rst),
    .ready_next         (ready_next),
    .external_next      (external_next),
    .element            (element),
    .full               (full),
    .start_valid        (start_valid),
    .start_ctx          (start_ctx),
    .issue_grant        (issue_grant),
    .external_grant     (external_grant),
    .external_write     (external_write),
    .external_write_ctx (external_write_ctx),
    .select_a           (select_a),
    .select_b           (select_b),
    .internal_grant     (internal_grant),
    .internal_lane      (internal_lane),
    .internal_full      (internal_full),
    .writeback_valid    (writeback_valid),
    .writeback_ctx      (writeback_ctx),
    .writeback_element  (writeback_element),
    .writeback_full     (writeback_full)
  );

  // state file
  logic [63:0]      operand;
  logic [6:0][63:0] rest;
  logic [7:0][63:0] external_read;
  logic [7:0][63:0] external_out;
  logic [7:0][63:0] internal_out;

  state_rf u_state (
    .clk                 (clk),
    .load_valid          (load_valid),
    .load_ctx            (load_ctx),
    .load_mask           (load_mask),
    .load_data           (load_data),
    .writeback_valid     (writeback_valid),
    .writeback_ctx       (writeback_ctx),
    .writeback_full      (writeback_full),
    .writeback_element   (writeback_element),
    .writeback_data      (internal_out),
    .external_write      (external_write),
    .external_write_ctx  (external_write_ctx),
    .external_write_data (external_out),
    .operand_grant       (issue_grant),
    .operand_element     (element),
    .operand             (operand),
    .rest_grant          (internal_grant),
    .rest                (rest),
    .external_grant      (external_grant),
    .external_read       (external_read),
    .digest_ctx          (digest_ctx),
    .digest              (digest)
  );

  // round constants
  logic [63:0] constant;

  rc_store u_constants (
    .clk        (clk),
    .write      (rc_write),
    .write_addr (rc_addr),
    .write_data (rc_data),
    .read_grant (issue_grant),
    .pointer    (pointer),
    .read_data  (constant)
  );

  // s-box waves
  logic [LANES-1:0][63:0] operand_a;
  logic [LANES-1:0][63:0] operand_b;
  logic [LANES-1:0][63:0] result;

  sbox_operands #(
    .LANES (LANES)
  ) u_operands (
    .clk       (clk),
    .element   (operand),
    .constant  (constant),
    .result    (result),
    .select_a  (select_a),
    .select_b  (select_b),
    .operand_a (operand_a),
    .operand_b (operand_b)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mulred_lane u_lane (
      .clk    (clk),
      .op_a   (operand_a[l]),
      .op_b   (operand_b[l]),
      .result (result[l])
    );
  end

  // linear layers
  logic [63:0] sbox;

  if (LANES == 2) begin : g_internal_two_cycles
    assign sbox = internal_lane ? result[LANES - 1] : result[0];

    linear_layer u_linear (
      .clk      (clk),
      .int_sbox (sbox),
      .int_rest (rest),
      .int_full (internal_full),
      .int_out  (internal_out),
      .ext_in   (external_read),
      .ext_out  (external_out)
    );
  end else begin : g_internal_one_cycle
    assign sbox = result[0];

    // x^7 arrives a cycle later with one lane, so the internal layer sums x1 to x7 a cycle ahead of x0
    linear_layer u_linear (
      .clk      (clk),
      .int_sbox ('0),
      .int_rest ('0),
      .int_full (1'b0),
      .int_out  (),
      .ext_in   (external_read),
      .ext_out  (external_out)
    );

    internal_layer_late u_internal (
      .clk  (clk),
      .sbox (sbox),
      .rest (rest),
      .full (internal_full),
      .out  (internal_out)
    );
  end

  // completion
  assign done_valid = |done;
  assign done_ctx = {done[3] | done[2], done[3] | done[1]};
  assign perm_done = done_valid;

  // checks start after the first reset, since the control state is random before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // checks on the ports and the state file
  assert property (@(posedge clk) disable iff (rst || !reset_seen) load_valid |-> !running[load_ctx]);
  assert property (@(posedge clk) disable iff (rst || !reset_seen) start_valid |-> !running[start_ctx]);

  for (genvar c = 0; c < 4; c++) begin : g_port_check
    assert property (@(posedge clk) disable iff (rst || !reset_seen)
      $onehot0({load_valid && load_ctx == 2'(c),
                writeback_valid && writeback_ctx == 2'(c),
                external_write && external_write_ctx == 2'(c)}));
  end

endmodule
