module round_ctrl (
  input  logic       clk,
  input  logic       rst,

  // events of this context in the current cycle
  input  logic       start,
  input  logic       issue,
  input  logic       writeback,
  input  logic [2:0] writeback_element,
  input  logic       external_grant,
  input  logic       external_write,

  // state for the next cycle, for the issue select
  output logic       ready_next,
  output logic       external_next,

  // state in the current cycle
  output logic [2:0] element,
  output logic       full,
  output logic [6:0] pointer,
  output logic       running,
  output logic       done
);

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    EXTERNAL = 2'd1,
    FULL     = 2'd2,
    PARTIAL  = 2'd3
  } phase_t;

  // rounds 0 to 3 and 26 to 29 are full, 4 to 25 partial
  localparam logic [4:0] LAST_FIRST_FULL = 5'd3;
  localparam logic [4:0] LAST_PARTIAL = 5'd25;
  localparam logic [4:0] LAST_FULL = 5'd29;

  phase_t     phase_q;
  phase_t     phase_next;
  logic [4:0] round_q;
  logic [4:0] round_next;
  logic [3:0] issued_q;
  logic [3:0] issued_next;
  logic       in_flight_q;
  logic       in_flight_next;
  logic [6:0] pointer_q;
  logic [6:0] pointer_next;
  logic       external_q;
  logic       done_q;
  logic       done_next;

  // next state
  always_comb begin
    phase_next = phase_q;
    round_next = round_q;
    issued_next = issued_q;
    in_flight_next = in_flight_q;
    pointer_next = pointer_q;
    external_next = external_q;
    done_next = 1'b0;

    // the round count starts at 31 so that the write of the input's external layer takes it to 0
    if (start) begin
      phase_next = EXTERNAL;
      round_next = '1;
      issued_next = '0;
      in_flight_next = 1'b0;
      pointer_next = '0;
      external_next = 1'b1;
    end

    if (issue) begin
      pointer_next = pointer_q + 7'd1;
      if (phase_q == PARTIAL) begin
        in_flight_next = 1'b1;
      end else begin
        issued_next = issued_q + 4'd1;
      end
    end

    // s-boxes of a full round issue in element order and all take 16 cycles, so element 7 is written last
    if (writeback && phase_q == PARTIAL) begin
      in_flight_next = 1'b0;
      round_next = round_q + 5'd1;
      if (round_q == LAST_PARTIAL) begin
        phase_next = FULL;
      end
    end
    if (writeback && phase_q == FULL && writeback_element == 3'd7) begin
      phase_next = EXTERNAL;
      external_next = 1'b1;
    end

    if (external_grant) begin
      external_next = 1'b0;
    end

    if (external_write) begin
      round_next = round_q + 5'd1;
      issued_next = '0;
      if (round_q == LAST_FULL) begin
        phase_next = IDLE;
        done_next = 1'b1;
      end else if (round_q == LAST_FIRST_FULL) begin
        phase_next = PARTIAL;
      end else begin
        phase_next = FULL;
      end
    end
  end

  assign ready_next = (phase_next == FULL && !issued_next[3]) || (phase_next == PARTIAL && !in_flight_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= IDLE;
      round_q <= '0;
      issued_q <= '0;
      in_flight_q <= 1'b0;
      pointer_q <= '0;
      external_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      phase_q <= phase_next;
      round_q <= round_next;
      issued_q <= issued_next;
      in_flight_q <= in_flight_next;
      pointer_q <= pointer_next;
      external_q <= external_next;
      done_q <= done_next;
    end
  end

  // a partial round holds its element count at 0
  assign element = issued_q[2:0];
  assign full = phase_q == FULL;
  assign pointer = pointer_q;
  assign running = phase_q != IDLE;
  assign done = done_q;

  // checks start after the first reset, since the control state is random before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // a partial round is written back exactly 16 cycles after its issue, and a reset in between clears
  // in_flight_q; the 16 cycles are two steps of 8, since one long step is slow in the simulator
  logic issue_partial;

  assign issue_partial = issue && phase_q == PARTIAL;

  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    writeback && phase_q == PARTIAL |-> $past($past(issue_partial, 8), 8));
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    $past($past(issue_partial, 8), 8) && in_flight_q |-> writeback && phase_q == PARTIAL);

endmodule
