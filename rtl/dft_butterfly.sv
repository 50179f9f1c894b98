// Radix 1 to 5 butterfly

module dft_butterfly #(
  parameter int W = 16,
  parameter int MAX_RADIX = 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [2:0]          radix,
  input  logic [1:0]          shift,
  input  logic signed [W-1:0] z_re [0:4],
  input  logic signed [W-1:0] z_im [0:4],
  output logic                out_valid,
  output logic signed [W-1:0] y_re [0:4],
  output logic signed [W-1:0] y_im [0:4],
  output logic                sat
);

  // The inputs are read only in the in_valid cycle. Results come LATENCY
  // cycles later and hold until the third cycle after the next in_valid.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = dft_pkg::BUTTERFLY_LATENCY;
  /* verilator lint_on UNUSEDPARAM */

  // Sums of up to five inputs need W + 3 bits, and the rotated outputs of
  // radix 3 and 5 stay below 2^(W + 17) in magnitude.
  localparam int SUM_W = W + 3;
  localparam int WIDE_W = W + 18;
  localparam int TERMS = 9;
  localparam int ROUNDS = 4;

  localparam logic signed [W-1:0] MAX_VALUE = {1'b0, {(W - 1){1'b1}}};
  localparam logic signed [W-1:0] MIN_VALUE = {1'b1, {(W - 1){1'b0}}};

  typedef logic [WIDE_W-1:0] wide_t;
  typedef logic [1:0][WIDE_W-1:0] pair_t;
  typedef logic [TERMS-1:0][WIDE_W-1:0] terms_t;

  // Saturate to W bits
  function automatic logic signed [W-1:0] clamp(input logic signed [SUM_W-1:0] value);
    if (value > SUM_W'(MAX_VALUE)) begin
      return MAX_VALUE;
    end else if (value < SUM_W'(MIN_VALUE)) begin
      return MIN_VALUE;
    end
    return value[W-1:0];
  endfunction

  function automatic logic clamps(input logic signed [SUM_W-1:0] value);
    return (value > SUM_W'(MAX_VALUE)) || (value < SUM_W'(MIN_VALUE));
  endfunction

  // Scale a pre-added value by a power of two
  function automatic wide_t scaled(input logic signed [SUM_W-1:0] value, input int power);
    wide_t extended;
    extended = WIDE_W'(value);
    return extended << power;
  endfunction

  // Scale and invert
  // The inverse is the negated term less 2^power, which the tree's constant
  // term puts back.
  function automatic wide_t inverted(input logic signed [SUM_W-1:0] value, input int power);
    wide_t extended;
    extended = ~WIDE_W'(value);
    return extended << power;
  endfunction

  // Add three vectors without carry propagation
  function automatic pair_t add3(input wide_t a, input wide_t b, input wide_t c, input logic carry_in);
    pair_t result;
    result[0] = a ^ b ^ c;
    result[1] = {(a[WIDE_W-2:0] & b[WIDE_W-2:0]) | (a[WIDE_W-2:0] & c[WIDE_W-2:0])
                 | (b[WIDE_W-2:0] & c[WIDE_W-2:0]), carry_in};
    return result;
  endfunction

  // Reduce the first count terms to a sum and a carry vector
  function automatic pair_t compress(input terms_t terms, input int count);
    terms_t level;
    terms_t next;
    pair_t  part;
    int     live;
    level = terms;
    live = count;
    for (int round = 0; round < ROUNDS; round++) begin
      next = level;
      if (live > 2) begin
        for (int group = 0; group < TERMS / 3; group++) begin
          if (group < live / 3) begin
            part = add3(level[3 * group], level[3 * group + 1], level[3 * group + 2], 1'b0);
            next[2 * group] = part[0];
            next[2 * group + 1] = part[1];
          end
        end
        for (int rest = 0; rest < 2; rest++) begin
          if (rest < live % 3) begin
            next[2 * (live / 3) + rest] = level[3 * (live / 3) + rest];
          end
        end
        live = 2 * (live / 3) + live % 3;
      end
      level = next;
    end
    return {level[1], level[0]};
  endfunction

  // Add two pairs, or subtract the second
  // Both carry vectors have a free low bit, which takes the +2 of the
  // negated pair.
  function automatic pair_t combine(input pair_t left, input pair_t right, input logic negate);
    pair_t first;
    wide_t right_sum;
    wide_t right_carry;
    right_sum = negate ? ~right[0] : right[0];
    right_carry = negate ? ~right[1] : right[1];
    first = add3(left[0], left[1], right_sum, negate);
    return add3(first[0], first[1], right_carry, negate);
  endfunction

  // Decode radix
  logic is2;
  logic is3;
  logic is4;
  logic is5;
  logic use1;
  logic use2;
  logic use3;
  logic use4;

  assign is2 = (radix == 3'd2);
  assign is3 = (MAX_RADIX >= 3) && (radix == 3'd3);
  assign is4 = (MAX_RADIX >= 4) && (radix == 3'd4);
  assign is5 = (MAX_RADIX >= 5) && (radix == 3'd5);
  assign use1 = is2 | is3 | is4 | is5;
  assign use2 = is3 | is4 | is5;
  assign use3 = is4 | is5;
  assign use4 = is5;

  // Add the rounding offset to z0
  // Every output takes z0 with weight +1, so the offset 2^(shift - 1) of
  // the final rounding is added here once.
  logic signed [SUM_W-1:0] offset;

  assign offset = (shift == 2'd0) ? '0 : SUM_W'(1) <<< (shift - 2'd1);

  // Pre-add both halves
  // Part 0 builds the real outputs, part 1 the imaginary outputs. The terms
  // that enter through j carry the other part negated, which the pre-adders
  // give for free by swapping their operands.
  logic signed [SUM_W-1:0] pre_head_sum [2];
  logic signed [SUM_W-1:0] pre_head_diff [2];
  logic signed [SUM_W-1:0] pre_outer_sum [2];
  logic signed [SUM_W-1:0] pre_pair_diff [2];
  /* verilator lint_off UNUSEDSIGNAL */
  // Unread when MAX_RADIX is below 5
  logic signed [SUM_W-1:0] pre_outer_diff [2];
  logic signed [SUM_W-1:0] pre_cross_sum [2];
  logic signed [SUM_W-1:0] pre_inner_diff [2];
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic signed [SUM_W-1:0] x0;
      logic signed [SUM_W-1:0] x1;
      logic signed [SUM_W-1:0] x2;
      logic signed [SUM_W-1:0] x3;
      logic signed [SUM_W-1:0] x4;
      logic signed [SUM_W-1:0] v1;
      logic signed [SUM_W-1:0] v2;
      logic signed [SUM_W-1:0] v3;
      logic signed [SUM_W-1:0] v4;
      logic signed [SUM_W-1:0] partner;
      logic signed [SUM_W-1:0] turned_partner;
      logic signed [SUM_W-1:0] head_term;
      logic signed [SUM_W-1:0] pair_sum;
      logic signed [SUM_W-1:0] inner_sum;
      logic signed [SUM_W-1:0] pair_turn;
      logic signed [SUM_W-1:0] inner_turn;
      logic signed [SUM_W-1:0] e0;

      // Mask unused inputs
      x0 = SUM_W'((part == 0) ? z_re[0] : z_im[0]);
      x1 = use1 ? SUM_W'((part == 0) ? z_re[1] : z_im[1]) : '0;
      x2 = use2 ? SUM_W'((part == 0) ? z_re[2] : z_im[2]) : '0;
      x3 = use3 ? SUM_W'((part == 0) ? z_re[3] : z_im[3]) : '0;
      x4 = use4 ? SUM_W'((part == 0) ? z_re[4] : z_im[4]) : '0;
      v1 = use1 ? SUM_W'((part == 0) ? z_im[1] : z_re[1]) : '0;
      v2 = use2 ? SUM_W'((part == 0) ? z_im[2] : z_re[2]) : '0;
      v3 = use3 ? SUM_W'((part == 0) ? z_im[3] : z_re[3]) : '0;
      v4 = use4 ? SUM_W'((part == 0) ? z_im[4] : z_re[4]) : '0;
      e0 = x0 + offset;

      // Pair the inputs by radix
      // The first pair is (z1, z4) at radix 5, (z1, z3) at radix 4 and
      // (z1, z2) at radix 3. Radix 4 adds z2 to z0 instead.
      if (is5) begin
        partner = x4;
        turned_partner = v4;
      end else if (is4) begin
        partner = x3;
        turned_partner = v3;
      end else begin
        partner = x2;
        turned_partner = v2;
      end
      head_term = is4 ? x2 : '0;
      pair_sum = x1 + partner;
      inner_sum = is5 ? x2 + x3 : '0;
      if (part == 0) begin
        pair_turn = turned_partner - v1;
        inner_turn = is5 ? v3 - v2 : '0;
      end else begin
        pair_turn = v1 - turned_partner;
        inner_turn = is5 ? v2 - v3 : '0;
      end

      // Only radix 5 uses the cosine and the cross and inner sines
      pre_head_sum[part] = e0 + head_term;
      pre_head_diff[part] = e0 - head_term;
      pre_outer_sum[part] = pair_sum + inner_sum;
      pre_outer_diff[part] = is5 ? pair_sum - inner_sum : '0;
      pre_pair_diff[part] = pair_turn;
      pre_cross_sum[part] = is5 ? pair_turn + inner_turn : '0;
      pre_inner_diff[part] = inner_turn;
    end
  end

  // Register the pre-added values
  logic                    added_valid;
  logic                    summed_valid;
  logic [2:0]              added_radix;
  logic [1:0]              added_shift;
  logic                    added_is5 [2];
  logic signed [SUM_W-1:0] head_sum [2];
  logic signed [SUM_W-1:0] head_diff [2];
  logic signed [SUM_W-1:0] outer_sum [2];
  logic signed [SUM_W-1:0] pair_diff [2];
  logic signed [SUM_W-1:0] outer_diff [2];
  logic signed [SUM_W-1:0] cross_sum [2];
  logic signed [SUM_W-1:0] inner_diff [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      added_valid <= 1'b0;
      summed_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      added_valid <= in_valid;
      summed_valid <= added_valid;
      out_valid <= summed_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      added_radix <= radix;
      added_shift <= shift;
      added_is5 <= '{is5, is5};
      head_sum <= pre_head_sum;
      head_diff <= pre_head_diff;
      outer_sum <= pre_outer_sum;
      pair_diff <= pre_pair_diff;
    end
  end

  if (MAX_RADIX >= 5) begin : radix5_terms
    always_ff @(posedge clk) begin
      if (in_valid) begin
        outer_diff <= pre_outer_diff;
        cross_sum <= pre_cross_sum;
        inner_diff <= pre_inner_diff;
      end
    end
  end else begin : no_radix5_terms
    assign outer_diff = '{default: '0};
    assign cross_sum = '{default: '0};
    assign inner_diff = '{default: '0};
  end

  // Form the rotated sums in carry-save form
  // Radix 3 and 5 share the base 2^15 z0 - 2^k (sum of the others), with
  // k = 14 for radix 3 and 13 for radix 5. Radix 5 writes C1 t1 + C2 t2 as
  // -2^13 (t1 + t2) + 18318 (t1 - t2), S1 t3 + S2 t4 as 11903 t3 + 19261
  // (t3 + t4) and S2 t3 - S1 t4 as 19261 (t3 + t4) - 50425 t4, which are
  // exact in integers. Radix 3 puts K3 (z1 - z2) where radix 5 has 11903 t3.
  // Each constant is taken in signed digits. Every half has its own copy of
  // the radix 5 flag, which selects several hundred term bits.
  logic                    added_round;
  logic [2:0]              summed_radix;
  logic [1:0]              summed_shift;
  logic                    summed_is2;
  logic                    summed_is3;
  logic                    summed_is5;
  logic signed [SUM_W-1:0] next_plain [2][4];
  pair_t                   next_rotated [2][1:4];
  logic signed [SUM_W-1:0] plain [2][4];
  pair_t                   rotated [2][1:4];
  logic signed [SUM_W-1:0] even_plain [2][2];
  logic signed [SUM_W-1:0] odd_plain [2][2];
  pair_t                   outer_rotated [2][2];
  pair_t                   inner_rotated [2][2];

  assign added_round = (added_shift == 2'd0);

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      terms_t            base_terms;
      terms_t            pair_terms;
      terms_t            cross_terms;
      terms_t            inner_terms;
      wide_t             base_fix;
      wide_t             pair_fix;
      wide_t             inner_fix;
      pair_t             base_plus;
      pair_t             base_minus;
      pair_t             pair_product;
      pair_t             cross_product;
      pair_t             inner_product;
      pair_t             sine_first;
      pair_t             sine_second;
      logic signed [SUM_W-1:0] head;
      logic signed [SUM_W-1:0] outer;
      logic signed [SUM_W-1:0] cosine;
      logic signed [SUM_W-1:0] turn;
      logic signed [SUM_W-1:0] crossed;
      logic signed [SUM_W-1:0] inner;

      head = head_sum[part];
      outer = outer_sum[part];
      cosine = outer_diff[part];
      turn = pair_diff[part];
      crossed = cross_sum[part];
      inner = inner_diff[part];

      // Add the plain outputs of radix 1, 2 and 4
      next_plain[part][0] = head_sum[part] + outer_sum[part];
      next_plain[part][1] = head_diff[part] + pair_diff[part];
      next_plain[part][2] = head_sum[part] - outer_sum[part];
      next_plain[part][3] = head_diff[part] - pair_diff[part];

      // Base plus and minus 18318 (t1 - t2)
      // At shift 0 the rounding offset 2^14 goes into the constant term.
      base_fix = (added_is5[part] ? wide_t'(1) << 13 : wide_t'(1) << 14) + (added_round ? wide_t'(1) << 14 : '0);
      base_terms = '0;
      base_terms[0] = scaled(head, 15);
      base_terms[1] = added_is5[part] ? inverted(outer, 13) : inverted(outer, 14);
      base_terms[2] = inverted(cosine, 1);
      base_terms[3] = scaled(cosine, 4);
      base_terms[4] = inverted(cosine, 7);
      base_terms[5] = scaled(cosine, 11);
      base_terms[6] = scaled(cosine, 14);
      base_terms[7] = base_fix + (wide_t'(1) << 1) + (wide_t'(1) << 7);
      base_plus = compress(base_terms, 8);

      base_terms[2] = scaled(cosine, 1);
      base_terms[3] = inverted(cosine, 4);
      base_terms[4] = scaled(cosine, 7);
      base_terms[5] = inverted(cosine, 11);
      base_terms[6] = inverted(cosine, 14);
      base_terms[7] = base_fix + (wide_t'(1) << 4) + (wide_t'(1) << 11) + (wide_t'(1) << 14);
      base_minus = compress(base_terms, 8);

      // 11903 t3 at radix 5, K3 (z1 - z2) at radix 3
      pair_terms = '0;
      if (added_is5[part]) begin
        pair_terms[0] = inverted(turn, 0);
        pair_terms[1] = scaled(turn, 7);
        pair_terms[2] = inverted(turn, 9);
        pair_terms[3] = inverted(turn, 12);
        pair_terms[4] = scaled(turn, 14);
        pair_terms[5] = '0;
        pair_fix = (wide_t'(1) << 0) + (wide_t'(1) << 9) + (wide_t'(1) << 12);
      end else begin
        pair_terms[0] = scaled(turn, 1);
        pair_terms[1] = inverted(turn, 3);
        pair_terms[2] = inverted(turn, 5);
        pair_terms[3] = inverted(turn, 8);
        pair_terms[4] = inverted(turn, 12);
        pair_terms[5] = scaled(turn, 15);
        pair_fix = (wide_t'(1) << 3) + (wide_t'(1) << 5) + (wide_t'(1) << 8) + (wide_t'(1) << 12);
      end

      // 19261 (t3 + t4)
      cross_terms = '0;
      cross_terms[0] = scaled(crossed, 0);
      cross_terms[1] = inverted(crossed, 2);
      cross_terms[2] = scaled(crossed, 6);
      cross_terms[3] = inverted(crossed, 8);
      cross_terms[4] = inverted(crossed, 10);
      cross_terms[5] = scaled(crossed, 12);
      cross_terms[6] = scaled(crossed, 14);
      cross_terms[7] = (wide_t'(1) << 2) + (wide_t'(1) << 8) + (wide_t'(1) << 10);
      cross_product = compress(cross_terms, 8);

      // -50425 t4
      inner_terms = '0;
      inner_terms[0] = inverted(inner, 0);
      inner_terms[1] = scaled(inner, 3);
      inner_terms[2] = inverted(inner, 8);
      inner_terms[3] = inverted(inner, 10);
      inner_terms[4] = scaled(inner, 14);
      inner_terms[5] = inverted(inner, 16);
      inner_fix = (wide_t'(1) << 0) + (wide_t'(1) << 8) + (wide_t'(1) << 10) + (wide_t'(1) << 16);

      // Sum the sine products
      pair_terms[6] = pair_fix;
      pair_product = compress(pair_terms, 7);
      inner_terms[6] = inner_fix;
      inner_product = compress(inner_terms, 7);
      sine_first = combine(pair_product, cross_product, 1'b0);
      sine_second = combine(cross_product, inner_product, 1'b0);

      // Rotate
      next_rotated[part][1] = combine(base_plus, sine_first, 1'b0);
      next_rotated[part][4] = combine(base_plus, sine_first, 1'b1);
      next_rotated[part][2] = combine(base_minus, sine_second, 1'b0);
      next_rotated[part][3] = combine(base_minus, sine_second, 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (added_valid) begin
      summed_radix <= added_radix;
      summed_shift <= added_shift;
      summed_is2 <= (added_radix == 3'd2);
      summed_is3 <= (MAX_RADIX >= 3) && (added_radix == 3'd3);
      summed_is5 <= added_is5[0];
      for (int part = 0; part < 2; part++) begin
        even_plain[part][0] <= next_plain[part][0];
        even_plain[part][1] <= next_plain[part][2];
        outer_rotated[part][0] <= next_rotated[part][1];
        outer_rotated[part][1] <= next_rotated[part][4];
      end
    end
  end

  if (MAX_RADIX >= 4) begin : radix4_sums
    always_ff @(posedge clk) begin
      if (added_valid) begin
        for (int part = 0; part < 2; part++) begin
          odd_plain[part][0] <= next_plain[part][1];
          odd_plain[part][1] <= next_plain[part][3];
        end
      end
    end
  end else begin : no_radix4_sums
    assign odd_plain = '{default: '{default: '0}};
  end

  if (MAX_RADIX >= 5) begin : radix5_sums
    always_ff @(posedge clk) begin
      if (added_valid) begin
        for (int part = 0; part < 2; part++) begin
          inner_rotated[part][0] <= next_rotated[part][2];
          inner_rotated[part][1] <= next_rotated[part][3];
        end
      end
    end
  end else begin : no_radix5_sums
    assign inner_rotated = '{default: '{default: '0}};
  end

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      plain[part][0] = even_plain[part][0];
      plain[part][1] = odd_plain[part][0];
      plain[part][2] = even_plain[part][1];
      plain[part][3] = odd_plain[part][1];
      rotated[part][1] = outer_rotated[part][0];
      rotated[part][2] = inner_rotated[part][0];
      rotated[part][3] = inner_rotated[part][1];
      rotated[part][4] = outer_rotated[part][1];
    end
  end

  // Add, shift, pick by radix and saturate
  logic signed [W-1:0] next_y [2][5];
  logic [4:0]          next_clamped [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic signed [SUM_W-1:0] picked [5];
      logic signed [SUM_W-1:0] shifted [4];
      logic signed [SUM_W-1:0] turned [1:4];
      int count;

      for (int q = 0; q < 4; q++) begin
        shifted[q] = plain[part][q] >>> summed_shift;
      end
      for (int q = 1; q <= 4; q++) begin
        wide_t total;
        total = rotated[part][q][0] + rotated[part][q][1];
        turned[q] = SUM_W'($signed(total) >>> (5'd15 + 5'(summed_shift)));
      end

      picked[0] = shifted[0];
      if (summed_is5) begin
        picked[1] = turned[1];
        picked[2] = turned[2];
        picked[3] = turned[3];
        picked[4] = turned[4];
      end else if (summed_is3) begin
        picked[1] = turned[1];
        picked[2] = turned[4];
        picked[3] = '0;
        picked[4] = '0;
      end else if (summed_is2) begin
        picked[1] = shifted[2];
        picked[2] = '0;
        picked[3] = '0;
        picked[4] = '0;
      end else begin
        picked[1] = shifted[1];
        picked[2] = shifted[2];
        picked[3] = shifted[3];
        picked[4] = '0;
      end

      // Count only the outputs that the radix uses
      count = (summed_radix >= 3'd1 && summed_radix <= 3'd5) ? int'(summed_radix) : 1;
      for (int q = 0; q < 5; q++) begin
        next_y[part][q] = clamp(picked[q]);
        next_clamped[part][q] = (q < count) && clamps(picked[q]);
      end
    end
  end

  // Register the outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat <= 1'b0;
    end else begin
      sat <= summed_valid && ((next_clamped[0] | next_clamped[1]) != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (summed_valid) begin
      y_re <= next_y[0];
      y_im <= next_y[1];
    end
  end

endmodule
