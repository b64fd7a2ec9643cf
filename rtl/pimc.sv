// ============================================================
// pimc.sv  Uplink PIM canceller top level
// ============================================================

module pimc #(
  parameter  int SOLVE_LANES = 1,
  localparam int SCAN_CHAINS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic         in_valid,
  input  logic [2:0]   in_chain,
  input  logic [3:0]   in_symbol,
  input  logic [6:0]   in_prb,
  input  logic [3:0]   in_tone,
  input  logic         in_slot,
  input  logic [15:0]  in_y_i,
  input  logic [15:0]  in_y_q,
  input  logic [35:0]  in_basis_i,
  input  logic [35:0]  in_basis_q,

  output logic         out_valid,
  output logic [2:0]   out_chain,
  output logic [3:0]   out_symbol,
  output logic [6:0]   out_prb,
  output logic [3:0]   out_tone,
  output logic         out_slot,
  output logic [15:0]  out_y_i,
  output logic [15:0]  out_y_q,

  input  logic         desc_valid,
  input  logic [63:0]  desc_data,
  output logic         desc_ready,

  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  // Scan chains are stitched after synthesis
  assign scan_out = {SCAN_CHAINS{1'b0}};

  // ============================================================
  // Resets
  // ============================================================

  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  pimc_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  pimc_reset_sync u_ring_reset_sync (
    .clk        (clk_ring),
    .rst_n      (rst_ring_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  // ============================================================
  // Apply
  // ============================================================

  logic         s1_valid;
  logic [2:0]   s1_chain;
  logic [3:0]   s1_symbol;
  logic [6:0]   s1_prb;
  logic [3:0]   s1_tone;
  logic         s1_slot;
  logic [15:0]  s1_y_i;
  logic [15:0]  s1_y_q;
  logic [35:0]  s1_basis_i;
  logic [35:0]  s1_basis_q;
  logic         s1_slot_toggle;
  logic         out_valid_q;

  logic         ring_running;
  logic         apply_enable;
  logic         solve_enable;
  logic [23:0]  load_basis;
  logic [23:0]  load_replica;
  logic         active_bank;

  logic         solve_start;
  logic         solve_abort;
  logic         solve_busy;
  logic         solve_done;

  logic         wgt_wr_req;
  logic [10:0]  wgt_wr_addr;
  logic [77:0]  wgt_wr_data;
  logic         wgt_wr_grant;
  logic         wgt_ce;
  logic         wgt_we;
  logic [10:0]  wgt_addr;
  logic [77:0]  wgt_wdata;
  logic [77:0]  wgt_rdata;

  pimc_apply u_apply (
    .clk            (clk),
    .rst_sync_n     (core_rst_sync_n),
    .in_valid       (in_valid),
    .in_chain       (in_chain),
    .in_symbol      (in_symbol),
    .in_prb         (in_prb),
    .in_tone        (in_tone),
    .in_slot        (in_slot),
    .in_y_i         (in_y_i),
    .in_y_q         (in_y_q),
    .in_basis_i     (in_basis_i),
    .in_basis_q     (in_basis_q),
    .s1_valid       (s1_valid),
    .s1_chain       (s1_chain),
    .s1_symbol      (s1_symbol),
    .s1_prb         (s1_prb),
    .s1_tone        (s1_tone),
    .s1_slot        (s1_slot),
    .s1_y_i         (s1_y_i),
    .s1_y_q         (s1_y_q),
    .s1_basis_i     (s1_basis_i),
    .s1_basis_q     (s1_basis_q),
    .s1_slot_toggle (s1_slot_toggle),
    .apply_enable   (apply_enable),
    .solve_start    (solve_start),
    .solve_done     (solve_done),
    .active_bank    (active_bank),
    .wgt_wr_req     (wgt_wr_req),
    .wgt_wr_addr    (wgt_wr_addr),
    .wgt_wr_data    (wgt_wr_data),
    .wgt_wr_grant   (wgt_wr_grant),
    .wgt_ce         (wgt_ce),
    .wgt_we         (wgt_we),
    .wgt_addr       (wgt_addr),
    .wgt_wdata      (wgt_wdata),
    .wgt_rdata      (wgt_rdata),
    .out_valid_q    (out_valid_q),
    .out_chain      (out_chain),
    .out_symbol     (out_symbol),
    .out_prb        (out_prb),
    .out_tone       (out_tone),
    .out_slot       (out_slot),
    .out_y_i        (out_y_i),
    .out_y_q        (out_y_q)
  );

  assign out_valid = out_valid_q & core_rst_sync_n;

  pimc_sram_2048x39 u_wgt_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (wgt_ce),
    .we      (wgt_we),
    .addr    (wgt_addr),
    .wdata   (wgt_wdata[38:0]),
    .rdata   (wgt_rdata[38:0])
  );

  pimc_sram_2048x39 u_wgt_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (wgt_ce),
    .we      (wgt_we),
    .addr    (wgt_addr),
    .wdata   (wgt_wdata[77:39]),
    .rdata   (wgt_rdata[77:39])
  );

  // ============================================================
  // Ingress
  // ============================================================

  logic         s1_slot_loaded;
  logic         s1_first;
  logic         s1_in_order;

  logic         mask_rd_ce;
  logic [7:0]   mask_rd_addr;
  logic         replica_rd_ce;
  logic [7:0]   replica_rd_addr;
  logic [31:0]  mask_rdata;
  logic [127:0] replica_rdata;

  logic         s5_valid;
  logic [2:0]   s5_chain;
  logic [3:0]   s5_symbol;
  logic [6:0]   s5_prb;
  logic [3:0]   s5_tone;
  logic         s5_slot;
  logic [15:0]  s5_y_i;
  logic [15:0]  s5_y_q;
  logic [35:0]  s5_basis_i;
  logic [35:0]  s5_basis_q;
  logic [1:0]   s5_class;
  logic [1:0]   s5_replica_i;
  logic [1:0]   s5_replica_q;
  logic         replica_code;

  pimc_ingress u_ingress (
    .clk              (clk),
    .rst_sync_n       (core_rst_sync_n),
    .s1_valid         (s1_valid),
    .s1_chain         (s1_chain),
    .s1_symbol        (s1_symbol),
    .s1_prb           (s1_prb),
    .s1_tone          (s1_tone),
    .s1_slot          (s1_slot),
    .s1_y_i           (s1_y_i),
    .s1_y_q           (s1_y_q),
    .s1_basis_i       (s1_basis_i),
    .s1_basis_q       (s1_basis_q),
    .s1_slot_loaded   (s1_slot_loaded),
    .s1_first         (s1_first),
    .s1_in_order      (s1_in_order),
    .mask_rd_ce       (mask_rd_ce),
    .mask_rd_addr     (mask_rd_addr),
    .mask_rdata       (mask_rdata),
    .replica_rd_ce    (replica_rd_ce),
    .replica_rd_addr  (replica_rd_addr),
    .replica_rdata    (replica_rdata[95:0]),
    .s5_valid         (s5_valid),
    .s5_chain         (s5_chain),
    .s5_symbol        (s5_symbol),
    .s5_prb           (s5_prb),
    .s5_tone          (s5_tone),
    .s5_slot          (s5_slot),
    .s5_y_i           (s5_y_i),
    .s5_y_q           (s5_y_q),
    .s5_basis_i       (s5_basis_i),
    .s5_basis_q       (s5_basis_q),
    .s5_class         (s5_class),
    .s5_replica_i     (s5_replica_i),
    .s5_replica_q     (s5_replica_q),
    .s5_replica_error (replica_code)
  );

  // ============================================================
  // Descriptors
  // ============================================================

  logic         desc_ready_q;
  logic         mask_ce;
  logic         mask_we;
  logic [7:0]   mask_addr;
  logic [31:0]  mask_wdata;
  logic         replica_ce;
  logic         replica_we;
  logic [7:0]   replica_addr;
  logic [95:0]  replica_wdata;
  logic [1:0]   loaded;
  logic         desc_error;

  pimc_desc u_desc (
    .clk             (clk),
    .rst_sync_n      (core_rst_sync_n),
    .ring_running    (ring_running),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_ready_q    (desc_ready_q),
    .s1_valid        (s1_valid),
    .s1_slot         (s1_slot),
    .s1_slot_toggle  (s1_slot_toggle),
    .mask_rd_ce      (mask_rd_ce),
    .mask_rd_addr    (mask_rd_addr),
    .replica_rd_ce   (replica_rd_ce),
    .replica_rd_addr (replica_rd_addr),
    .mask_ce         (mask_ce),
    .mask_we         (mask_we),
    .mask_addr       (mask_addr),
    .mask_wdata      (mask_wdata),
    .replica_ce      (replica_ce),
    .replica_we      (replica_we),
    .replica_addr    (replica_addr),
    .replica_wdata   (replica_wdata),
    .loaded          (loaded),
    .desc_error      (desc_error)
  );

  assign desc_ready = desc_ready_q & core_rst_sync_n;

  pimc_sram_256x32 u_mask_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mask_ce),
    .we      (mask_we),
    .addr    (mask_addr),
    .wdata   (mask_wdata),
    .rdata   (mask_rdata)
  );

  pimc_sram_256x128 u_repl_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (replica_ce),
    .we      (replica_we),
    .addr    (replica_addr),
    .wdata   ({32'd0, replica_wdata}),
    .rdata   (replica_rdata)
  );

  // ============================================================
  // Accumulation
  // ============================================================

  logic [3:0]    accum_ce;
  logic          accum_we;
  logic [7:0]    accum_addr;
  logic [255:0]  accum_wdata;
  logic [1023:0] acc_rdata;
  logic          last_done;
  logic          symbol13_seen;
  logic          symbol12_seen;
  logic          event_slot;

  pimc_accum u_accum (
    .clk           (clk),
    .rst_sync_n    (core_rst_sync_n),
    .s5_valid      (s5_valid),
    .s5_chain      (s5_chain),
    .s5_symbol     (s5_symbol),
    .s5_prb        (s5_prb),
    .s5_tone       (s5_tone),
    .s5_slot       (s5_slot),
    .s5_y_i        (s5_y_i),
    .s5_y_q        (s5_y_q),
    .s5_basis_i    (s5_basis_i),
    .s5_basis_q    (s5_basis_q),
    .s5_class      (s5_class),
    .s5_replica_i  (s5_replica_i),
    .s5_replica_q  (s5_replica_q),
    .acc_ce        (accum_ce),
    .acc_we        (accum_we),
    .acc_addr      (accum_addr),
    .acc_wdata     (accum_wdata),
    .acc_rdata     (acc_rdata),
    .last_done     (last_done),
    .symbol13_seen (symbol13_seen),
    .symbol12_seen (symbol12_seen),
    .event_slot    (event_slot)
  );

  // ============================================================
  // Accumulator macros
  // ============================================================

  // The solver owns the macros while busy. An access of the
  // accumulation wins and aborts the solve in the same cycle.
  logic        accum_access;
  logic        solver_owns;
  logic        solve_acc_rd_ce;
  logic [7:0]  solve_acc_rd_addr;
  logic [3:0]  acc_ce;
  logic        acc_we;
  logic [7:0]  acc_addr;

  assign accum_access = |accum_ce;
  assign solver_owns  = solve_busy & ~accum_access;
  assign acc_ce       = solver_owns ? {4{solve_acc_rd_ce}} : accum_ce;
  assign acc_we       = ~solver_owns & accum_we;
  assign acc_addr     = solver_owns ? solve_acc_rd_addr : accum_addr;

  pimc_sram_256x256 u_acc_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (acc_ce[0]),
    .we      (acc_we),
    .addr    (acc_addr),
    .wdata   (accum_wdata),
    .rdata   (acc_rdata[255:0])
  );

  pimc_sram_256x256 u_acc_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (acc_ce[1]),
    .we      (acc_we),
    .addr    (acc_addr),
    .wdata   (accum_wdata),
    .rdata   (acc_rdata[511:256])
  );

  pimc_sram_256x256 u_acc_ram2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (acc_ce[2]),
    .we      (acc_we),
    .addr    (acc_addr),
    .wdata   (accum_wdata),
    .rdata   (acc_rdata[767:512])
  );

  pimc_sram_256x256 u_acc_ram3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (acc_ce[3]),
    .we      (acc_we),
    .addr    (acc_addr),
    .wdata   (accum_wdata),
    .rdata   (acc_rdata[1023:768])
  );

  // ============================================================
  // Slot control
  // ============================================================

  logic         order_error;
  logic         sym0_missing;
  logic         late_start;
  logic         overrun;
  logic         mask_not_loaded;
  logic         solve_missed;
  logic         pivot_floor;
  logic         weight_clamp;
  logic [15:0]  last_solve_cycles;

  pimc_slot_ctrl u_slot_ctrl (
    .clk               (clk),
    .rst_sync_n        (core_rst_sync_n),
    .s1_valid          (s1_valid),
    .s1_first          (s1_first),
    .s1_in_order       (s1_in_order),
    .s1_slot_toggle    (s1_slot_toggle),
    .s1_slot           (s1_slot),
    .s1_symbol         (s1_symbol),
    .s1_chain          (s1_chain),
    .s1_prb            (s1_prb),
    .s1_tone           (s1_tone),
    .loaded            (loaded),
    .s1_slot_loaded    (s1_slot_loaded),
    .last_done         (last_done),
    .symbol13_seen     (symbol13_seen),
    .symbol12_seen     (symbol12_seen),
    .event_slot        (event_slot),
    .accum_access      (accum_access),
    .solve_enable      (solve_enable),
    .solve_busy        (solve_busy),
    .solve_done        (solve_done),
    .weight_write      (wgt_wr_req & wgt_wr_grant),
    .solve_start       (solve_start),
    .solve_abort       (solve_abort),
    .order_error       (order_error),
    .sym0_missing      (sym0_missing),
    .late_start        (late_start),
    .overrun           (overrun),
    .mask_not_loaded   (mask_not_loaded),
    .solve_missed      (solve_missed),
    .last_solve_cycles (last_solve_cycles)
  );

  // ============================================================
  // Solve
  // ============================================================

  pimc_solve_ctrl #(
    .SOLVE_LANES (SOLVE_LANES)
  ) u_solve_ctrl (
    .clk          (clk),
    .rst_n_sync   (core_rst_sync_n),
    .start        (solve_start),
    .abort        (solve_abort),
    .target_bank  (~active_bank),
    .load_basis   (load_basis),
    .load_replica (load_replica),
    .busy         (solve_busy),
    .done         (solve_done),
    .cycles       (),
    .pivot_floor  (pivot_floor),
    .weight_clamp (weight_clamp),
    .acc_rd_ce    (solve_acc_rd_ce),
    .acc_rd_addr  (solve_acc_rd_addr),
    .acc_rd_data  (acc_rdata),
    .wgt_wr_req   (wgt_wr_req),
    .wgt_wr_addr  (wgt_wr_addr),
    .wgt_wr_data  (wgt_wr_data),
    .wgt_wr_grant (wgt_wr_grant)
  );

  // ============================================================
  // Register ring
  // ============================================================

  logic [9:0]  flag_events;
  logic        xfer_req;
  logic        xfer_ack;
  logic [9:0]  xfer_flags;
  logic [15:0] xfer_slot_count;
  logic [15:0] xfer_solve_cycles;
  logic [1:0]  cfg_control;
  logic [23:0] cfg_load_basis;
  logic [23:0] cfg_load_replica;
  logic        ring_out_valid_q;

  assign flag_events = {solve_missed,
                        mask_not_loaded,
                        desc_error,
                        replica_code,
                        weight_clamp,
                        pivot_floor,
                        overrun,
                        late_start,
                        sym0_missing,
                        order_error};

  pimc_ring_port u_ring_port (
    .clk               (clk),
    .rst_sync_n        (core_rst_sync_n),
    .ring_rst_sync_n   (ring_rst_sync_n),
    .solve_busy        (solve_busy),
    .flag_events       (flag_events),
    .slot_toggle       (s1_valid & s1_slot_toggle),
    .last_solve_cycles (last_solve_cycles),
    .xfer_req          (xfer_req),
    .xfer_ack          (xfer_ack),
    .xfer_flags        (xfer_flags),
    .xfer_slot_count   (xfer_slot_count),
    .xfer_solve_cycles (xfer_solve_cycles),
    .cfg_control       (cfg_control),
    .cfg_load_basis    (cfg_load_basis),
    .cfg_load_replica  (cfg_load_replica),
    .ring_running      (ring_running),
    .apply_enable      (apply_enable),
    .solve_enable      (solve_enable),
    .load_basis        (load_basis),
    .load_replica      (load_replica)
  );

  pimc_ring_node u_ring_node (
    .clk_ring          (clk_ring),
    .rst_sync_n        (ring_rst_sync_n),
    .core_rst_sync_n   (core_rst_sync_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid_q  (ring_out_valid_q),
    .ring_out_data     (ring_out_data),
    .xfer_req          (xfer_req),
    .xfer_ack          (xfer_ack),
    .xfer_flags        (xfer_flags),
    .xfer_slot_count   (xfer_slot_count),
    .xfer_solve_cycles (xfer_solve_cycles),
    .cfg_control       (cfg_control),
    .cfg_load_basis    (cfg_load_basis),
    .cfg_load_replica  (cfg_load_replica)
  );

  assign ring_out_valid = ring_out_valid_q & ring_rst_sync_n;

endmodule
