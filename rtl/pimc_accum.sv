// ============================================================
// pimc_accum.sv  Gram and cross-correlation accumulation
// ============================================================

module pimc_accum (
  input  logic          clk,
  input  logic          rst_sync_n,

  input  logic          s5_valid,
  input  logic [2:0]    s5_chain,
  input  logic [3:0]    s5_symbol,
  input  logic [6:0]    s5_prb,
  input  logic [3:0]    s5_tone,
  input  logic          s5_slot,
  input  logic [15:0]   s5_y_i,
  input  logic [15:0]   s5_y_q,
  input  logic [35:0]   s5_basis_i,
  input  logic [35:0]   s5_basis_q,
  input  logic [1:0]    s5_class,
  input  logic [1:0]    s5_replica_i,
  input  logic [1:0]    s5_replica_q,

  output logic [3:0]    acc_ce,
  output logic          acc_we,
  output logic [7:0]    acc_addr,
  output logic [255:0]  acc_wdata,
  input  logic [1023:0] acc_rdata,

  output logic          last_done,
  output logic          symbol13_seen,
  output logic          symbol12_seen,
  output logic          event_slot
);

  localparam int VALUES   = 10;
  localparam int ENTRIES  = 8;
  localparam int DIGITS   = 6;
  localparam int ROWS     = 2 * DIGITS + 1;

  // ============================================================
  // Regressors
  // ============================================================

  logic signed [11:0] x_i [4];
  logic signed [11:0] x_q [4];

  for (genvar k = 0; k < 3; k++) begin : g_basis
    assign x_i[k] = s5_basis_i[12*k +: 12];
    assign x_q[k] = s5_basis_q[12*k +: 12];
  end

  assign x_i[3] = {{10{s5_replica_i[1]}}, s5_replica_i};
  assign x_q[3] = {{10{s5_replica_q[1]}}, s5_replica_q};

  // ============================================================
  // Booth digits of every regressor part
  // ============================================================

  // Radix-4 digits of x_i[0..3] (parts 0 to 3) and x_q[0..3] (parts 4
  // to 7), each kept as one, two and its sign bit. The Gram factors are
  // chosen among the digits, so the recoding runs beside the chain decode.
  logic [DIGITS-1:0] part_one  [8];
  logic [DIGITS-1:0] part_two  [8];
  logic [DIGITS-1:0] part_sign [8];

  for (genvar r = 0; r < 8; r++) begin : g_recode
    logic [12:0] padded;

    if (r < 4) begin : g_real
      assign padded = {x_i[r], 1'b0};
    end else begin : g_imaginary
      assign padded = {x_q[r-4], 1'b0};
    end

    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
      assign part_one[r][i]  = padded[2*i+1] ^ padded[2*i];
      assign part_two[r][i]  = (padded[2*i+2] & ~padded[2*i+1] & ~padded[2*i]) | (~padded[2*i+2] & padded[2*i+1] & padded[2*i]);
      assign part_sign[r][i] = padded[2*i+2];
    end
  end

  // ============================================================
  // Gram pair of each chain
  // ============================================================

  // Chains 0 and 1 take two diagonal entries, the others the real and
  // imaginary part of one entry above the diagonal. Left factors are
  // given as regressor parts (0 to 3 real, 4 to 7 imaginary).
  logic [2:0] left_part  [4];
  logic [1:0] gram_j;
  logic [1:0] gram_k;
  logic [1:0] gram_b_index;
  logic       gram_diagonal;

  always_comb begin
    gram_diagonal = 1'b0;
    gram_b_index  = 2'd0;
    case (s5_chain)
      3'd0: begin
        gram_j        = 2'd0;
        gram_k        = 2'd0;
        gram_b_index  = 2'd1;
        gram_diagonal = 1'b1;
      end
      3'd1: begin
        gram_j        = 2'd2;
        gram_k        = 2'd2;
        gram_b_index  = 2'd3;
        gram_diagonal = 1'b1;
      end
      3'd2: begin
        gram_j = 2'd0;
        gram_k = 2'd1;
      end
      3'd3: begin
        gram_j = 2'd0;
        gram_k = 2'd2;
      end
      3'd4: begin
        gram_j = 2'd0;
        gram_k = 2'd3;
      end
      3'd5: begin
        gram_j = 2'd1;
        gram_k = 2'd2;
      end
      3'd6: begin
        gram_j = 2'd1;
        gram_k = 2'd3;
      end
      default: begin
        gram_j = 2'd2;
        gram_k = 2'd3;
      end
    endcase
  end

  assign left_part[0] = {1'b0, gram_j};
  assign left_part[1] = {1'b1, gram_j};
  assign left_part[2] = gram_diagonal ? {1'b0, gram_b_index} : {1'b0, gram_j};
  assign left_part[3] = gram_diagonal ? {1'b1, gram_b_index} : {1'b1, gram_j};

  logic signed [11:0] gram_right [4];

  assign gram_right[0] = x_i[gram_k];
  assign gram_right[1] = x_q[gram_k];
  assign gram_right[2] = gram_diagonal ? x_i[gram_b_index] : x_q[gram_k];
  assign gram_right[3] = gram_diagonal ? x_q[gram_b_index] : x_i[gram_k];

  // ============================================================
  // Stage 6: operands and Booth digits
  // ============================================================

  // Every entry keeps its own copy of the digits of its two factors, so
  // that one register drives one row of 17 or 13 bits. Odd cross entries
  // hold the copy inverted, because equal registers would be merged in
  // synthesis. The element is held twice for the same reason, true for
  // entries 0 to 2 and inverted for entries 3 to 5.
  logic               s6_valid;
  logic [2:0]         s6_chain;
  logic [3:0]         s6_symbol;
  logic [6:0]         s6_prb;
  logic [3:0]         s6_tone;
  logic               s6_slot;
  logic               s6_gated;
  logic               s6_gram_replica;
  logic               s6_gram_exact;
  logic               s6_gram_diagonal;
  logic signed [15:0] s6_y_i;
  logic signed [15:0] s6_y_q;
  logic [15:0]        s6_y_i_inverted;
  logic [15:0]        s6_y_q_inverted;
  logic signed [11:0] s6_gram_right [4];
  logic [1:0]         s6_replica_i;
  logic [1:0]         s6_replica_q;
  logic [DIGITS-1:0]  s6_one  [ENTRIES][2];
  logic [DIGITS-1:0]  s6_two  [ENTRIES][2];
  logic [DIGITS-1:0]  s6_sign [ENTRIES][2];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_chain         <= s5_chain;
    s6_symbol        <= s5_symbol;
    s6_prb           <= s5_prb;
    s6_tone          <= s5_tone;
    s6_slot          <= s5_slot;
    s6_gated         <= s5_class == 2'd0;
    s6_gram_replica  <= gram_k == 2'd3;
    s6_gram_exact    <= s5_chain == 3'd1;
    s6_gram_diagonal <= gram_diagonal;
    s6_y_i           <= s5_y_i;
    s6_y_q           <= s5_y_q;
    s6_y_i_inverted  <= ~s5_y_i;
    s6_y_q_inverted  <= ~s5_y_q;
    s6_replica_i     <= s5_replica_i;
    s6_replica_q     <= s5_replica_q;
  end

  for (genvar n = 0; n < 4; n++) begin : g_gram_operand
    always_ff @(posedge clk) begin
      s6_gram_right[n] <= gram_right[n];
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_digits
    for (genvar p = 0; p < 2; p++) begin : g_factor
      logic [DIGITS-1:0] one;
      logic [DIGITS-1:0] two;
      logic [DIGITS-1:0] sign;

      if (e < 6) begin : g_cross
        assign one  = part_one[4*p + e/2];
        assign two  = part_two[4*p + e/2];
        assign sign = part_sign[4*p + e/2];
      end else begin : g_gram
        assign one  = part_one[left_part[2*(e-6) + p]];
        assign two  = part_two[left_part[2*(e-6) + p]];
        assign sign = part_sign[left_part[2*(e-6) + p]];
      end

      if ((e < 6) && (e % 2 == 1)) begin : g_inverted
        always_ff @(posedge clk) begin
          s6_one[e][p]  <= ~one;
          s6_two[e][p]  <= ~two;
          s6_sign[e][p] <= ~sign;
        end
      end else begin : g_true
        always_ff @(posedge clk) begin
          s6_one[e][p]  <= one;
          s6_two[e][p]  <= two;
          s6_sign[e][p] <= sign;
        end
      end
    end
  end

  // ============================================================
  // Product pairs
  // ============================================================

  // Each entry is one product plus or minus another, plus half of its
  // rounding step. Entries 0 to 5 are c0 to c2 real and imaginary, 6 and
  // 7 are gram_a and gram_b. Rounding shifts are 12 for basis cross
  // terms, 8 for the replica cross term and basis Gram entries, 4 for
  // basis-replica entries and 0 for G33.
  logic signed [15:0] operand_first  [ENTRIES];
  logic signed [15:0] operand_second [ENTRIES];
  logic               negate_second  [ENTRIES];
  logic [24:0]        gram_half      [2];

  logic signed [15:0] element_i [2];
  logic signed [15:0] element_q [2];

  assign element_i[0] = s6_y_i;
  assign element_q[0] = s6_y_q;
  assign element_i[1] = ~s6_y_i_inverted;
  assign element_q[1] = ~s6_y_q_inverted;

  for (genvar j = 0; j < 3; j++) begin : g_cross_operands
    assign operand_first[2*j]    = element_i[(2*j) / 3];
    assign operand_second[2*j]   = element_q[(2*j) / 3];
    assign negate_second[2*j]    = 1'b0;
    assign operand_first[2*j+1]  = element_q[(2*j+1) / 3];
    assign operand_second[2*j+1] = element_i[(2*j+1) / 3];
    assign negate_second[2*j+1]  = 1'b1;
  end

  assign operand_first[6]  = 16'(s6_gram_right[0]);
  assign operand_second[6] = 16'(s6_gram_right[1]);
  assign negate_second[6]  = 1'b0;
  assign gram_half[0]      = s6_gram_replica ? 25'd8 : 25'd128;

  assign operand_first[7]  = 16'(s6_gram_right[2]);
  assign operand_second[7] = 16'(s6_gram_right[3]);
  assign negate_second[7]  = ~s6_gram_diagonal;
  assign gram_half[1]      = s6_gram_exact ? 25'd0 : gram_half[0];

  // Booth rows carry their sign bit inverted, and one constant per entry
  // stands in for the sign extension of all twelve rows.
  function automatic logic [28:0] extension(input int row_width);
    logic [28:0] total;
    total = '0;
    for (int digit = 0; digit < 2 * DIGITS; digit++) begin
      total = total - (29'd1 << (row_width - 1 + 2 * (digit % DIGITS)));
    end
    return total;
  endfunction

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // ============================================================
  // Stage 7: carry-save sums
  // ============================================================

  logic               s7_valid;
  logic [2:0]         s7_chain;
  logic [3:0]         s7_symbol;
  logic [6:0]         s7_prb;
  logic [3:0]         s7_tone;
  logic               s7_slot;
  logic               s7_gated;
  logic               s7_gram_replica;
  logic               s7_gram_exact;
  logic signed [16:0] rounded [VALUES];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    s7_chain        <= s6_chain;
    s7_symbol       <= s6_symbol;
    s7_prb          <= s6_prb;
    s7_tone         <= s6_tone;
    s7_slot         <= s6_slot;
    s7_gated        <= s6_gated;
    s7_gram_replica <= s6_gram_replica;
    s7_gram_exact   <= s6_gram_exact;
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int OPERAND = (e < 6) ? 16 : 12;
    localparam int ROW     = OPERAND + 1;
    localparam int SPAN    = (e < 6) ? 29 : 25;
    localparam bit INVERTED = (e < 6) && (e % 2 == 1);

    localparam logic [SPAN-1:0] EXTENSION = SPAN'(extension(ROW));

    logic [SPAN-1:0] rows [ROWS];
    logic [SPAN-1:0] s7_sum;
    logic [SPAN-1:0] s7_carry;
    logic [SPAN-1:0] total;

    // Booth digit rows
    for (genvar p = 0; p < 2; p++) begin : g_product
      logic [DIGITS-1:0] one;
      logic [DIGITS-1:0] two;
      logic [DIGITS-1:0] sign;

      assign one  = INVERTED ? ~s6_one[e][p] : s6_one[e][p];
      assign two  = INVERTED ? ~s6_two[e][p] : s6_two[e][p];
      assign sign = INVERTED ? ~s6_sign[e][p] : s6_sign[e][p];

      logic [ROW-1:0]    single;
      logic [ROW-1:0]    double;
      logic              negate;
      logic [DIGITS-1:0] minus;

      if (p == 0) begin : g_first
        assign single = {operand_first[e][OPERAND-1], operand_first[e][OPERAND-1:0]};
        assign double = {operand_first[e][OPERAND-1:0], 1'b0};
        assign negate = 1'b0;
      end else begin : g_second
        assign single = {operand_second[e][OPERAND-1], operand_second[e][OPERAND-1:0]};
        assign double = {operand_second[e][OPERAND-1:0], 1'b0};
        assign negate = negate_second[e];
      end

      for (genvar i = 0; i < DIGITS; i++) begin : g_digit
        logic [ROW-1:0] chosen;
        logic [ROW-1:0] flipped;

        assign minus[i] = sign[i] ^ negate;
        assign chosen   = one[i] ? single : (two[i] ? double : '0);
        assign flipped  = minus[i] ? ~chosen : chosen;

        // The +1 of the row below sits in the two free low bits
        if (i == 0) begin : g_lowest
          assign rows[DIGITS*p+i] = SPAN'({~flipped[ROW-1], flipped[ROW-2:0]});
        end else begin : g_upper
          assign rows[DIGITS*p+i] = SPAN'({~flipped[ROW-1], flipped[ROW-2:0], 1'b0, minus[i-1]}) << (2 * i - 2);
        end
      end
    end

    // The +1 of both top rows, weight 2^10 each, joins the rounding half
    // in the constant row. For the cross terms the half is 2^11, so the
    // three bits from 10 up hold 2 to 4.
    logic top_both;
    logic top_one;

    assign top_both = g_product[0].minus[DIGITS-1] & g_product[1].minus[DIGITS-1];
    assign top_one  = g_product[0].minus[DIGITS-1] ^ g_product[1].minus[DIGITS-1];

    if (e < 6) begin : g_cross_constant
      assign rows[2*DIGITS] = EXTENSION | SPAN'({top_both, ~top_both, top_one, 10'd0});
    end else begin : g_gram_constant
      assign rows[2*DIGITS] = EXTENSION | SPAN'(gram_half[e-6]) | SPAN'({top_both, top_one, 10'd0});
    end

    // 3:2 compressor levels
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int INPUTS = rows_after(level);
      localparam int GROUPS = INPUTS / 3;
      localparam int REST   = INPUTS % 3;

      logic [SPAN-1:0] source  [INPUTS];
      logic [SPAN-1:0] reduced [rows_after(level + 1)];

      for (genvar r = 0; r < INPUTS; r++) begin : g_source
        if (level == 0) begin : g_rows
          assign source[r] = rows[r];
        end else begin : g_previous
          assign source[r] = g_level[level-1].reduced[r];
        end
      end

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [SPAN-1:0] first;
        logic [SPAN-1:0] second;
        logic [SPAN-1:0] third;

        assign first          = source[3*g];
        assign second         = source[3*g+1];
        assign third          = source[3*g+2];
        assign reduced[2*g]   = first ^ second ^ third;
        assign reduced[2*g+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar r = 0; r < REST; r++) begin : g_pass
        assign reduced[2*GROUPS+r] = source[3*GROUPS+r];
      end
    end

    always_ff @(posedge clk) begin
      s7_sum   <= g_level[LEVELS-1].reduced[0];
      s7_carry <= g_level[LEVELS-1].reduced[1];
    end

    // Carry-propagate add and rounding shift
    assign total = s7_sum + s7_carry;

    if (e < 6) begin : g_cross_round
      assign rounded[e] = total[28:12];
    end else if (e == 6) begin : g_gram_a_round
      assign rounded[8] = s7_gram_replica ? total[20:4] : total[24:8];
    end else begin : g_gram_b_round
      assign rounded[9] = s7_gram_exact ? total[16:0] : (s7_gram_replica ? total[20:4] : total[24:8]);
    end
  end

  // Replica products are sign selections of the element
  logic signed [16:0] replica_ii;
  logic signed [16:0] replica_qq;
  logic signed [16:0] replica_iq;
  logic signed [16:0] replica_qi;
  logic signed [18:0] replica_re;
  logic signed [18:0] replica_im;
  logic signed [10:0] s7_replica_re;
  logic signed [10:0] s7_replica_im;

  assign replica_ii = s6_replica_i[0] ? (s6_replica_i[1] ? -17'(s6_y_i) : 17'(s6_y_i)) : 17'sd0;
  assign replica_qq = s6_replica_q[0] ? (s6_replica_q[1] ? -17'(s6_y_q) : 17'(s6_y_q)) : 17'sd0;
  assign replica_iq = s6_replica_i[0] ? (s6_replica_i[1] ? -17'(s6_y_q) : 17'(s6_y_q)) : 17'sd0;
  assign replica_qi = s6_replica_q[0] ? (s6_replica_q[1] ? -17'(s6_y_i) : 17'(s6_y_i)) : 17'sd0;
  assign replica_re = 19'(replica_ii) + 19'(replica_qq) + 19'sd128;
  assign replica_im = 19'(replica_iq) - 19'(replica_qi) + 19'sd128;

  always_ff @(posedge clk) begin
    s7_replica_re <= replica_re[18:8];
    s7_replica_im <= replica_im[18:8];
  end

  assign rounded[6] = 17'(s7_replica_re);
  assign rounded[7] = 17'(s7_replica_im);

  // ============================================================
  // Stage 8: rounded values
  // ============================================================

  // A gated element enters as zero. The restart select is held twice,
  // true for values 0 to 4 and inverted for values 5 to 9, so that each
  // copy drives about a hundred multiplexer inputs.
  logic               s8_valid;
  logic [2:0]         s8_chain;
  logic [3:0]         s8_symbol;
  logic [6:0]         s8_prb;
  logic [3:0]         s8_tone;
  logic               s8_slot;
  logic               s8_gated;
  logic               s8_restart;
  logic               s8_restart_inverted;
  logic signed [16:0] s8_value [VALUES];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
    end
  end

  always_ff @(posedge clk) begin
    s8_chain            <= s7_chain;
    s8_symbol           <= s7_symbol;
    s8_prb              <= s7_prb;
    s8_tone             <= s7_tone;
    s8_slot             <= s7_slot;
    s8_gated            <= s7_gated;
    s8_restart          <= s7_tone == 4'd0;
    s8_restart_inverted <= s7_tone != 4'd0;
  end

  for (genvar n = 0; n < VALUES; n++) begin : g_value
    always_ff @(posedge clk) begin
      s8_value[n] <= s7_gated ? 17'sd0 : rounded[n];
    end
  end

  // ============================================================
  // Stage 9: run sums
  // ============================================================

  // A run sum restarts at tone 0 and closes at tone 11. The restart
  // selects after the adder, so the adder inputs come straight from
  // registers.
  localparam logic [1:0] MODE_NONE  = 2'd0;
  localparam logic [1:0] MODE_WRITE = 2'd1;
  localparam logic [1:0] MODE_RMW   = 2'd2;

  logic signed [20:0] s9_run_sum [VALUES];
  logic [2:0]         s9_close_chain;
  logic [6:0]         s9_close_prb;
  logic [1:0]         s8_mode;
  logic               s8_close;
  logic               engine_free;
  logic               s9_write;
  logic               s9_read;
  logic               s10_write;
  logic               s10_read;
  logic               s11_write;
  logic               s12_write;

  for (genvar n = 0; n < VALUES; n++) begin : g_run
    logic               restart;
    logic signed [20:0] added;

    if (n < VALUES / 2) begin : g_true
      assign restart = s8_restart;
    end else begin : g_inverted
      assign restart = ~s8_restart_inverted;
    end

    assign added = s9_run_sum[n] + 21'(s8_value[n]);

    always_ff @(posedge clk) begin
      if (s8_valid) begin
        s9_run_sum[n] <= restart ? 21'(s8_value[n]) : added;
      end
    end
  end

  always_comb begin
    if (s8_symbol == 4'd0) begin
      s8_mode = MODE_WRITE;
    end else if ((s8_symbol <= 4'd12) && !s8_gated) begin
      s8_mode = MODE_RMW;
    end else begin
      s8_mode = MODE_NONE;
    end
  end

  // A run that closes while the previous one is still in its
  // read-modify-write is dropped. Only out-of-order elements cause this.
  assign engine_free = ~(s9_write | s10_write | s11_write);
  assign s8_close    = s8_valid & (s8_tone == 4'd11) & (s8_mode != MODE_NONE) & engine_free;

  always_ff @(posedge clk) begin
    if (s8_close) begin
      s9_close_chain <= s8_chain;
      s9_close_prb   <= s8_prb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s9_write   <= 1'b0;
      s9_read    <= 1'b0;
      s10_write  <= 1'b0;
      s10_read   <= 1'b0;
      s11_write  <= 1'b0;
      s12_write  <= 1'b0;
    end else begin
      s9_write   <= s8_close;
      s9_read    <= s8_close & (s8_mode == MODE_RMW);
      s10_write  <= s9_write;
      s10_read   <= s9_read;
      s11_write  <= s10_write;
      s12_write  <= s11_write;
    end
  end

  // ============================================================
  // Stage 10: closed run and macro select
  // ============================================================

  // The closed sum is taken from the run register in the cycle after
  // tone 11, before the next run's tone 0 overwrites it.
  logic signed [20:0] s10_close_sum [VALUES];
  logic [3:0]         s10_select;

  for (genvar n = 0; n < VALUES; n++) begin : g_close
    always_ff @(posedge clk) begin
      if (s9_write) begin
        s10_close_sum[n] <= s9_run_sum[n];
      end
    end
  end

  // One-hot macro select, all zero for a run that writes without reading
  for (genvar m = 0; m < 4; m++) begin : g_select
    always_ff @(posedge clk) begin
      s10_select[m] <= s9_read & (s9_close_chain[2:1] == 2'(m));
    end
  end

  // ============================================================
  // Stage 11: accumulator word capture
  // ============================================================

  // The macro holds its output for one cycle only
  logic [239:0]       read_word;
  logic signed [23:0] s11_word [VALUES];

  always_comb begin
    read_word = '0;
    for (int m = 0; m < 4; m++) begin
      read_word = read_word | (acc_rdata[256*m +: 240] & {240{s10_select[m]}});
    end
  end

  for (genvar n = 0; n < VALUES; n++) begin : g_capture
    always_ff @(posedge clk) begin
      if (s10_write) begin
        s11_word[n] <= read_word[24*n +: 24];
      end
    end
  end

  // ============================================================
  // Stage 12: word sums
  // ============================================================

  logic signed [24:0] word_total [VALUES];
  logic signed [24:0] s12_total  [VALUES];

  for (genvar n = 0; n < VALUES; n++) begin : g_total
    assign word_total[n] = 25'(s11_word[n]) + 25'(s10_close_sum[n]);

    always_ff @(posedge clk) begin
      if (s11_write) begin
        s12_total[n] <= word_total[n];
      end
    end
  end

  // ============================================================
  // Accumulator port
  // ============================================================

  for (genvar m = 0; m < 4; m++) begin : g_port
    assign acc_ce[m] = (s9_read | s12_write) & (s9_close_chain[2:1] == 2'(m));
  end

  assign acc_we   = s12_write;
  assign acc_addr = {s9_close_chain[0], s9_close_prb};

  // Saturation sits between the sum registers and the macro inputs, so
  // its select fanout stays off the adder stage.
  for (genvar n = 0; n < VALUES; n++) begin : g_wdata
    logic overflow;

    assign overflow = s12_total[n][24] != s12_total[n][23];

    assign acc_wdata[24*n +: 24] = overflow ? {s12_total[n][24], {23{~s12_total[n][24]}}} : s12_total[n][23:0];
  end

  assign acc_wdata[255:240] = 16'd0;

  // ============================================================
  // Solve events
  // ============================================================

  // Events leave with the write stage of their run, so the solve never
  // starts before the last symbol-12 word is written.
  logic [3:0] s9_event;
  logic [3:0] s10_event;
  logic [3:0] s11_event;
  logic [3:0] s12_event;
  logic       s8_last;
  logic       s8_symbol12;
  logic       s8_symbol13;

  assign s8_last     = (s8_symbol == 4'd12) & (s8_chain == 3'd7) & (s8_prb == 7'd105) & (s8_tone == 4'd11);
  assign s8_symbol12 = s8_symbol == 4'd12;
  assign s8_symbol13 = s8_symbol == 4'd13;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s9_event   <= 4'd0;
      s10_event  <= 4'd0;
      s11_event  <= 4'd0;
      s12_event  <= 4'd0;
    end else begin
      s9_event   <= {s8_valid & s8_symbol12, s8_slot, s8_valid & s8_symbol13, s8_valid & s8_last};
      s10_event  <= s9_event;
      s11_event  <= s10_event;
      s12_event  <= s11_event;
    end
  end

  assign last_done     = s12_event[0];
  assign symbol13_seen = s12_event[1];
  assign event_slot    = s12_event[2];
  assign symbol12_seen = s12_event[3];

endmodule
