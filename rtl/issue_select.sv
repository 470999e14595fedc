module issue_select #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,

  // contexts
  input  logic [3:0]            ready_next,
  input  logic [3:0]            external_next,
  input  logic [3:0][2:0]       element,
  input  logic [3:0]            full,
  input  logic                  start_valid,
  input  logic [1:0]            start_ctx,

  // s-box in its cycle 0
  output logic [3:0]            issue_grant,

  // external layer in cycle E, write in cycle E + 3
  output logic [3:0]            external_grant,
  output logic                  external_write,
  output logic [1:0]            external_write_ctx,

  // lane operand muxes
  output logic [LANES-1:0][1:0] select_a,
  output logic [LANES-1:0][1:0] select_b,

  // internal layer input
  output logic [3:0]            internal_grant,
  output logic                  internal_lane,
  output logic                  internal_full,

  // write-back in cycle 16
  output logic                  writeback_valid,
  output logic [1:0]            writeback_ctx,
  output logic [2:0]            writeback_element,
  output logic                  writeback_full
);

  // operand sources: the third and fourth are the lane results with two lanes, and the lane result and its
  // copy one cycle later with one lane
  localparam logic [1:0] SOURCE_SUM = 2'd0;
  localparam logic [1:0] SOURCE_DELAY = 2'd1;
  localparam logic [1:0] SOURCE_RESULT = 2'd2;
  localparam logic [1:0] SOURCE_AUX = 2'd3;

  // footprint of one s-box, offsets from its issue cycle; the last slot is never booked by an earlier s-box
  localparam int SPAN = LANES == 2 ? 10 : 11;
  localparam logic [SPAN:0] LANE_SLOTS = LANES == 2 ? (SPAN + 1)'(1 << 2 | 1 << 10)
                                                    : (SPAN + 1)'(1 << 2 | 1 << 6 | 1 << 7 | 1 << 11);
  localparam logic [SPAN:0] SHARED_SLOTS = LANES == 2 ? (SPAN + 1)'(1 << 6) : '0;
  localparam int INTERNAL_STAGE = 14;
  localparam int WRITEBACK_STAGE = 16;

  typedef struct packed {
    logic [1:0] ctx;
    logic       lane;
    logic [2:0] element;
    logic       full;
  } tag_t;

  function automatic logic [3:0] oldest(input logic [3:0] request, input logic [3:0][3:0] older);
    logic [3:0] grant;
    for (int i = 0; i < 4; i++) begin
      grant[i] = request[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && request[j] && older[j][i]) begin
          grant[i] = 1'b0;
        end
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int c = 0; c < 4; c++) begin
      if (onehot[c]) begin
        index = index | 2'(c);
      end
    end
    return index;
  endfunction

  function automatic int pair(input int i, input int j);
    return i == 0 ? j - 1 : i == 1 ? j + 1 : 5;
  endfunction

  // age order: bit pair(i, j) with i < j is set while context i started before context j
  logic [5:0]      order_q;
  logic [5:0]      order_next;
  logic [3:0][3:0] older;
  logic [3:0][3:0] older_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        order_next[pair(i, j)] = order_q[pair(i, j)];
        if (start_valid && start_ctx == 2'(i)) begin
          order_next[pair(i, j)] = 1'b0;
        end
        if (start_valid && start_ctx == 2'(j)) begin
          order_next[pair(i, j)] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        older[i][j] = 1'b0;
        older_next[i][j] = 1'b0;
        if (i < j) begin
          older[i][j] = order_q[pair(i, j)];
          older_next[i][j] = order_next[pair(i, j)];
        end
        if (i > j) begin
          older[i][j] = !order_q[pair(j, i)];
          older_next[i][j] = !order_next[pair(j, i)];
        end
      end
    end
  end

  // reservation table: bit k of a lane is its slot k cycles after the current one
  logic [3:0]                 grant_q;
  logic                       lane_q;
  logic [LANES-1:0][SPAN-1:2] busy_q;
  logic [LANES-1:0][SPAN:2]   booked;
  logic [LANES-1:0][SPAN-1:2] busy_next;
  logic [LANES-1:0]           fits;
  logic                       fit_next;
  logic                       lane_next;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 2; k <= SPAN; k++) begin
        booked[l][k] = (|grant_q) && (SHARED_SLOTS[k] || (LANE_SLOTS[k] && lane_q == 1'(l)));
        if (k < SPAN) begin
          booked[l][k] = booked[l][k] || busy_q[l][k];
        end
      end
      for (int k = 2; k < SPAN; k++) begin
        busy_next[l][k] = booked[l][k + 1];
      end
    end
  end

  // footprint check one cycle ahead
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      fits[l] = 1'b1;
      for (int k = 2; k < SPAN; k++) begin
        if (LANE_SLOTS[k] && busy_next[l][k]) begin
          fits[l] = 1'b0;
        end
        for (int m = 0; m < LANES; m++) begin
          if (SHARED_SLOTS[k] && busy_next[m][k]) begin
            fits[l] = 1'b0;
          end
        end
      end
    end
    fit_next = |fits;
    lane_next = !fits[0];
  end

  // priority: the oldest context with an s-box ready; a context started in this cycle is not ready in the
  // next, so the current age order gives the same choice as the updated one
  logic [3:0] sbox_grant_next;
  logic [3:0] external_grant_next;

  always_comb begin
    sbox_grant_next = oldest(ready_next & {4{fit_next}}, older);
    external_grant_next = oldest(external_next, older_next);
  end

  logic [3:0] external_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_q <= '1;
      grant_q <= '0;
      busy_q <= '0;
      external_q <= '0;
    end else begin
      order_q <= order_next;
      grant_q <= sbox_grant_next;
      busy_q <= busy_next;
      external_q <= external_grant_next;
    end
  end

  always_ff @(posedge clk) begin
    lane_q <= lane_next;
  end

  assign issue_grant = grant_q;
  assign external_grant = external_q;

  // control pipeline
  logic       stage_valid [1:WRITEBACK_STAGE];
  tag_t       stage_tag [1:WRITEBACK_STAGE];
  logic [2:0] issue_element;
  logic       issue_full;

  always_comb begin
    issue_element = '0;
    issue_full = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (grant_q[c]) begin
        issue_element = element[c];
        issue_full = full[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= WRITEBACK_STAGE; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= |grant_q;
      for (int k = 2; k <= WRITEBACK_STAGE; k++) begin
        stage_valid[k] <= stage_valid[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[1] <= '{ctx: encode(grant_q), lane: lane_q, element: issue_element, full: issue_full};
    for (int k = 2; k <= WRITEBACK_STAGE; k++) begin
      stage_tag[k] <= stage_tag[k - 1];
    end
  end

  // one-hot copy of the context for the wide read of x1 to x7
  logic [3:0] internal_grant_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      internal_grant_q[c] <= stage_tag[INTERNAL_STAGE - 1].ctx == 2'(c);
    end
  end

  assign internal_grant = internal_grant_q;
  assign internal_lane = stage_tag[INTERNAL_STAGE].lane;
  assign internal_full = stage_tag[INTERNAL_STAGE].full;
  assign writeback_valid = stage_valid[WRITEBACK_STAGE];
  assign writeback_ctx = stage_tag[WRITEBACK_STAGE].ctx;
  assign writeback_element = stage_tag[WRITEBACK_STAGE].element;
  assign writeback_full = stage_tag[WRITEBACK_STAGE].full;

  // operand selects for the next cycle
  logic [LANES-1:0][1:0] select_a_next;
  logic [LANES-1:0][1:0] select_b_next;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      select_a_next[l] = SOURCE_SUM;
      select_b_next[l] = SOURCE_SUM;
    end
    if (LANES == 2) begin
      for (int l = 0; l < LANES; l++) begin
        // wave 3: x^3 from lane 0 times x^4 from lane 1
        if (stage_valid[9] && stage_tag[9].lane == 1'(l)) begin
          select_a_next[l] = SOURCE_RESULT;
          select_b_next[l] = SOURCE_AUX;
        end
        // wave 2: x^2 from lane L times x on lane 0 and times itself on lane 1
        if (stage_valid[5]) begin
          select_a_next[l] = stage_tag[5].lane ? SOURCE_AUX : SOURCE_RESULT;
          select_b_next[l] = l == 0 ? SOURCE_DELAY : stage_tag[5].lane ? SOURCE_AUX : SOURCE_RESULT;
        end
        if (stage_valid[1] && stage_tag[1].lane == 1'(l)) begin
          select_a_next[l] = SOURCE_SUM;
          select_b_next[l] = SOURCE_SUM;
        end
      end
    end else begin
      // one lane: x^3 = x^2 x, then x^4 from the held x^2, then x^7 from the held x^3 and x^4
      if (stage_valid[10]) begin
        select_a_next[0] = SOURCE_AUX;
        select_b_next[0] = SOURCE_RESULT;
      end
      if (stage_valid[6]) begin
        select_a_next[0] = SOURCE_AUX;
        select_b_next[0] = SOURCE_AUX;
      end
      if (stage_valid[5]) begin
        select_a_next[0] = SOURCE_RESULT;
        select_b_next[0] = SOURCE_DELAY;
      end
      if (stage_valid[1]) begin
        select_a_next[0] = SOURCE_SUM;
        select_b_next[0] = SOURCE_SUM;
      end
    end
  end

  always_ff @(posedge clk) begin
    select_a <= select_a_next;
    select_b <= select_b_next;
  end

  // external layer pipeline
  logic       external_stage_valid [1:3];
  logic [1:0] external_stage_ctx [1:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= 3; k++) begin
        external_stage_valid[k] <= 1'b0;
      end
    end else begin
      external_stage_valid[1] <= |external_q;
      for (int k = 2; k <= 3; k++) begin
        external_stage_valid[k] <= external_stage_valid[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    external_stage_ctx[1] <= encode(external_q);
    for (int k = 2; k <= 3; k++) begin
      external_stage_ctx[k] <= external_stage_ctx[k - 1];
    end
  end

  assign external_write = external_stage_valid[3];
  assign external_write_ctx = external_stage_ctx[3];

  // checks start after the first reset, since the control state is random before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // no lane slot granted twice
  logic [LANES-1:0] double_booked;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      double_booked[l] = 1'b0;
      for (int k = 2; k < SPAN; k++) begin
        if (busy_q[l][k] && (|grant_q) && (SHARED_SLOTS[k] || (LANE_SLOTS[k] && lane_q == 1'(l)))) begin
          double_booked[l] = 1'b1;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) double_booked == '0);

  // each lane takes at most one operand pair per cycle
  logic [LANES-1:0][2:0] lane_uses;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_uses[l] = '0;
      for (int k = 2; k <= SPAN; k++) begin
        if (stage_valid[k] && (SHARED_SLOTS[k] || (LANE_SLOTS[k] && stage_tag[k].lane == 1'(l)))) begin
          lane_uses[l] = lane_uses[l] + 3'd1;
        end
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_check
    assert property (@(posedge clk) disable iff (rst || !reset_seen) lane_uses[l] <= 3'd1);
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) $onehot0(grant_q));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) $onehot0(external_q));

endmodule
