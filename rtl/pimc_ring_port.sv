// ============================================================
// pimc_ring_port.sv  Core end of the ring handshake
// ============================================================

module pimc_ring_port (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        ring_rst_sync_n,

  input  logic        solve_busy,
  input  logic [9:0]  flag_events,
  input  logic        slot_toggle,
  input  logic [15:0] last_solve_cycles,

  output logic        xfer_req,
  input  logic        xfer_ack,
  output logic [9:0]  xfer_flags,
  output logic [15:0] xfer_slot_count,
  output logic [15:0] xfer_solve_cycles,
  input  logic [1:0]  cfg_control,
  input  logic [23:0] cfg_load_basis,
  input  logic [23:0] cfg_load_replica,

  output logic        ring_running,

  output logic        apply_enable,
  output logic        solve_enable,
  output logic [23:0] load_basis,
  output logic [23:0] load_replica
);

  // ============================================================
  // Configuration defaults
  // ============================================================

  localparam logic [1:0]  CONTROL_RESET      = 2'b11;
  localparam logic [23:0] LOAD_BASIS_RESET   = 24'h00_0100;
  localparam logic [23:0] LOAD_REPLICA_RESET = 24'h00_0004;

  // ============================================================
  // Crossings from the ring
  // ============================================================

  logic ack_seen;
  logic link_ok;

  pimc_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (clk),
    .data_in  (xfer_ack),
    .data_out (ack_seen)
  );

  pimc_sync #(
    .WIDTH (1)
  ) u_ring_reset_sync (
    .clk      (clk),
    .data_in  (ring_rst_sync_n),
    .data_out (ring_running)
  );

  assign link_ok = rst_sync_n & ring_running;

  // ============================================================
  // Handshake
  // ============================================================

  logic start;
  logic finish;
  logic abort;

  // A new request waits for the acknowledge of the last one to fall
  assign start  = link_ok & ~xfer_req & ~ack_seen & ~solve_busy;
  assign finish = link_ok & xfer_req & ack_seen;
  assign abort  = rst_sync_n & ~ring_running & xfer_req;

  always_ff @(posedge clk) begin
    if (!link_ok) begin
      xfer_req <= 1'b0;
    end else if (start) begin
      xfer_req <= 1'b1;
    end else if (ack_seen) begin
      xfer_req <= 1'b0;
    end
  end

  // ============================================================
  // Status towards the ring
  // ============================================================

  logic [9:0]  pending_flags;
  logic [15:0] slot_count;

  // Flags of an aborted transfer go back to the pending set
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending_flags <= 10'd0;
    end else if (start) begin
      pending_flags <= 10'd0;
    end else if (abort) begin
      pending_flags <= pending_flags | xfer_flags | flag_events;
    end else begin
      pending_flags <= pending_flags | flag_events;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_count <= 16'd0;
    end else if (slot_toggle) begin
      slot_count <= slot_count + 16'd1;
    end
  end

  // The status word stays unchanged through a core reset, because the
  // ring may still be capturing it
  always_ff @(posedge clk) begin
    if (start) begin
      xfer_flags        <= pending_flags | flag_events;
      xfer_slot_count   <= slot_count;
      xfer_solve_cycles <= last_solve_cycles;
    end
  end

  // ============================================================
  // Configuration from the ring
  // ============================================================

  // Taken only between solves, so that a solve sees one set of values
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      apply_enable <= CONTROL_RESET[0];
      solve_enable <= CONTROL_RESET[1];
      load_basis   <= LOAD_BASIS_RESET;
      load_replica <= LOAD_REPLICA_RESET;
    end else if (finish && !solve_busy) begin
      apply_enable <= cfg_control[0];
      solve_enable <= cfg_control[1];
      load_basis   <= cfg_load_basis;
      load_replica <= cfg_load_replica;
    end
  end

endmodule
