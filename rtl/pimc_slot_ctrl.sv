// ============================================================
// pimc_slot_ctrl.sv  Slot tracking and solve start and abort
// ============================================================

module pimc_slot_ctrl (
  input  logic        clk,
  input  logic        rst_sync_n,

  input  logic        s1_valid,
  input  logic        s1_first,
  input  logic        s1_in_order,
  input  logic        s1_slot_toggle,
  input  logic        s1_slot,
  input  logic [3:0]  s1_symbol,
  input  logic [2:0]  s1_chain,
  input  logic [6:0]  s1_prb,
  input  logic [3:0]  s1_tone,

  input  logic [1:0]  loaded,
  output logic        s1_slot_loaded,

  input  logic        last_done,
  input  logic        symbol13_seen,
  input  logic        symbol12_seen,
  input  logic        event_slot,
  input  logic        accum_access,

  input  logic        solve_enable,
  input  logic        solve_busy,
  input  logic        solve_done,
  input  logic        weight_write,
  output logic        solve_start,
  output logic        solve_abort,

  output logic        order_error,
  output logic        sym0_missing,
  output logic        late_start,
  output logic        overrun,
  output logic        mask_not_loaded,
  output logic        solve_missed,
  output logic [15:0] last_solve_cycles
);

  // ============================================================
  // Slot state
  // ============================================================

  logic slot;
  logic slot_loaded;
  logic slot_decided;
  logic new_slot;

  assign new_slot       = s1_first | (s1_valid & s1_slot_toggle);
  assign s1_slot_loaded = new_slot ? loaded[s1_slot] : slot_loaded;

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      slot        <= s1_slot;
      slot_loaded <= s1_slot_loaded;
    end
  end

  // ============================================================
  // Symbol 0
  // ============================================================

  logic sym0_ok;
  logic sym0_done;
  logic origin;
  logic symbol0_end;
  logic symbol0_break;

  assign origin        = (s1_symbol == 4'd0) & (s1_chain == 3'd0) & (s1_prb == 7'd0) & (s1_tone == 4'd0);
  assign symbol0_end   = (s1_symbol == 4'd0) & (s1_chain == 3'd7) & (s1_prb == 7'd105) & (s1_tone == 4'd11);
  assign symbol0_break = (s1_symbol == 4'd0) & ~s1_in_order;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sym0_ok   <= 1'b0;
      sym0_done <= 1'b0;
    end else if (s1_valid && origin) begin
      sym0_ok   <= 1'b1;
      sym0_done <= 1'b0;
    end else if (s1_valid && (new_slot || symbol0_break)) begin
      sym0_ok   <= 1'b0;
      sym0_done <= 1'b0;
    end else if (s1_valid && symbol0_end && sym0_ok) begin
      sym0_done <= 1'b1;
    end
  end

  // ============================================================
  // Solve start
  // ============================================================

  // The accumulation reports its events in element order at its write
  // stage. An event of a slot that has already ended is ignored, and
  // so is one that meets the next slot's first element.
  logic solve_point;
  logic eligible;

  assign solve_point = (last_done | symbol13_seen)
                     & (event_slot == slot)
                     & ~slot_decided
                     & ~new_slot;
  assign eligible    = sym0_done & slot_loaded;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_decided <= 1'b0;
    end else if (new_slot) begin
      slot_decided <= 1'b0;
    end else if (solve_point) begin
      slot_decided <= 1'b1;
    end
  end

  assign solve_start     = solve_point & eligible & solve_enable;
  assign late_start      = solve_start & ~last_done;
  assign sym0_missing    = solve_point & ~sym0_done;
  assign mask_not_loaded = solve_point & ~slot_loaded;
  assign solve_missed    = s1_valid & s1_slot_toggle & ~slot_decided & eligible & solve_enable;

  // ============================================================
  // Abort and order
  // ============================================================

  // Accumulator accesses during a solve only come from elements that
  // broke the order, and the next slot's first element ends the solve.
  assign solve_abort = solve_busy & ((s1_valid & s1_slot_toggle) | accum_access);
  assign overrun     = solve_abort;
  assign order_error = s1_valid & ~s1_first & ~s1_in_order;

  // ============================================================
  // Solve time
  // ============================================================

  // Counted from the cycle in which the last symbol-12 element is at
  // the input ports to the cycle of the last weight write. Its event
  // comes 12 cycles after the ports, in element order, so the count
  // restarts at 13. Symbol-12 elements that come during a solve are
  // misordered and must not move its start.
  logic [15:0] elapsed;
  logic [15:0] write_elapsed;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      elapsed <= 16'hffff;
    end else if (symbol12_seen && !solve_busy) begin
      elapsed <= 16'd13;
    end else if (elapsed != 16'hffff) begin
      elapsed <= elapsed + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_write) begin
      write_elapsed <= elapsed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      last_solve_cycles <= 16'd0;
    end else if (solve_done) begin
      last_solve_cycles <= write_elapsed;
    end
  end

endmodule
