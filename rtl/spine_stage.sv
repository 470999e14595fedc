module spine_stage #(
  parameter int TAP = 0
) (
  input  logic         clk_core,
  input  logic         reset,

  // eastward bus from the west
  input  logic         bus_valid_in,
  input  logic [2:0]   bus_dest_in,
  input  logic [1:0]   bus_kind_in,
  input  logic [127:0] bus_data_in,
  input  logic [19:0]  bus_index_in,
  input  logic [4:0]   bus_level_in,
  input  logic [2:0]   bus_slot_in,
  input  logic [1:0]   bus_beat_in,
  input  logic         bus_last_in,
  input  logic [2:0]   chunk_log_in,
  input  logic [5:0]   row_quads_in,
  input  logic [5:0]   core_reset_in,

  // eastward bus to the next tap
  output logic         bus_valid_out,
  output logic [2:0]   bus_dest_out,
  output logic [1:0]   bus_kind_out,
  output logic [127:0] bus_data_out,
  output logic [19:0]  bus_index_out,
  output logic [4:0]   bus_level_out,
  output logic [2:0]   bus_slot_out,
  output logic [1:0]   bus_beat_out,
  output logic         bus_last_out,
  output logic [2:0]   chunk_log_out,
  output logic [5:0]   row_quads_out,
  output logic [5:0]   core_reset_out,

  // westward credits and status from the east
  input  logic [5:0]   credit_tile_in,
  input  logic [5:0]   credit_job_in,
  input  logic [5:0]   perm_done_in,
  input  logic         idle_in,

  // westward credits and status to the west
  output logic [5:0]   credit_tile_out,
  output logic [5:0]   credit_job_out,
  output logic [5:0]   perm_done_out,
  output logic         idle_out,

  // core at this tap
  output logic         in_valid,
  output logic         rst_core_sync,
  input  logic         credit_tile,
  input  logic         credit_job,
  input  logic         stat_idle,
  input  logic         stat_perm_done
);

  // bus and settings
  always_ff @(posedge clk_core) begin
    bus_dest_out <= bus_dest_in;
    bus_kind_out <= bus_kind_in;
    bus_data_out <= bus_data_in;
    bus_index_out <= bus_index_in;
    bus_level_out <= bus_level_in;
    bus_slot_out <= bus_slot_in;
    bus_beat_out <= bus_beat_in;
    bus_last_out <= bus_last_in;
    chunk_log_out <= chunk_log_in;
    row_quads_out <= row_quads_in;
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      in_valid <= 1'b0;
      idle_out <= 1'b0;
    end else begin
      in_valid <= bus_valid_in && (bus_dest_in == 3'(TAP) || bus_dest_in == 3'd7);
      idle_out <= idle_in && stat_idle;
    end
  end

  if (TAP < 5) begin : g_through
    always_ff @(posedge clk_core) begin
      if (reset) begin
        bus_valid_out <= 1'b0;
      end else begin
        bus_valid_out <= bus_valid_in;
      end
    end
  end else begin : g_end
    assign bus_valid_out = 1'b0;
  end

  // each core's reset and credits keep their own bit, only from this tap eastward
  for (genvar core = 0; core < 6; core++) begin : g_core
    if (core == TAP) begin : g_own
      always_ff @(posedge clk_core) begin
        core_reset_out[core] <= core_reset_in[core];
      end

      always_ff @(posedge clk_core) begin
        if (reset) begin
          credit_tile_out[core] <= 1'b0;
          credit_job_out[core] <= 1'b0;
          perm_done_out[core] <= 1'b0;
        end else begin
          credit_tile_out[core] <= credit_tile;
          credit_job_out[core] <= credit_job;
          perm_done_out[core] <= stat_perm_done;
        end
      end
    end else if (core > TAP) begin : g_east
      always_ff @(posedge clk_core) begin
        core_reset_out[core] <= core_reset_in[core];
      end

      always_ff @(posedge clk_core) begin
        if (reset) begin
          credit_tile_out[core] <= 1'b0;
          credit_job_out[core] <= 1'b0;
          perm_done_out[core] <= 1'b0;
        end else begin
          credit_tile_out[core] <= credit_tile_in[core];
          credit_job_out[core] <= credit_job_in[core];
          perm_done_out[core] <= perm_done_in[core];
        end
      end
    end else begin : g_west
      assign core_reset_out[core] = 1'b0;
      assign credit_tile_out[core] = 1'b0;
      assign credit_job_out[core] = 1'b0;
      assign perm_done_out[core] = 1'b0;
    end
  end

  assign rst_core_sync = core_reset_out[TAP];

endmodule
