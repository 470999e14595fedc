module row_distributor_props #(
  parameter int ROUNDS = 43
) (
  input logic            clk_core,
  input logic            reset,
  input logic [5:0]      credit_job,
  input logic [5:0][3:0] job_credit,
  input logic [5:0]      job_sent,
  input logic            job_start,
  input logic [2:0]      last_job_core
);

  logic first = 1'b1;

  always_ff @(posedge clk_core) begin
    first <= 1'b0;
  end

  // reset in the first cycle only
  always_comb begin
    assume (reset == first);
  end

  // set from the cycle after any core first had no job credit
  logic zero_seen;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      zero_seen <= 1'b0;
    end else if (job_credit[0] == 4'd0 || job_credit[1] == 4'd0 || job_credit[2] == 4'd0
                 || job_credit[3] == 4'd0 || job_credit[4] == 4'd0 || job_credit[5] == 4'd0) begin
      zero_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!first && !reset) begin
      turn_in_range: assert (last_job_core < 3'd6);
    end
  end

  logic [5:0][5:0] dealt;

  for (genvar core = 0; core < 6; core++) begin : g_core

    // a core returns a credit only for a job that it holds
    always_comb begin
      if (!first && credit_job[core]) begin
        assume (job_credit[core] != 4'd8);
      end
    end

    // jobs dealt to any core since this one last had all eight credits
    always_ff @(posedge clk_core) begin
      if (reset || job_credit[core] == 4'd8) begin
        dealt[core] <= 6'(job_sent[core]);
      end else if (job_start && dealt[core] != 6'd63) begin
        dealt[core] <= dealt[core] + 6'd1;
      end
    end

    // Until a core first runs out, the round robin passes the five others between two jobs of this one, and
    // (last_job_core - core) mod 6 of them since its latest job.
    always_comb begin
      if (!first && !reset) begin
        credit_at_most_eight: assert (job_credit[core] <= 4'd8);
        if (!zero_seen && job_credit[core] != 4'd8) begin
          dealt_in_turn: assert (dealt[core] >= 6'd6 * (6'd7 - 6'(job_credit[core])) + 6'd1
                                 + 6'((4'(last_job_core) + 4'd6 - 4'(core)) % 4'd6));
        end
      end
    end

    always_comb begin
      if (!first && !reset && !zero_seen && job_credit[core] == 4'd0) begin
        first_out_after_rounds: assert (dealt[core] >= 6'(ROUNDS));
      end
    end
  end

endmodule

bind row_distributor row_distributor_props u_props (.*);
