// ============================================================
// pimc_ring_node.sv  Register ring node and ring-side crossing
// ============================================================

module pimc_ring_node (
  input  logic        clk_ring,
  input  logic        rst_sync_n,
  input  logic        core_rst_sync_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid_q,
  output logic [7:0]  ring_out_data,

  input  logic        xfer_req,
  output logic        xfer_ack,
  input  logic [9:0]  xfer_flags,
  input  logic [15:0] xfer_slot_count,
  input  logic [15:0] xfer_solve_cycles,
  output logic [1:0]  cfg_control,
  output logic [23:0] cfg_load_basis,
  output logic [23:0] cfg_load_replica
);

  // ============================================================
  // Register map
  // ============================================================

  localparam logic [6:0]  ADDR_ID           = 7'h00;
  localparam logic [6:0]  ADDR_CONTROL      = 7'h01;
  localparam logic [6:0]  ADDR_LOAD_BASIS   = 7'h02;
  localparam logic [6:0]  ADDR_LOAD_REPLICA = 7'h03;
  localparam logic [6:0]  ADDR_STATUS       = 7'h04;
  localparam logic [6:0]  ADDR_SLOT_COUNT   = 7'h05;
  localparam logic [6:0]  ADDR_SOLVE_CYCLES = 7'h06;

  localparam logic [31:0] ID_VALUE          = 32'h5049_4D43;
  localparam logic [1:0]  CONTROL_RESET     = 2'b11;
  localparam logic [23:0] LOAD_BASIS_RESET  = 24'h00_0100;
  localparam logic [23:0] LOAD_REPLICA_RESET = 24'h00_0004;

  localparam logic [2:0]  FRAME_BYTES       = 3'd6;
  localparam logic [2:0]  FRAME_LONG        = 3'd7;

  // ============================================================
  // Crossings from the core
  // ============================================================

  logic request_seen;
  logic core_running;
  logic link_ok;

  pimc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk_ring),
    .data_in  (xfer_req),
    .data_out (request_seen)
  );

  pimc_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (clk_ring),
    .data_in  (core_rst_sync_n),
    .data_out (core_running)
  );

  assign link_ok = rst_sync_n & core_running;

  // ============================================================
  // Framing
  // ============================================================

  logic        aligned;
  logic        accept;
  logic [2:0]  byte_count;
  logic        frame_target;
  logic        frame_write;
  logic [6:0]  frame_addr;
  logic [23:0] write_data;
  logic        header_here;
  logic        commit;

  // Only an idle cycle out of reset aligns the node. Idle seen during the
  // reset does not count, so a frame that starts at the first working edge
  // is dropped whole.
  always_ff @(posedge clk_ring) begin
    if (!rst_sync_n) begin
      aligned <= 1'b0;
    end else if (!ring_in_valid) begin
      aligned <= 1'b1;
    end
  end

  assign accept      = rst_sync_n & aligned & ring_in_valid;
  assign header_here = ~ring_in_data[7] & (ring_in_data[6:0] == 7'd0);

  // Bytes so far, saturating past a full frame
  always_ff @(posedge clk_ring) begin
    if (!rst_sync_n || !ring_in_valid) begin
      byte_count <= 3'd0;
    end else if (byte_count != FRAME_LONG) begin
      byte_count <= byte_count + 3'd1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_sync_n) begin
      frame_target <= 1'b0;
    end else if (accept && byte_count == 3'd0) begin
      frame_target <= header_here;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (accept && frame_target && byte_count == 3'd1) begin
      frame_write <= ring_in_data[7];
      frame_addr  <= ring_in_data[6:0];
    end
  end

  // Write data bytes 2 to 4, byte 5 carries no register bits
  always_ff @(posedge clk_ring) begin
    if (accept && frame_target && frame_write) begin
      case (byte_count)
        3'd2:    write_data[7:0]   <= ring_in_data;
        3'd3:    write_data[15:8]  <= ring_in_data;
        3'd4:    write_data[23:16] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // A write takes effect only when the sixth byte is followed by idle
  assign commit = rst_sync_n & aligned & ~ring_in_valid & (byte_count == FRAME_BYTES) & frame_target & frame_write;

  // ============================================================
  // Registers
  // ============================================================

  logic [1:0]  control;
  logic [23:0] load_basis;
  logic [23:0] load_replica;
  logic [9:0]  status_flags;
  logic [15:0] slot_count;
  logic [15:0] solve_cycles;
  logic [9:0]  status_clear;
  logic [9:0]  status_set;
  logic        take;

  always_ff @(posedge clk_ring) begin
    if (!rst_sync_n) begin
      control      <= CONTROL_RESET;
      load_basis   <= LOAD_BASIS_RESET;
      load_replica <= LOAD_REPLICA_RESET;
    end else if (commit) begin
      case (frame_addr)
        ADDR_CONTROL:      control      <= write_data[1:0];
        ADDR_LOAD_BASIS:   load_basis   <= write_data;
        ADDR_LOAD_REPLICA: load_replica <= write_data;
        default: ;
      endcase
    end
  end

  // Flags from the core and write-one-to-clear in the same cycle
  assign status_clear = (commit && frame_addr == ADDR_STATUS) ? write_data[9:0] : 10'd0;
  assign status_set   = take ? xfer_flags : 10'd0;

  always_ff @(posedge clk_ring) begin
    if (!rst_sync_n) begin
      status_flags <= 10'd0;
    end else begin
      status_flags <= (status_flags & ~status_clear) | status_set;
    end
  end

  // Counters restart with the core
  always_ff @(posedge clk_ring) begin
    if (!rst_sync_n || !core_running) begin
      slot_count   <= 16'd0;
      solve_cycles <= 16'd0;
    end else if (take) begin
      slot_count   <= xfer_slot_count;
      solve_cycles <= xfer_solve_cycles;
    end
  end

  // ============================================================
  // Configuration and status handshake
  // ============================================================

  assign take = link_ok & request_seen & ~xfer_ack;

  always_ff @(posedge clk_ring) begin
    if (!link_ok) begin
      xfer_ack <= 1'b0;
    end else if (take) begin
      xfer_ack <= 1'b1;
    end else if (!request_seen) begin
      xfer_ack <= 1'b0;
    end
  end

  // Held while acknowledged, so that ring writes never reach the core
  // in the middle of its capture
  always_ff @(posedge clk_ring) begin
    if (take) begin
      cfg_control      <= control;
      cfg_load_basis   <= load_basis;
      cfg_load_replica <= load_replica;
    end
  end

  // ============================================================
  // Forwarding
  // ============================================================

  logic [31:0] read_value;
  logic [31:8] read_held;
  logic [7:0]  forward_data;

  always_comb begin
    case (frame_addr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CONTROL:      read_value = {30'd0, control};
      ADDR_LOAD_BASIS:   read_value = {8'd0, load_basis};
      ADDR_LOAD_REPLICA: read_value = {8'd0, load_replica};
      ADDR_STATUS:       read_value = {~core_running, 21'd0, status_flags};
      ADDR_SLOT_COUNT:   read_value = {16'd0, slot_count};
      ADDR_SOLVE_CYCLES: read_value = {16'd0, solve_cycles};
      default:           read_value = 32'd0;
    endcase
  end

  // Bytes 3 to 5 come from the value seen at byte 2, so that a transfer
  // between them cannot tear the read
  always_ff @(posedge clk_ring) begin
    if (byte_count == 3'd2) begin
      read_held <= read_value[31:8];
    end
  end

  // Byte 0 gets the done bit here or one hop less, a read gets its data
  always_comb begin
    forward_data = ring_in_data;
    case (byte_count)
      3'd0: begin
        if (header_here) begin
          forward_data = 8'h80;
        end else if (!ring_in_data[7]) begin
          forward_data = ring_in_data - 8'd1;
        end
      end
      3'd2: begin
        if (frame_target && !frame_write) begin
          forward_data = read_value[7:0];
        end
      end
      3'd3: begin
        if (frame_target && !frame_write) begin
          forward_data = read_held[15:8];
        end
      end
      3'd4: begin
        if (frame_target && !frame_write) begin
          forward_data = read_held[23:16];
        end
      end
      3'd5: begin
        if (frame_target && !frame_write) begin
          forward_data = read_held[31:24];
        end
      end
      default: begin
        forward_data = ring_in_data;
      end
    endcase
  end

  always_ff @(posedge clk_ring) begin
    ring_out_valid_q <= accept;
    ring_out_data    <= forward_data;
  end

endmodule
