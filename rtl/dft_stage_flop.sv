// Flop delay-line stage

module dft_stage_flop #(
  parameter int W = 16,
  parameter int STAGE = 1,
  parameter int CAPACITY = dft_pkg::STAGE_CAPACITY[STAGE],
  parameter int MAX_RADIX = dft_pkg::STAGE_MAX_RADIX[STAGE],
  parameter bit HAS_TWIDDLE = (STAGE > 1),
  parameter int PLAN_DEPTH = dft_pkg::STAGE_PLAN_DEPTH[STAGE],
  parameter int WINDOW_DEPTH = dft_pkg::STAGE_WINDOW_DEPTH[STAGE],
  localparam int ID_W = dft_pkg::ID_W,
  localparam int Q_EXP_W = dft_pkg::Q_EXP_W
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                phase,
  input  logic                slot_end,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                test_hold,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                plan_push,
  input  logic [2:0]          plan_radix,
  /* verilator lint_off UNUSEDSIGNAL */
  // Block sizes of a flop stage fit in BLOCK_W bits
  input  logic [11:0]         plan_p,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]          plan_shift,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [Q_EXP_W-1:0]  plan_q_exp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]         plan_n,
  input  logic [ID_W-1:0]     plan_id,
  output logic [Q_EXP_W-1:0]  head_q_exp,
  output logic [2:0]          head_radix,
  output logic                head_take,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         head_inv_q,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                in_valid,
  input  logic                in_first,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                in_sat,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                out_valid,
  output logic                out_first,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im,

  /* verilator lint_off UNUSEDSIGNAL */
  // Stage 1 has no twiddle and leaves these open
  input  logic                tw_we,
  input  logic [7:0]          tw_addr,
  input  logic [63:0]         tw_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                sat_valid,
  output logic [ID_W-1:0]     sat_id
);

  // Sizes
  // The block size of stage s is a product of s - 1 radices of at most 5.
  // The line holds ages 1 to CAPACITY + 1 of the entry point, and the output
  // is taken at age D + 2, where D is the frame's delay.
  localparam int TWIDDLE_SLOTS = HAS_TWIDDLE ? dft_pkg::TWIDDLE_LATENCY : 0;
  localparam int LATENCY = TWIDDLE_SLOTS + 2;
  localparam int MAX_BLOCK = 5 ** (STAGE - 1);
  localparam int BLOCK_W = $clog2(MAX_BLOCK + 1);
  localparam int DEPTH = CAPACITY + 1;
  localparam int TAP_W = $clog2(DEPTH);
  localparam int TIME_W = 14;
  localparam int SAMPLE_W = 2 * W;

  // Find the legal block sizes of the stage
  function automatic bit [MAX_BLOCK:0] legal_blocks();
    bit [MAX_BLOCK:0] reachable;
    bit [MAX_BLOCK:0] next;
    reachable = '0;
    reachable[1] = 1'b1;
    for (int step = 1; step < STAGE; step++) begin
      next = '0;
      for (int value = 1; value <= MAX_BLOCK; value++) begin
        for (int radix = 1; radix <= 5; radix++) begin
          if (reachable[value] && value * radix <= MAX_BLOCK) begin
            next[value * radix] = 1'b1;
          end
        end
      end
      reachable = next;
    end
    return reachable;
  endfunction

  localparam bit [MAX_BLOCK:0] LEGAL_BLOCKS = legal_blocks();

  if (LATENCY != (HAS_TWIDDLE ? dft_pkg::FLOP_STAGE_TWIDDLE_LATENCY : dft_pkg::FLOP_STAGE_LATENCY)) begin : bad_latency
    $error("the stage latency does not match the package");
  end

  function automatic bit plan_is_legal(input int radix, input int block);
    if (radix < 1 || radix > MAX_RADIX || block < 1 || block > MAX_BLOCK) begin
      return 1'b0;
    end
    return LEGAL_BLOCKS[block] && ((radix - 1) * block <= CAPACITY);
  endfunction

  // List the entries that can hold the operand of block i for radix r
  // Bit (i MAX_RADIX + r - 1) DEPTH + m is set when entry m can.
  function automatic bit [MAX_RADIX*MAX_RADIX*DEPTH-1:0] read_entries();
    bit [MAX_RADIX*MAX_RADIX*DEPTH-1:0] table_bits;
    table_bits = '0;
    for (int index = 0; index < MAX_RADIX; index++) begin
      for (int radix = index + 2; radix <= MAX_RADIX; radix++) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          if ((entry + 2) % (radix - 1 - index) == 0
              && plan_is_legal(radix, (entry + 2) / (radix - 1 - index))) begin
            table_bits[(index * MAX_RADIX + radix - 1) * DEPTH + entry] = 1'b1;
          end
        end
      end
    end
    return table_bits;
  endfunction

  // List the entries that can take the result at distance j
  // Bit j DEPTH + m is set when entry m can.
  function automatic bit [MAX_RADIX*DEPTH-1:0] write_entries();
    bit [MAX_RADIX*DEPTH-1:0] table_bits;
    table_bits = '0;
    table_bits[1] = 1'b1;
    for (int distance = 1; distance < MAX_RADIX; distance++) begin
      for (int entry = 1; entry < DEPTH; entry++) begin
        for (int radix = distance + 1; radix <= MAX_RADIX; radix++) begin
          if ((entry - 1) % distance == 0 && plan_is_legal(radix, (entry - 1) / distance)) begin
            table_bits[distance * DEPTH + entry] = 1'b1;
          end
        end
      end
    end
    return table_bits;
  endfunction

  localparam bit [MAX_RADIX*MAX_RADIX*DEPTH-1:0] READ_ENTRIES = read_entries();
  localparam bit [MAX_RADIX*DEPTH-1:0] WRITE_ENTRIES = write_entries();

  // Plan FIFO
  // Entries are pushed at read start and popped as the frame's first sample
  // reaches the stage input. The frame's own delay (r - 1) P is formed on
  // the way in.
  localparam int PLAN_W = 3 + BLOCK_W + 2 + 12 + ID_W + TAP_W + (HAS_TWIDDLE ? Q_EXP_W : 0);

  logic [PLAN_W-1:0]  plan_push_data;
  logic [PLAN_W-1:0]  plan_head;
  /* verilator lint_off UNUSEDSIGNAL */
  // The FIFO never fills, because PLAN_DEPTH covers every frame ahead of the
  // stage
  logic               plan_empty;
  logic               plan_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TAP_W-1:0]   push_delay;
  logic               arrival;
  logic [BLOCK_W-1:0] head_block;
  logic [1:0]         head_shift;
  logic [11:0]        head_n;
  logic [ID_W-1:0]    head_id;
  logic [TAP_W-1:0]   head_delay;

  assign arrival = slot_end & in_valid & in_first;
  assign push_delay = TAP_W'((TAP_W + 3)'(plan_radix - 3'd1) * (TAP_W + 3)'(plan_p[BLOCK_W-1:0]));

  if (HAS_TWIDDLE) begin : plan_with_step
    assign plan_push_data = {plan_radix, plan_p[BLOCK_W-1:0], plan_shift, plan_n, plan_id, push_delay,
                             plan_q_exp};
  end else begin : plan_without_step
    assign plan_push_data = {plan_radix, plan_p[BLOCK_W-1:0], plan_shift, plan_n, plan_id, push_delay};
  end

  assign head_radix = plan_head[PLAN_W-1 -: 3];
  assign head_block = plan_head[PLAN_W-4 -: BLOCK_W];
  assign head_shift = plan_head[PLAN_W-4-BLOCK_W -: 2];
  assign head_n = plan_head[PLAN_W-6-BLOCK_W -: 12];
  assign head_id = plan_head[PLAN_W-18-BLOCK_W -: ID_W];
  assign head_delay = plan_head[PLAN_W-18-ID_W-BLOCK_W -: TAP_W];

  dft_plan_fifo #(
    .WIDTH(PLAN_W),
    .DEPTH(PLAN_DEPTH)
  ) plan_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(plan_push),
    .push_data(plan_push_data),
    .pop(arrival),
    .head(plan_head),
    .empty(plan_empty),
    .full(plan_full)
  );

  // Twiddle the input
  logic                entry_valid;
  logic                entry_first;
  logic signed [W-1:0] entry_re;
  logic signed [W-1:0] entry_im;
  logic                entry_sat;
  logic [2:0]          entry_new_radix;
  logic [BLOCK_W-1:0]  entry_new_block;
  logic [1:0]          entry_new_shift;
  logic [ID_W-1:0]     entry_new_id;

  if (HAS_TWIDDLE) begin : twiddled
    logic [2:0]         wait_radix;
    logic [BLOCK_W-1:0] wait_block;
    logic [1:0]         wait_shift;
    logic [ID_W-1:0]    wait_id;

    assign head_q_exp = plan_head[Q_EXP_W-1:0];
    assign head_take = arrival;

    dft_twiddle #(
      .W(W),
      .REQUANT(1'b0)
    ) twiddle (
      .clk(clk),
      .rst_n(rst_n),
      .phase(phase),
      .slot_end(slot_end),
      .test_hold(test_hold),
      .frame_first(in_first),
      .in_valid(in_valid),
      .in_re(in_re),
      .in_im(in_im),
      .plan_radix(head_radix),
      .plan_p(12'(head_block)),
      .plan_inv_q(head_inv_q),
      .tw_we(tw_we),
      .tw_addr(tw_addr),
      .tw_wdata(tw_wdata),
      .out_valid(entry_valid),
      .out_re(entry_re),
      .out_im(entry_im),
      .sat(entry_sat)
    );

    // Carry the first flag and the plan past the multiplier
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_first <= 1'b0;
      end else if (slot_end) begin
        entry_first <= in_valid & in_first;
      end
    end

    always_ff @(posedge clk) begin
      if (arrival) begin
        wait_radix <= head_radix;
        wait_block <= head_block;
        wait_shift <= head_shift;
        wait_id <= head_id;
      end
    end

    assign entry_new_radix = wait_radix;
    assign entry_new_block = wait_block;
    assign entry_new_shift = wait_shift;
    assign entry_new_id = wait_id;
  end else begin : direct
    logic [2:0]         next_radix;
    logic [BLOCK_W-1:0] next_block;
    logic [1:0]         next_shift;
    logic [ID_W-1:0]    next_id;

    assign entry_valid = in_valid;
    assign entry_first = in_first;
    assign entry_re = in_re;
    assign entry_im = in_im;
    assign entry_sat = in_sat;
    assign head_q_exp = '0;
    assign head_take = 1'b0;

    // Copy the plan at the FIFO head
    // A radix-1 frame starts its butterfly in the first cycle of its first
    // slot, which leaves no time for the FIFO read. The copy needs the plan
    // two cycles before the frame's first sample.
    always_ff @(posedge clk) begin
      next_radix <= head_radix;
      next_block <= head_block;
      next_shift <= head_shift;
      next_id <= head_id;
    end

    assign entry_new_radix = next_radix;
    assign entry_new_block = next_block;
    assign entry_new_shift = next_shift;
    assign entry_new_id = next_id;
  end

  // Track the plan and position of the entry sample
  logic [2:0]         frame_radix;
  logic [BLOCK_W-1:0] frame_block;
  logic [1:0]         frame_shift;
  logic [ID_W-1:0]    frame_id;
  logic [BLOCK_W-1:0] element;
  logic [2:0]         block_index;
  logic [2:0]         now_radix;
  logic [BLOCK_W-1:0] now_block;
  logic [1:0]         now_shift;
  logic [ID_W-1:0]    now_id;
  logic [BLOCK_W-1:0] now_element;
  logic [2:0]         now_block_index;
  logic               sweep;

  always_comb begin
    if (entry_valid && entry_first) begin
      now_radix = entry_new_radix;
      now_block = entry_new_block;
      now_shift = entry_new_shift;
      now_id = entry_new_id;
      now_element = '0;
      now_block_index = '0;
    end else begin
      now_radix = frame_radix;
      now_block = frame_block;
      now_shift = frame_shift;
      now_id = frame_id;
      now_element = element;
      now_block_index = block_index;
    end
  end

  assign sweep = entry_valid & (now_block_index == now_radix - 3'd1);

  always_ff @(posedge clk) begin
    if (slot_end && entry_valid) begin
      frame_radix <= now_radix;
      frame_block <= now_block;
      frame_shift <= now_shift;
      frame_id <= now_id;
      if (now_element == now_block - 1'b1) begin
        element <= '0;
        block_index <= (now_block_index == now_radix - 3'd1) ? 3'd0 : now_block_index + 3'd1;
      end else begin
        element <= now_element + 1'b1;
        block_index <= now_block_index;
      end
    end
  end

  // Gate the clock of the line
  logic line_clk;

  dft_clock_gate line_gate (
    .CLK(clk),
    .EN(slot_end),
    .TE(scan_en),
    .GCLK(line_clk)
  );

  // Pick the operands of a sweep in the next slot
  // The operand of block i sits at age (r - 1 - i) P when the sweep sample
  // enters, so it is taken one slot earlier at age (r - 1 - i) P - 1.
  logic [SAMPLE_W-1:0] line [DEPTH];
  logic [SAMPLE_W-1:0] entry_sample;
  logic [SAMPLE_W-1:0] next_operand [MAX_RADIX-1];
  logic [SAMPLE_W-1:0] operand [MAX_RADIX-1];

  assign entry_sample = {entry_re, entry_im};

  for (genvar index = 0; index < MAX_RADIX - 1; index++) begin : pick
    logic [DEPTH-1:0] hit;
    logic             head_hit;

    // Match the plan against every entry that a legal plan can use
    for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
      logic [MAX_RADIX-1:0] match;
      for (genvar radix = 1; radix <= MAX_RADIX; radix++) begin : radices
        if (READ_ENTRIES[(index * MAX_RADIX + radix - 1) * DEPTH + entry]) begin : legal
          assign match[radix - 1] = (now_radix == 3'(radix))
                                    && (now_block == BLOCK_W'((entry + 2) / (radix - 1 - index)));
        end else begin : never
          assign match[radix - 1] = 1'b0;
        end
      end
      assign hit[entry] = |match;
    end

    // The operand next to the sweep sample is the entry sample itself
    if (index + 2 <= MAX_RADIX) begin : adjacent
      assign head_hit = (now_radix == 3'(index + 2)) && (now_block == BLOCK_W'(1));
    end else begin : apart
      assign head_hit = 1'b0;
    end

    always_comb begin
      next_operand[index] = head_hit ? entry_sample : '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (hit[entry]) begin
          next_operand[index] = line[entry];
        end
      end
    end
  end

  always_ff @(posedge line_clk) begin
    operand <= next_operand;
  end

  // Run the butterfly
  // It starts in the first cycle of every sweep slot and again when a slot
  // repeats after a stall, which gives the same result.
  logic signed [W-1:0] z_re [0:4];
  logic signed [W-1:0] z_im [0:4];
  logic                butterfly_valid;
  logic signed [W-1:0] y_re [0:4];
  logic signed [W-1:0] y_im [0:4];
  logic                butterfly_sat;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      z_re[index] = '0;
      z_im[index] = '0;
      if (index < MAX_RADIX - 1) begin
        z_re[index] = operand[index][SAMPLE_W-1 -: W];
        z_im[index] = operand[index][W-1:0];
      end
      if (3'(index) == now_radix - 3'd1) begin
        z_re[index] = entry_re;
        z_im[index] = entry_im;
      end
    end
  end

  dft_butterfly #(
    .W(W),
    .MAX_RADIX(MAX_RADIX)
  ) butterfly (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(~phase & sweep),
    .radix(now_radix),
    .shift(now_shift),
    .z_re(z_re),
    .z_im(z_im),
    .out_valid(butterfly_valid),
    .y_re(y_re),
    .y_im(y_im),
    .sat(butterfly_sat)
  );

  // Follow each sweep to its write-back
  // A sweep is written one slot after its own. When that slot stalls, the
  // result is held until the slot ends.
  logic               write_pending;
  logic [2:0]         write_radix;
  logic [BLOCK_W-1:0] write_block;
  logic [ID_W-1:0]    write_id;
  logic               held;
  logic               held_sat;
  logic signed [W-1:0] held_re [0:4];
  logic signed [W-1:0] held_im [0:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      held <= 1'b0;
    end else if (slot_end) begin
      write_pending <= sweep;
      held <= 1'b0;
    end else if (write_pending && butterfly_valid && !held) begin
      held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end && sweep) begin
      write_radix <= now_radix;
      write_block <= now_block;
      write_id <= now_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_end && write_pending && butterfly_valid && !held) begin
      held_re <= y_re;
      held_im <= y_im;
      held_sat <= butterfly_sat;
    end
  end

  // Order the results by distance from the sweep sample
  logic [SAMPLE_W-1:0] result [MAX_RADIX];
  logic                result_sat;
  logic                write_now;

  assign write_now = slot_end & write_pending;
  assign result_sat = held ? held_sat : butterfly_sat;

  always_comb begin
    for (int distance = 0; distance < MAX_RADIX; distance++) begin
      int index;
      index = int'(write_radix) - 1 - distance;
      result[distance] = '0;
      for (int block = 0; block < MAX_RADIX; block++) begin
        if (index == block) begin
          if (held) begin
            result[distance] = {held_re[block], held_im[block]};
          end else begin
            result[distance] = {y_re[block], y_im[block]};
          end
        end
      end
    end
  end

  // Shift the line and write the results in place
  logic [SAMPLE_W-1:0] next_line [DEPTH];
  logic [MAX_RADIX-1:0] write_hit [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : targets
    for (genvar distance = 0; distance < MAX_RADIX; distance++) begin : distances
      if (WRITE_ENTRIES[distance * DEPTH + entry] && distance == 0) begin : sweep_sample
        assign write_hit[entry][distance] = write_now;
      end else if (WRITE_ENTRIES[distance * DEPTH + entry]) begin : earlier_block
        assign write_hit[entry][distance] = write_now && (write_radix > 3'(distance))
                                            && (write_block == BLOCK_W'((entry - 1) / distance));
      end else begin : never
        assign write_hit[entry][distance] = 1'b0;
      end
    end
  end

  always_comb begin
    next_line[0] = entry_sample;
    for (int entry = 1; entry < DEPTH; entry++) begin
      next_line[entry] = line[entry - 1];
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int distance = 0; distance < MAX_RADIX; distance++) begin
        if (write_hit[entry][distance]) begin
          next_line[entry] = result[distance];
        end
      end
    end
  end

  always_ff @(posedge line_clk) begin
    line <= next_line;
  end

  // Schedule output windows
  // A frame leaves D + LATENCY slots after it arrives, where D is its own
  // delay (r - 1) P, or more when the previous frame still occupies the
  // output.
  localparam int WINDOW_W = TIME_W + TAP_W + 12;

  logic [TIME_W-1:0] now;
  logic [TIME_W-1:0] last_end;
  logic [WINDOW_W-1:0] window_push_data;
  logic [WINDOW_W-1:0] window_head;
  logic              window_empty;
  /* verilator lint_off UNUSEDSIGNAL */
  logic              window_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              window_pop;
  logic [11:0]       left;
  logic [TAP_W-1:0]  tap;
  logic [TIME_W-1:0] window_start;
  logic [TAP_W-1:0]  window_delay;
  logic [TIME_W-1:0] next_start;
  logic [TAP_W-1:0]  next_delay;
  logic [11:0]       next_n;
  logic              starting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else if (slot_end) begin
      now <= now + 1'b1;
    end
  end

  // Place the window of an arriving frame
  always_comb begin
    logic signed [TIME_W-1:0] waiting;
    logic [TIME_W-1:0]        delay;

    delay = TIME_W'(head_delay);
    waiting = $signed(last_end - now) - $signed(TIME_W'(LATENCY - 1));
    if (((left != '0) || !window_empty) && waiting > $signed(delay)) begin
      delay = waiting;
    end
    window_delay = TAP_W'(delay);
    window_start = now + delay + TIME_W'(LATENCY);
  end

  assign window_push_data = {window_start, window_delay, head_n};
  assign next_start = window_head[WINDOW_W-1 -: TIME_W];
  assign next_delay = window_head[WINDOW_W-1-TIME_W -: TAP_W];
  assign next_n = window_head[11:0];
  assign starting = slot_end & (left == '0) & ~window_empty & (next_start == now + 1'b1);
  assign window_pop = starting;

  dft_plan_fifo #(
    .WIDTH(WINDOW_W),
    .DEPTH(WINDOW_DEPTH)
  ) window_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(arrival),
    .push_data(window_push_data),
    .pop(window_pop),
    .head(window_head),
    .empty(window_empty),
    .full(window_full)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_end <= '0;
      left <= '0;
      tap <= '0;
    end else begin
      if (arrival) begin
        last_end <= window_start + TIME_W'(head_n) - 1'b1;
      end
      if (starting) begin
        left <= next_n - 1'b1;
      end else if (slot_end && left != '0) begin
        left <= left - 1'b1;
      end
      if (left == '0) begin
        tap <= next_delay;
      end
    end
  end

  // Take the output at age D + 2
  // The tap follows the window FIFO head while no window is open, so it
  // holds the next frame's delay when that frame starts. A head is at least
  // two cycles old when its frame starts, which keeps the FIFO read out of
  // the path through the tap multiplexer. The result of the sweep that is
  // written at this edge is taken from the butterfly side when the tap
  // points at it.
  logic [TAP_W-1:0]    use_tap;
  logic [SAMPLE_W-1:0] tapped;

  assign use_tap = tap;

  always_comb begin
    tapped = line[use_tap];
    for (int distance = 0; distance < MAX_RADIX; distance++) begin
      if (write_now && 3'(distance) < write_radix
          && (TAP_W + BLOCK_W + 3)'(use_tap) == (TAP_W + BLOCK_W + 3)'(distance) * (TAP_W + BLOCK_W + 3)'(write_block)) begin
        tapped = result[distance];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else if (slot_end) begin
      out_valid <= starting | (left != '0);
      out_first <= starting;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end && (starting || left != '0)) begin
      out_re <= tapped[SAMPLE_W-1 -: W];
      out_im <= tapped[W-1:0];
    end
  end

  // Report saturation by frame
  // A slot can close an entry clamp and a butterfly clamp of two frames, so
  // the entry's is sent in the first cycle after the slot end and the
  // butterfly's in the second. The entry clamp is the twiddle's, or in a stage
  // without twiddle the read-out's, which comes with the sample.
  logic       twiddle_clamped;
  logic [ID_W-1:0] twiddle_id;
  logic       butterfly_clamped;
  logic [ID_W-1:0] butterfly_id;
  logic [1:0] report_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_step <= '0;
      sat_valid <= 1'b0;
      sat_id <= '0;
    end else begin
      if (slot_end) begin
        report_step <= 2'd1;
      end else if (report_step == 2'd1) begin
        report_step <= 2'd2;
      end else begin
        report_step <= 2'd0;
      end
      if (report_step == 2'd1) begin
        sat_valid <= twiddle_clamped;
        sat_id <= twiddle_id;
      end else if (report_step == 2'd2) begin
        sat_valid <= butterfly_clamped;
        sat_id <= butterfly_id;
      end else begin
        sat_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      twiddle_clamped <= entry_valid & entry_sat;
      twiddle_id <= now_id;
      butterfly_clamped <= write_now & result_sat;
      butterfly_id <= write_id;
    end
  end

endmodule
