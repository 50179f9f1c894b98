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

  // Results come LATENCY cycles after in_valid and hold until the cycle
  // after the next in_valid, so a new set may follow every second cycle.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = dft_pkg::BUTTERFLY_LATENCY;
  /* verilator lint_on UNUSEDPARAM */

  // Sums of up to five inputs need W + 3 bits, and the rotated outputs of
  // radix 3 and 5 stay below 2^(W + 17) in magnitude.
  localparam int SUM_W = W + 3;
  localparam int WIDE_W = W + 18;

  // Constants of radix 3 and 5
  // Radix 5 uses C1 t1 + C2 t2 = -2^13 (t1 + t2) + 18318 (t1 - t2) and
  // S1 t3 + S2 t4 = 11903 t3 + 19261 (t3 + t4), with S2 t3 - S1 t4 =
  // 19261 (t3 + t4) - 50425 t4. Both forms are exact in integers, so the
  // results equal the direct sums bit for bit with half the multipliers.
  localparam logic signed [WIDE_W-1:0] K3 = WIDE_W'(28378);
  localparam logic signed [WIDE_W-1:0] C_DIFF = WIDE_W'(18318);
  localparam logic signed [WIDE_W-1:0] S_DIFF = WIDE_W'(11903);
  localparam logic signed [WIDE_W-1:0] S2 = WIDE_W'(19261);
  localparam logic signed [WIDE_W-1:0] S_SUM = WIDE_W'(50425);

  localparam logic signed [W-1:0] MAX_VALUE = {1'b0, {(W - 1){1'b1}}};
  localparam logic signed [W-1:0] MIN_VALUE = {1'b1, {(W - 1){1'b0}}};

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
  // The real outputs are built in one cycle and the imaginary outputs in
  // the next. The terms that enter the real outputs
  // through j carry the imaginary parts negated, which the pre-adders give
  // for free by swapping their operands.
  logic signed [SUM_W-1:0] pre_head_sum [2];
  logic signed [SUM_W-1:0] pre_head_diff [2];
  logic signed [SUM_W-1:0] pre_outer_sum [2];
  logic signed [SUM_W-1:0] pre_outer_diff [2];
  logic signed [SUM_W-1:0] pre_pair_diff [2];
  logic signed [SUM_W-1:0] pre_cross_sum [2];
  logic signed [SUM_W-1:0] pre_inner_diff [2];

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
      // Part 0 builds the real outputs from the real parts (x) and the
      // imaginary parts (v), part 1 the imaginary outputs the other way round.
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

      pre_head_sum[part] = e0 + head_term;
      pre_head_diff[part] = e0 - head_term;
      pre_outer_sum[part] = pair_sum + inner_sum;
      pre_outer_diff[part] = pair_sum - inner_sum;
      pre_pair_diff[part] = pair_turn;
      pre_cross_sum[part] = pair_turn + inner_turn;
      pre_inner_diff[part] = inner_turn;
    end
  end

  // Hold the imaginary half for one cycle
  // The products of the real half are formed in the input cycle, those of
  // the imaginary half in the next, so one set of multipliers serves both.
  logic                    first_valid;
  logic                    second_valid;
  logic [2:0]              first_radix;
  logic [1:0]              first_shift;
  logic signed [SUM_W-1:0] wait_head_sum;
  logic signed [SUM_W-1:0] wait_head_diff;
  logic signed [SUM_W-1:0] wait_outer_sum;
  logic signed [SUM_W-1:0] wait_outer_diff;
  logic signed [SUM_W-1:0] wait_pair_diff;
  logic signed [SUM_W-1:0] wait_cross_sum;
  logic signed [SUM_W-1:0] wait_inner_diff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      first_radix <= radix;
      first_shift <= shift;
      wait_head_sum <= pre_head_sum[1];
      wait_head_diff <= pre_head_diff[1];
      wait_outer_sum <= pre_outer_sum[1];
      wait_outer_diff <= pre_outer_diff[1];
      wait_pair_diff <= pre_pair_diff[1];
      wait_cross_sum <= pre_cross_sum[1];
      wait_inner_diff <= pre_inner_diff[1];
    end
  end

  // Select the half for the multipliers
  logic [2:0]              work_radix;
  logic [1:0]              work_shift;
  logic signed [SUM_W-1:0] head_sum;
  logic signed [SUM_W-1:0] head_diff;
  logic signed [SUM_W-1:0] outer_sum;
  logic signed [SUM_W-1:0] outer_diff;
  logic signed [SUM_W-1:0] pair_diff;
  logic signed [SUM_W-1:0] cross_sum;
  logic signed [SUM_W-1:0] inner_diff;
  logic                    work_is5;

  always_comb begin
    if (first_valid) begin
      work_radix = first_radix;
      work_shift = first_shift;
      head_sum = wait_head_sum;
      head_diff = wait_head_diff;
      outer_sum = wait_outer_sum;
      outer_diff = wait_outer_diff;
      pair_diff = wait_pair_diff;
      cross_sum = wait_cross_sum;
      inner_diff = wait_inner_diff;
    end else begin
      work_radix = radix;
      work_shift = shift;
      head_sum = pre_head_sum[0];
      head_diff = pre_head_diff[0];
      outer_sum = pre_outer_sum[0];
      outer_diff = pre_outer_diff[0];
      pair_diff = pre_pair_diff[0];
      cross_sum = pre_cross_sum[0];
      inner_diff = pre_inner_diff[0];
    end
  end

  assign work_is5 = (MAX_RADIX >= 5) && (work_radix == 3'd5);

  // Form the products of one half
  // Radix 3 puts K3 (z1 - z2) where radix 5 has its first sine product.
  logic signed [SUM_W-1:0]  next_plain [4];
  logic signed [WIDE_W-1:0] next_base;
  logic signed [WIDE_W-1:0] next_cosine;
  logic signed [WIDE_W-1:0] next_sine_pair;
  logic signed [WIDE_W-1:0] next_sine_cross;
  logic signed [WIDE_W-1:0] next_sine_inner;

  always_comb begin
    logic signed [WIDE_W-1:0] low_bit;
    logic signed [WIDE_W-1:0] head_wide;
    logic signed [WIDE_W-1:0] outer_wide;

    next_plain[0] = head_sum + outer_sum;
    next_plain[1] = head_diff + pair_diff;
    next_plain[2] = head_sum - outer_sum;
    next_plain[3] = head_diff - pair_diff;

    // At shift 0 the offset 2^14 of the rounding goes into bit 14 of the
    // base, which the shifted z0 leaves clear.
    low_bit = (work_shift == 2'd0) ? WIDE_W'(1) <<< 14 : '0;
    head_wide = WIDE_W'(head_sum);
    outer_wide = WIDE_W'(outer_sum);
    if (work_is5) begin
      next_base = (head_wide <<< 15) - (outer_wide <<< 13) + low_bit;
      next_cosine = C_DIFF * WIDE_W'(outer_diff);
      next_sine_pair = S_DIFF * WIDE_W'(pair_diff);
      next_sine_cross = S2 * WIDE_W'(cross_sum);
      next_sine_inner = S_SUM * WIDE_W'(inner_diff);
    end else begin
      next_base = (head_wide <<< 15) - (outer_wide <<< 14) + low_bit;
      next_cosine = '0;
      next_sine_pair = K3 * WIDE_W'(pair_diff);
      next_sine_cross = '0;
      next_sine_inner = '0;
    end
  end

  // Register the products
  logic [2:0]               product_radix;
  logic [1:0]               product_shift;
  logic signed [SUM_W-1:0]  plain [4];
  logic signed [WIDE_W-1:0] base;
  logic signed [WIDE_W-1:0] cosine;
  logic signed [WIDE_W-1:0] sine_pair;
  logic signed [WIDE_W-1:0] sine_cross;
  logic signed [WIDE_W-1:0] sine_inner;

  always_ff @(posedge clk) begin
    if (in_valid || first_valid) begin
      product_radix <= work_radix;
      product_shift <= work_shift;
      plain <= next_plain;
      base <= next_base;
      cosine <= next_cosine;
      sine_pair <= next_sine_pair;
      sine_cross <= next_sine_cross;
      sine_inner <= next_sine_inner;
    end
  end

  // Combine the products
  logic signed [WIDE_W-1:0] rotated [1:4];
  logic                     product_is3;
  logic                     product_is5;

  assign product_is3 = (MAX_RADIX >= 3) && (product_radix == 3'd3);
  assign product_is5 = (MAX_RADIX >= 5) && (product_radix == 3'd5);

  always_comb begin
    logic signed [WIDE_W-1:0] sine1;
    logic signed [WIDE_W-1:0] sine2;

    sine1 = sine_pair + sine_cross;
    sine2 = sine_cross - sine_inner;
    rotated[1] = base + cosine + sine1;
    rotated[4] = base + cosine - sine1;
    rotated[2] = base - cosine + sine2;
    rotated[3] = base - cosine - sine2;
  end

  // Shift, pick by radix and saturate
  logic signed [W-1:0] next_y [5];
  logic [4:0]          next_clamped;

  always_comb begin
    logic signed [SUM_W-1:0] picked [5];
    logic signed [SUM_W-1:0] shifted [4];
    logic signed [SUM_W-1:0] turned [1:4];
    int count;

    for (int q = 0; q < 4; q++) begin
      shifted[q] = plain[q] >>> product_shift;
    end
    for (int q = 1; q <= 4; q++) begin
      turned[q] = SUM_W'(rotated[q] >>> (5'd15 + 5'(product_shift)));
    end

    picked[0] = shifted[0];
    if (product_is5) begin
      picked[1] = turned[1];
      picked[2] = turned[2];
      picked[3] = turned[3];
      picked[4] = turned[4];
    end else if (product_is3) begin
      picked[1] = turned[1];
      picked[2] = turned[4];
      picked[3] = '0;
      picked[4] = '0;
    end else if (product_radix == 3'd2) begin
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
    count = (product_radix >= 3'd1 && product_radix <= 3'd5) ? int'(product_radix) : 1;
    for (int q = 0; q < 5; q++) begin
      next_y[q] = clamp(picked[q]);
      next_clamped[q] = (q < count) && clamps(picked[q]);
    end
  end

  // Register the outputs
  logic clamped_real;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      sat <= 1'b0;
      clamped_real <= 1'b0;
    end else begin
      out_valid <= second_valid;
      sat <= second_valid && (clamped_real || (next_clamped != '0));
      clamped_real <= first_valid && (next_clamped != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      y_re <= next_y;
    end
    if (second_valid) begin
      y_im <= next_y;
    end
  end

endmodule
