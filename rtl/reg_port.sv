module reg_port (
  // register domain
  input  logic         clk_reg,
  input  logic         reg_reset,
  input  logic         core_in_reset,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // core domain
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         reg_in_reset,

  output logic [4:0]   leaves_log,
  output logic [2:0]   chunk_log,
  output logic [5:0]   row_quads,
  output logic         start,

  output logic         const_valid,
  output logic [6:0]   const_address,
  output logic [63:0]  const_data,

  input  logic         node_sent,
  input  logic         root_sent,
  input  logic [5:0]   perm_done,
  input  logic         cores_idle,
  input  logic         err_row_order,
  input  logic         err_row_length
);

  localparam logic [31:0] IDENTIFIER = 32'h4D544201;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_CROSSING,
    PORT_DONE
  } port_state_t;

  // register domain
  port_state_t  port_state;
  logic         core_register;
  logic         answer_here;
  logic         cross_start;
  logic [31:0]  local_data;
  logic         cross_request;
  logic         ack_seen;
  logic         hold_write;
  logic [9:0]   hold_address;
  logic [31:0]  hold_data;

  // core domain
  logic         request_seen;
  logic         cross_ack;
  logic         cross_clear;
  logic         access;
  logic         write_access;
  logic [31:0]  core_rdata;
  logic [31:0]  read_value;
  logic         select_ctrl;
  logic         select_tree;
  logic         select_status;
  logic         select_const;
  logic         start_request;
  logic         start_accept;
  logic         tree_write;
  logic         const_write;
  logic         const_commit;
  logic         refused;
  logic         bad_start;
  logic         running;
  logic [85:0]  loaded;
  logic         loaded_all;
  logic         settings_ok;
  logic [7:0]   chunk_rows_limit;
  logic [3:0]   errors;
  logic [3:0]   error_set;
  logic [3:0]   error_clear;
  logic [31:0]  const_low;
  logic [31:0]  perms;
  logic [31:0]  nodes;
  logic [31:0]  cycles;
  logic [2:0]   perm_count;

  // address decode at the port
  assign core_register = (reg_addr >= 10'h001 && reg_addr <= 10'h006)
                         || (reg_addr >= 10'h100 && reg_addr <= 10'h1ab);
  assign answer_here = !core_register || core_in_reset;
  assign cross_start = port_state == PORT_IDLE && reg_req && !answer_here && !ack_seen;
  assign local_data = reg_addr == 10'h000 && !reg_write ? IDENTIFIER : 32'd0;

  // an access to the core domain waits for the previous handshake to return to zero
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      port_state <= PORT_IDLE;
      reg_ack <= 1'b0;
      cross_request <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (reg_req && answer_here) begin
            reg_ack <= 1'b1;
            port_state <= PORT_DONE;
          end else if (cross_start) begin
            cross_request <= 1'b1;
            port_state <= PORT_CROSSING;
          end
        end
        PORT_CROSSING: begin
          if (core_in_reset || ack_seen) begin
            cross_request <= 1'b0;
            reg_ack <= 1'b1;
            port_state <= PORT_DONE;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // The held access is taken only as a crossing starts. A reset of the register domain drops the request,
  // but the core side can still act on it until its flag of that reset comes through.
  always_ff @(posedge clk_reg) begin
    if (cross_start && !reg_reset) begin
      hold_write <= reg_write;
      hold_address <= reg_addr;
      hold_data <= reg_wdata;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (port_state == PORT_IDLE && reg_req && answer_here) begin
      reg_rdata <= local_data;
    end else if (port_state == PORT_CROSSING && (core_in_reset || ack_seen)) begin
      reg_rdata <= core_in_reset ? 32'd0 : core_rdata;
    end
  end

  // handshake crossing
  sync_2ff u_request_sync (
    .clk     (clk_core),
    .clear_n (1'b1),
    .d       (cross_request),
    .q       (request_seen)
  );

  sync_2ff u_ack_sync (
    .clk     (clk_reg),
    .clear_n (1'b1),
    .d       (cross_ack),
    .q       (ack_seen)
  );

  // one access per rising request, none while either domain is in reset
  assign cross_clear = core_reset || reg_in_reset;
  assign access = request_seen && !cross_ack && !cross_clear;
  assign write_access = access && hold_write;

  always_ff @(posedge clk_core) begin
    cross_ack <= request_seen && !cross_clear;
  end

  // core-domain registers
  assign select_ctrl = hold_address == 10'h001;
  assign select_tree = hold_address == 10'h002;
  assign select_status = hold_address == 10'h003;
  assign select_const = hold_address >= 10'h100 && hold_address <= 10'h1ab;

  assign start_request = write_access && select_ctrl && hold_data[0];
  assign tree_write = write_access && select_tree;
  assign const_write = write_access && select_const;
  assign refused = running && (start_request || tree_write || const_write);
  assign bad_start = start_request && !running && !(loaded_all && settings_ok);
  assign start_accept = start_request && !running && loaded_all && settings_ok;
  assign const_commit = const_write && !running && hold_address[0];

  assign loaded_all = &loaded;
  assign chunk_rows_limit = 8'd128 >> chunk_log;

  always_comb begin
    case (hold_address)
      10'h002: read_value = {10'd0, row_quads, 5'd0, chunk_log, 3'd0, leaves_log};
      10'h003: read_value = {24'd0, errors, 1'b0, running, loaded_all, !running && cores_idle};
      10'h004: read_value = perms;
      10'h005: read_value = nodes;
      10'h006: read_value = cycles;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (access) begin
      core_rdata <= read_value;
    end
  end

  // a new error wins over a clear in the same cycle
  assign error_set = {bad_start, refused, err_row_length, err_row_order};
  assign error_clear = write_access && select_status ? hold_data[7:4] : 4'd0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      leaves_log <= 5'd2;
      chunk_log <= 3'd1;
      row_quads <= 6'd1;
      settings_ok <= 1'b0;
      running <= 1'b0;
      start <= 1'b0;
      loaded <= '0;
      errors <= '0;
      const_valid <= 1'b0;
      perm_count <= '0;
      perms <= '0;
      nodes <= '0;
      cycles <= '0;
    end else begin
      if (tree_write && !running) begin
        leaves_log <= hold_data[4:0];
        chunk_log <= hold_data[10:8];
        row_quads <= hold_data[21:16];
      end
      settings_ok <= chunk_log >= 3'd1 && chunk_log <= 3'd6 && 6'(leaves_log) >= 6'(chunk_log)
                     && 6'(leaves_log) <= 6'(chunk_log) + 6'd14 && 8'(row_quads) < chunk_rows_limit;
      start <= start_accept;
      if (start_accept) begin
        running <= 1'b1;
      end else if (root_sent) begin
        running <= 1'b0;
      end
      if (const_commit) begin
        loaded[hold_address[7:1]] <= 1'b1;
      end
      errors <= (errors & ~error_clear) | error_set;
      const_valid <= const_commit;
      perm_count <= 3'(perm_done[0]) + 3'(perm_done[1]) + 3'(perm_done[2]) + 3'(perm_done[3]) + 3'(perm_done[4])
                    + 3'(perm_done[5]);
      if (start_accept) begin
        perms <= '0;
        nodes <= '0;
        cycles <= '0;
      end else begin
        if (perm_count != 3'd0) begin
          perms <= perms + 32'(perm_count);
        end
        if (node_sent) begin
          nodes <= nodes + 32'd1;
        end
        if (running && !root_sent) begin
          cycles <= cycles + 32'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (const_write && !running && !hold_address[0]) begin
      const_low <= hold_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (const_commit) begin
      const_address <= hold_address[7:1];
      const_data <= {hold_data, const_low};
    end
  end

endmodule
