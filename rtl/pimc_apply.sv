// ============================================================
// pimc_apply.sv  Weight read and element correction
// ============================================================

module pimc_apply (
  input  logic        clk,
  input  logic        rst_sync_n,

  input  logic        in_valid,
  input  logic [2:0]  in_chain,
  input  logic [3:0]  in_symbol,
  input  logic [6:0]  in_prb,
  input  logic [3:0]  in_tone,
  input  logic        in_slot,
  input  logic [15:0] in_y_i,
  input  logic [15:0] in_y_q,
  input  logic [35:0] in_basis_i,
  input  logic [35:0] in_basis_q,

  output logic        s1_valid,
  output logic [2:0]  s1_chain,
  output logic [3:0]  s1_symbol,
  output logic [6:0]  s1_prb,
  output logic [3:0]  s1_tone,
  output logic        s1_slot,
  output logic [15:0] s1_y_i,
  output logic [15:0] s1_y_q,
  output logic [35:0] s1_basis_i,
  output logic [35:0] s1_basis_q,
  output logic        s1_slot_toggle,

  input  logic        apply_enable,
  input  logic        solve_start,
  input  logic        solve_done,
  output logic        active_bank,

  input  logic        wgt_wr_req,
  input  logic [10:0] wgt_wr_addr,
  input  logic [77:0] wgt_wr_data,
  output logic        wgt_wr_grant,
  output logic        wgt_ce,
  output logic        wgt_we,
  output logic [10:0] wgt_addr,
  output logic [77:0] wgt_wdata,
  input  logic [77:0] wgt_rdata,

  output logic        out_valid_q,
  output logic [2:0]  out_chain,
  output logic [3:0]  out_symbol,
  output logic [6:0]  out_prb,
  output logic [3:0]  out_tone,
  output logic        out_slot,
  output logic [15:0] out_y_i,
  output logic [15:0] out_y_q
);

  // ============================================================
  // Arithmetic sizes
  // ============================================================

  // Six 12x12 products per part, radix-4 Booth, six rows each,
  // plus one row for the inversion bits of the top digits
  localparam int WIDTH      = 27;
  localparam int PRODUCTS   = 6;
  localparam int DIGITS     = 6;
  localparam int PP_ROWS    = PRODUCTS * DIGITS + 1;
  // Rows of the s3 register, padded with zero rows to whole groups of
  // three, so that the first level of s4 passes none of them through and
  // no other net name stands for a whole stage register. Each of the last
  // groups gets one zero row (source_row).
  localparam int S3_ROWS    = 3 * ((PP_ROWS + 2) / 3);
  localparam int S3_PADS    = S3_ROWS - PP_ROWS;
  localparam int S4_LEVELS  = 5;
  localparam int S4_ROWS    = tree_rows(S3_ROWS, S4_LEVELS);
  localparam int S5_LEVELS  = tree_levels(S4_ROWS);
  localparam int SUM_LEVELS = $clog2(WIDTH);

  // Difference of y and a correction of at most 17 bits
  localparam int DIFF_WIDTH  = 18;
  localparam int DIFF_LEVELS = $clog2(DIFF_WIDTH + 1);
  localparam int HALF        = (WIDTH + 1) / 2;

  function automatic int tree_rows(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + (count % 3);
    end
    return count;
  endfunction

  // Partial product row held in row r of the s3 register, -1 for a zero row
  function automatic int source_row(input int r);
    int group;
    int first_padded;
    group        = r / 3;
    first_padded = S3_ROWS / 3 - S3_PADS;
    if (group < first_padded) begin
      return r;
    end else if (r % 3 == 2) begin
      return -1;
    end else begin
      return 3 * first_padded + 2 * (group - first_padded) + r % 3;
    end
  endfunction

  function automatic int tree_levels(input int rows);
    int count;
    int levels;
    count  = rows;
    levels = 0;
    while (count > 2) begin
      count  = (count / 3) * 2 + (count % 3);
      levels = levels + 1;
    end
    return levels;
  endfunction

  // Booth digit of a basis value
  function automatic logic [2:0] booth_digit(input logic [11:0] basis, input int index);
    logic [12:0] padded;
    padded = {basis, 1'b0};
    return padded[2 * index +: 3];
  endfunction

  function automatic logic booth_one(input logic [2:0] digit);
    return digit[1] ^ digit[0];
  endfunction

  function automatic logic booth_two(input logic [2:0] digit);
    return (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
  endfunction

  function automatic logic booth_invert(input logic [2:0] digit, input logic negate);
    return digit[2] ^ negate;
  endfunction

  // Booth row without its inversion bit
  function automatic logic [WIDTH-1:0] booth_row(
    input logic        one,
    input logic        two,
    input logic        invert,
    input logic [11:0] weight
  );
    logic [WIDTH-1:0] single;
    logic [WIDTH-1:0] magnitude;
    single    = {{(WIDTH - 12){weight[11]}}, weight};
    magnitude = ({WIDTH{one}} & single) | ({WIDTH{two}} & (single << 1));
    return magnitude ^ {WIDTH{invert}};
  endfunction

  function automatic logic [WIDTH-1:0] csa_sum(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] csa_carry(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // One-hot select of a four-way right shift, sign filled
  function automatic logic [WIDTH:0] select_shift(
    input logic [WIDTH:0] value,
    input logic [3:0]     select,
    input int             step
  );
    logic [WIDTH:0] result;
    result = '0;
    for (int amount = 0; amount < 4; amount++) begin
      result = result | ((WIDTH + 1)'(signed'(value) >>> (step * amount)) & {(WIDTH + 1){select[amount]}});
    end
    return result;
  endfunction

  // ============================================================
  // Stage 1: boundary input register
  // ============================================================

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_chain   <= in_chain;
    s1_symbol  <= in_symbol;
    s1_prb     <= in_prb;
    s1_tone    <= in_tone;
    s1_slot    <= in_slot;
    s1_y_i     <= in_y_i;
    s1_y_q     <= in_y_q;
    s1_basis_i <= in_basis_i;
    s1_basis_q <= in_basis_q;
  end

  // ============================================================
  // Stage 2: bank switch and weight read
  // ============================================================

  logic        s2_slot_seen;
  logic        s2_last_slot;
  logic        s2_active_bank;
  logic        s2_standby_ready;
  logic        s2_weights_on;
  logic        s2_read_valid;
  logic [10:0] s2_read_addr;

  logic        bank_switch;
  logic        read_bank;
  logic [10:0] read_addr;
  logic        read_needed;
  logic        element_enable;

  assign s1_slot_toggle = s1_valid & s2_slot_seen & (s1_slot ^ s2_last_slot);

  // A solve that ends in the toggle's cycle is switched in, because slot
  // control abandons only a busy solve. A solve starting in the same
  // cycle is about to rewrite the standby bank, so that bank is not
  // switched in.
  assign bank_switch = s1_slot_toggle & (s2_standby_ready | solve_done) & ~solve_start;

  assign read_bank      = s2_active_bank ^ bank_switch;
  assign read_addr      = {read_bank, s1_chain, s1_prb};
  assign read_needed    = s1_valid & (~s2_read_valid | (read_addr != s2_read_addr));
  assign element_enable = apply_enable & (s2_weights_on | bank_switch);

  // Slot tracking
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s2_slot_seen <= 1'b0;
    end else if (s1_valid) begin
      s2_slot_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_last_slot <= s1_slot;
    end
  end

  // Bank state
  // Only the standby bank can become ready, because the bank switched
  // to has its mark cleared and no solve writes the active bank.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s2_active_bank   <= 1'b0;
      s2_standby_ready <= 1'b0;
      s2_weights_on    <= 1'b0;
    end else begin
      if (bank_switch) begin
        s2_active_bank <= ~s2_active_bank;
        s2_weights_on  <= 1'b1;
      end
      if (bank_switch || solve_start) begin
        s2_standby_ready <= 1'b0;
      end else if (solve_done) begin
        s2_standby_ready <= 1'b1;
      end
    end
  end

  assign active_bank = s2_active_bank;

  // Last address read
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s2_read_valid <= 1'b0;
    end else if (read_needed) begin
      s2_read_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_needed) begin
      s2_read_addr <= read_addr;
    end
  end

  // Macro port, apply reads first
  assign wgt_ce       = read_needed | wgt_wr_req;
  assign wgt_we       = wgt_wr_req & ~read_needed;
  assign wgt_addr     = read_needed ? read_addr : wgt_wr_addr;
  assign wgt_wdata    = wgt_wr_data;
  assign wgt_wr_grant = wgt_we;

  // Element during the read
  logic        s2_valid;
  logic [2:0]  s2_chain;
  logic [3:0]  s2_symbol;
  logic [6:0]  s2_prb;
  logic [3:0]  s2_tone;
  logic        s2_slot;
  logic [15:0] s2_y_i;
  logic [15:0] s2_y_q;
  logic [35:0] s2_basis_i;
  logic [35:0] s2_basis_q;
  logic        s2_enable;
  logic        s2_read_issued;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_chain       <= s1_chain;
    s2_symbol      <= s1_symbol;
    s2_prb         <= s1_prb;
    s2_tone        <= s1_tone;
    s2_slot        <= s1_slot;
    s2_y_i         <= s1_y_i;
    s2_y_q         <= s1_y_q;
    s2_basis_i     <= s1_basis_i;
    s2_basis_q     <= s1_basis_q;
    s2_enable      <= element_enable;
    s2_read_issued <= read_needed;
  end

  // ============================================================
  // Stage 3: weight register, Booth digits and partial products
  // ============================================================

  // The macro holds its output for one cycle only, so the word is taken
  // in the cycle after the read and kept until the next read.
  logic        s3_valid;
  logic [2:0]  s3_chain;
  logic [3:0]  s3_symbol;
  logic [6:0]  s3_prb;
  logic [3:0]  s3_tone;
  logic        s3_slot;
  logic [15:0] s3_y_i;
  logic [15:0] s3_y_q;
  logic        s3_enable;
  logic [75:0] s3_weight;
  logic [1:0]  unused_weight_bits;

  // Partial product rows per part
  logic [1:0][S3_ROWS-1:0][WIDTH-1:0] s3_products;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_chain  <= s2_chain;
    s3_symbol <= s2_symbol;
    s3_prb    <= s2_prb;
    s3_tone   <= s2_tone;
    s3_slot   <= s2_slot;
    s3_y_i    <= s2_y_i;
    s3_y_q    <= s2_y_q;
    s3_enable <= s2_enable;
  end

  // Bits 77:76 of the word are zero
  assign unused_weight_bits = wgt_rdata[77:76];

  always_ff @(posedge clk) begin
    if (s2_read_issued) begin
      s3_weight <= wgt_rdata[75:0];
    end
  end

  // Weight of the element in stage 2: the word just read, or the one kept
  logic [75:0] weight;

  assign weight = s2_read_issued ? wgt_rdata[75:0] : s3_weight;

  // Booth encoding and partial products
  // A disabled element gets a zero basis, so its correction is zero. The
  // rows are selected in this stage, so that the stage holds the Booth
  // recoding and the selection, and stage 4 the carry-save levels.
  logic [35:0] enabled_basis_i;
  logic [35:0] enabled_basis_q;

  assign enabled_basis_i = s2_basis_i & {36{s2_enable}};
  assign enabled_basis_q = s2_basis_q & {36{s2_enable}};

  for (genvar part = 0; part < 2; part++) begin : g_s3_part
    // Products of each part
    //   in-phase:   b_ki * m_ki  and  -(b_kq * m_kq)
    //   quadrature: b_ki * m_kq  and  b_kq * m_ki
    // The inversion bit of digit j sits at bit 2j of row j+1, which is
    // zero there. Those of the top digits are counted into one row.
    logic [WIDTH-1:0] products [PP_ROWS];

    for (genvar product = 0; product < PRODUCTS; product++) begin : g_product
      localparam int REGRESSOR  = product / 2;
      localparam bit Q_BASIS    = (product % 2) == 1;
      localparam bit NEGATE     = (part == 0) && Q_BASIS;
      localparam int BASIS_LSB  = 12 * REGRESSOR;
      localparam bit Q_WEIGHT   = (part == 0) ? Q_BASIS : !Q_BASIS;
      localparam int WEIGHT_LSB = 24 * REGRESSOR + (Q_WEIGHT ? 12 : 0);

      logic [11:0] basis;

      if (Q_BASIS) begin : g_quadrature
        assign basis = enabled_basis_q[BASIS_LSB +: 12];
      end else begin : g_in_phase
        assign basis = enabled_basis_i[BASIS_LSB +: 12];
      end

      for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic             one;
        logic             two;
        logic             invert;
        logic [WIDTH-1:0] row;
        assign one    = booth_one(booth_digit(basis, digit));
        assign two    = booth_two(booth_digit(basis, digit));
        assign invert = booth_invert(booth_digit(basis, digit), NEGATE);
        assign row    = booth_row(one, two, invert, weight[WEIGHT_LSB +: 12]) << (2 * digit);
        if (digit == 0) begin : g_first
          assign products[DIGITS * product + digit] = row;
        end else begin : g_next
          assign products[DIGITS * product + digit] = row | (WIDTH'(g_digit[digit - 1].invert) << (2 * digit - 2));
        end
      end
    end

    // Inversion bits of the top digits
    localparam bit NEGATE_Q = part == 0;

    logic [2:0] top_inverts;

    assign top_inverts = 3'(enabled_basis_i[11])
                       + 3'(enabled_basis_q[11] ^ NEGATE_Q)
                       + 3'(enabled_basis_i[23])
                       + 3'(enabled_basis_q[23] ^ NEGATE_Q)
                       + 3'(enabled_basis_i[35])
                       + 3'(enabled_basis_q[35] ^ NEGATE_Q);

    assign products[PP_ROWS - 1] = WIDTH'(top_inverts) << (2 * DIGITS - 2);

    for (genvar row = 0; row < S3_ROWS; row++) begin : g_row
      localparam int SOURCE = source_row(row);
      if (SOURCE < 0) begin : g_zero
        assign s3_products[part][row] = '0;
      end else begin : g_held
        always_ff @(posedge clk) begin
          s3_products[part][row] <= products[SOURCE];
        end
      end
    end
  end

  // Shift controls
  // The exponent is known here, so the shift of stage 6 is decoded into
  // two one-hot selects (amounts 0 to 3 and 0 to 12 in steps of 4). A
  // disabled element shifts by zero, so an unwritten word has no effect.
  logic [3:0] shift;

  assign shift = ~s3_weight[75:72] & {4{s3_enable}};

  // ============================================================
  // Stage 4: first compression levels
  // ============================================================

  logic [1:0][S4_ROWS-1:0][WIDTH-1:0] compressed;

  for (genvar part = 0; part < 2; part++) begin : g_s4_part

    // Carry-save levels
    // The first level reads the stage registers directly, so that no other
    // net name stands for them in the netlist.
    for (genvar level = 0; level < S4_LEVELS; level++) begin : g_level
      localparam int COUNT  = tree_rows(S3_ROWS, level);
      localparam int GROUPS = COUNT / 3;
      logic [WIDTH-1:0] next [tree_rows(S3_ROWS, level + 1)];
      if (level == 0) begin : g_first
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          assign next[2 * group]     = csa_sum(s3_products[part][3 * group], s3_products[part][3 * group + 1], s3_products[part][3 * group + 2]);
          assign next[2 * group + 1] = csa_carry(s3_products[part][3 * group], s3_products[part][3 * group + 1], s3_products[part][3 * group + 2]);
        end
      end else begin : g_later
        logic [WIDTH-1:0] rows [COUNT];
        assign rows = g_level[level - 1].next;
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          assign next[2 * group]     = csa_sum(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
          assign next[2 * group + 1] = csa_carry(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
        end
        for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
          assign next[row - GROUPS] = rows[row];
        end
      end
    end

    for (genvar row = 0; row < S4_ROWS; row++) begin : g_output
      assign compressed[part][row] = g_level[S4_LEVELS - 1].next[row];
    end
  end

  logic             s4_valid;
  logic [2:0]       s4_chain;
  logic [3:0]       s4_symbol;
  logic [6:0]       s4_prb;
  logic [3:0]       s4_tone;
  logic             s4_slot;
  logic [15:0]      s4_y_i;
  logic [15:0]      s4_y_q;
  logic [3:0]       s4_shift_fine;
  logic [3:0]       s4_shift_coarse;
  logic [1:0][S4_ROWS-1:0][WIDTH-1:0] s4_rows;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_chain        <= s3_chain;
    s4_symbol       <= s3_symbol;
    s4_prb          <= s3_prb;
    s4_tone         <= s3_tone;
    s4_slot         <= s3_slot;
    s4_y_i          <= s3_y_i;
    s4_y_q          <= s3_y_q;
    s4_shift_fine   <= 4'b0001 << shift[1:0];
    s4_shift_coarse <= 4'b0001 << shift[3:2];
    s4_rows         <= compressed;
  end

  // ============================================================
  // Stage 5: remaining compression and carry-propagate add
  // ============================================================

  logic [WIDTH-1:0] addend [2][2];
  logic [WIDTH-1:0] total  [2];

  // The first level reads the stage registers directly, so that no other
  // net name stands for them in the netlist.
  for (genvar part = 0; part < 2; part++) begin : g_s5_part
    for (genvar level = 0; level < S5_LEVELS; level++) begin : g_level
      localparam int COUNT  = tree_rows(S4_ROWS, level);
      localparam int GROUPS = COUNT / 3;
      logic [WIDTH-1:0] next [tree_rows(S4_ROWS, level + 1)];
      if (level == 0) begin : g_first
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          assign next[2 * group]     = csa_sum(s4_rows[part][3 * group], s4_rows[part][3 * group + 1], s4_rows[part][3 * group + 2]);
          assign next[2 * group + 1] = csa_carry(s4_rows[part][3 * group], s4_rows[part][3 * group + 1], s4_rows[part][3 * group + 2]);
        end
        for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
          assign next[row - GROUPS] = s4_rows[part][row];
        end
      end else begin : g_later
        logic [WIDTH-1:0] rows [COUNT];
        assign rows = g_level[level - 1].next;
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          assign next[2 * group]     = csa_sum(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
          assign next[2 * group + 1] = csa_carry(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
        end
        for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
          assign next[row - GROUPS] = rows[row];
        end
      end
    end

    assign addend[part] = g_level[S5_LEVELS - 1].next;

    // Kogge-Stone carries
    // The level nets are kept so that technology mapping cannot fold the
    // prefix tree back into a ripple chain.
    (* keep *) logic [WIDTH-1:0] carry_generate  [SUM_LEVELS + 1];
    (* keep *) logic [WIDTH-1:0] carry_propagate [SUM_LEVELS];

    assign carry_generate[0]  = addend[part][0] & addend[part][1];
    assign carry_propagate[0] = addend[part][0] ^ addend[part][1];

    for (genvar level = 0; level < SUM_LEVELS; level++) begin : g_prefix
      localparam int DISTANCE = 1 << level;
      for (genvar position = 0; position < WIDTH; position++) begin : g_bit
        if (position >= DISTANCE) begin : g_combine
          assign carry_generate[level + 1][position] = carry_generate[level][position] | (carry_propagate[level][position] & carry_generate[level][position - DISTANCE]);
          if (level + 1 < SUM_LEVELS) begin : g_propagate
            assign carry_propagate[level + 1][position] = carry_propagate[level][position] & carry_propagate[level][position - DISTANCE];
          end
        end else begin : g_pass
          assign carry_generate[level + 1][position] = carry_generate[level][position];
          if (level + 1 < SUM_LEVELS) begin : g_propagate
            assign carry_propagate[level + 1][position] = carry_propagate[level][position];
          end
        end
      end
    end

    assign total[part] = carry_propagate[0] ^ {carry_generate[SUM_LEVELS][WIDTH-2:0], 1'b0};
  end

  logic             s5_valid;
  logic [2:0]       s5_chain;
  logic [3:0]       s5_symbol;
  logic [6:0]       s5_prb;
  logic [3:0]       s5_tone;
  logic             s5_slot;
  logic [15:0]      s5_y_i;
  logic [15:0]      s5_y_q;
  logic [3:0][3:0]  s5_shift_fine;
  logic [3:0][3:0]  s5_shift_coarse;
  logic [WIDTH-1:0] s5_sum_i;
  logic [WIDTH-1:0] s5_sum_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_chain  <= s4_chain;
    s5_symbol <= s4_symbol;
    s5_prb    <= s4_prb;
    s5_tone   <= s4_tone;
    s5_slot   <= s4_slot;
    s5_y_i    <= s4_y_i;
    s5_y_q    <= s4_y_q;
    s5_sum_i  <= total[0];
    s5_sum_q  <= total[1];
  end

  // Shift select copies
  // One copy per half of each shifter, so that a register drives 14
  // bits. Kept, because synthesis would merge equal registers.
  for (genvar copy = 0; copy < 4; copy++) begin : g_s5_shift
    (* keep *)
    always_ff @(posedge clk) begin
      s5_shift_fine[copy]   <= s4_shift_fine;
      s5_shift_coarse[copy] <= s4_shift_coarse;
    end
  end

  // ============================================================
  // Stage 6: exponent shift, rounding, subtraction, saturation
  // ============================================================

  // (P + 2^(s-1)) >> s equals (P >> s) plus bit s-1 of P. The sum is
  // shifted with a zero below it, so that bit lands at position 0 and
  // enters the subtraction as a borrow: y - (P >> s) - r = y + ~(P >> s) + ~r.
  // A shifted sum outside 17 bits always saturates, so the difference is
  // formed on 18 bits only.
  logic [1:0][WIDTH-1:0] sum_of_part;
  logic [1:0][15:0]      y_of_part;
  logic [1:0][15:0]      corrected;

  assign sum_of_part[0] = s5_sum_i;
  assign sum_of_part[1] = s5_sum_q;
  assign y_of_part[0]   = s5_y_i;
  assign y_of_part[1]   = s5_y_q;

  for (genvar part = 0; part < 2; part++) begin : g_s6_part
    logic [WIDTH:0]        fine;
    logic [WIDTH:0]        shifted;
    logic                  round_bit;
    logic                  overflow;
    logic [DIFF_WIDTH:0]   minuend;
    logic [DIFF_WIDTH:0]   subtrahend;
    logic [DIFF_WIDTH-1:0] difference;
    logic                  negative;
    logic                  in_range;

    logic [WIDTH:0]        fine_low;
    logic [WIDTH:0]        fine_high;
    logic [WIDTH:0]        shifted_low;
    logic [WIDTH:0]        shifted_high;

    assign fine_low     = select_shift({sum_of_part[part], 1'b0}, s5_shift_fine[2 * part], 1);
    assign fine_high    = select_shift({sum_of_part[part], 1'b0}, s5_shift_fine[2 * part + 1], 1);
    assign fine         = {fine_high[WIDTH:HALF], fine_low[HALF-1:0]};
    assign shifted_low  = select_shift(fine, s5_shift_coarse[2 * part], 4);
    assign shifted_high = select_shift(fine, s5_shift_coarse[2 * part + 1], 4);
    assign shifted      = {shifted_high[WIDTH:HALF], shifted_low[HALF-1:0]};
    assign round_bit = shifted[0];
    assign overflow     = shifted[WIDTH:17] != {(WIDTH - 16){shifted[WIDTH]}};

    // Carry-in joins as an extra low bit
    assign minuend    = {{(DIFF_WIDTH - 16){y_of_part[part][15]}}, y_of_part[part], ~round_bit};
    assign subtrahend = {~shifted[DIFF_WIDTH:1], ~round_bit};

    // Kogge-Stone carries, level nets kept as in stage 5
    (* keep *) logic [DIFF_WIDTH:0] carry_generate  [DIFF_LEVELS + 1];
    (* keep *) logic [DIFF_WIDTH:0] carry_propagate [DIFF_LEVELS];

    assign carry_generate[0]  = minuend & subtrahend;
    assign carry_propagate[0] = minuend ^ subtrahend;

    for (genvar level = 0; level < DIFF_LEVELS; level++) begin : g_prefix
      localparam int DISTANCE = 1 << level;
      for (genvar position = 0; position <= DIFF_WIDTH; position++) begin : g_bit
        if (position >= DISTANCE) begin : g_combine
          assign carry_generate[level + 1][position] = carry_generate[level][position] | (carry_propagate[level][position] & carry_generate[level][position - DISTANCE]);
          if (level + 1 < DIFF_LEVELS) begin : g_propagate
            assign carry_propagate[level + 1][position] = carry_propagate[level][position] & carry_propagate[level][position - DISTANCE];
          end
        end else begin : g_pass
          assign carry_generate[level + 1][position] = carry_generate[level][position];
          if (level + 1 < DIFF_LEVELS) begin : g_propagate
            assign carry_propagate[level + 1][position] = carry_propagate[level][position];
          end
        end
      end
    end

    assign difference = carry_propagate[0][DIFF_WIDTH:1] ^ carry_generate[DIFF_LEVELS][DIFF_WIDTH-1:0];

    // Saturation
    assign negative = overflow ? ~shifted[WIDTH] : difference[DIFF_WIDTH-1];
    assign in_range = ~overflow & (difference[DIFF_WIDTH-1:15] == {(DIFF_WIDTH - 15){difference[DIFF_WIDTH-1]}});

    assign corrected[part] = in_range ? difference[15:0] : {negative, {15{~negative}}};
  end

  logic        s6_valid;
  logic [2:0]  s6_chain;
  logic [3:0]  s6_symbol;
  logic [6:0]  s6_prb;
  logic [3:0]  s6_tone;
  logic        s6_slot;
  logic [15:0] s6_y_i;
  logic [15:0] s6_y_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_chain  <= s5_chain;
    s6_symbol <= s5_symbol;
    s6_prb    <= s5_prb;
    s6_tone   <= s5_tone;
    s6_slot   <= s5_slot;
    s6_y_i    <= corrected[0];
    s6_y_q    <= corrected[1];
  end

  assign out_valid_q = s6_valid;
  assign out_chain   = s6_chain;
  assign out_symbol  = s6_symbol;
  assign out_prb     = s6_prb;
  assign out_tone    = s6_tone;
  assign out_slot    = s6_slot;
  assign out_y_i     = s6_y_i;
  assign out_y_q     = s6_y_q;

endmodule
