// Job sequencer

module dft_sequencer
  import dft_pkg::*;
#(
  parameter int W = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                phase,
  input  logic                slot_go,
  input  logic                slot_end,

  output logic [5:0]          size_idx_b,
  input  logic [11:0]         entry_n_b,
  input  logic [2:0]          entry_k_b,
  input  logic [20:0]         entry_radix_b,
  input  logic [13:0]         entry_shift_b,
  input  logic [15:0]         entry_gain_b,

  input  logic                head_valid,
  input  logic [12:0]         head_start,
  input  logic [5:0]          head_size,
  input  logic [9:0]          head_tag,
  input  logic                head_dropped,
  input  logic                frame_stored,
  input  logic [3:0]          stored_s_norm,
  output logic [12:0]         release_slot,

  output logic                fetch_request,
  output logic [12:0]         fetch_slot,
  input  logic                fetch_grant,
  output logic                read_request,
  output logic [12:0]         read_slot,
  input  logic [31:0]         ring_data,

  input  logic                frame_done,
  output logic                desc_push,
  output logic [9:0]          desc_tag,
  output logic [5:0]          desc_exp,
  output logic [11:0]         desc_n,
  output logic [ID_W-1:0]     desc_id,

  output logic                plan_push,
  output plan_t               plan,

  output logic                out_valid,
  output logic                out_first,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im,
  output logic                out_sat
);

  localparam int RING_SLOTS = 7168;
  localparam int FLIGHT_W = $clog2(F_MAX + 1);

  // Slots from the slot that reads a sample to the slot in which stage 1 has it
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 2;
  /* verilator lint_on UNUSEDPARAM */

  function automatic logic [12:0] ring_wrap(input logic [13:0] sum);
    return (sum >= 14'(RING_SLOTS)) ? 13'(sum - 14'(RING_SLOTS)) : sum[12:0];
  endfunction

  function automatic logic [11:0] times_radix(input logic [11:0] value, input logic [2:0] radix);
    case (radix)
      3'd2: return value << 1;
      3'd3: return value + (value << 1);
      3'd4: return value << 2;
      3'd5: return value + (value << 2);
      default: return value;
    endcase
  endfunction

  function automatic logic [14:0] times_radix_plus_one(input logic [11:0] value, input logic [2:0] radix);
    case (radix)
      3'd1: return 15'(value) << 1;
      3'd2: return 15'(value) + (15'(value) << 1);
      3'd3: return 15'(value) << 2;
      3'd4: return 15'(value) + (15'(value) << 2);
      3'd5: return (15'(value) << 1) + (15'(value) << 2);
      default: return 15'(value);
    endcase
  endfunction

  // Count frames stored in the ring
  typedef enum logic [2:0] {
    NEXT_EMPTY,
    NEXT_FETCH,
    NEXT_FETCH_DATA,
    NEXT_PENDING,
    NEXT_READY
  } next_state_t;

  next_state_t next_state;
  logic [9:0]  frames_ready;
  logic        take_head;
  logic        stored_spare;
  logic        start;

  assign fetch_request = (next_state == NEXT_EMPTY) & (frames_ready != 10'd0);
  assign take_head = (next_state == NEXT_EMPTY) & (frames_ready == 10'd0) & head_valid;
  assign stored_spare = frame_stored & ~take_head & (next_state != NEXT_PENDING);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_ready <= 10'd0;
    end else begin
      frames_ready <= frames_ready + 10'(stored_spare) - 10'(fetch_grant);
    end
  end

  // Hold the next frame
  // A frame that is still arriving when the sequencer looks for work is taken
  // from the input unit directly, so its plan is ready by its last beat.
  logic [12:0] following_slot;
  logic [12:0] next_first;
  logic [5:0]  next_size;
  logic [9:0]  next_tag;
  logic [3:0]  next_s_norm;
  logic        next_ready;
  logic [3:0]  start_s_norm;

  assign fetch_slot = following_slot;
  assign next_ready = (next_state == NEXT_READY) | ((next_state == NEXT_PENDING) & frame_stored);
  assign start_s_norm = (next_state == NEXT_READY) ? next_s_norm : stored_s_norm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_state <= NEXT_EMPTY;
    end else begin
      case (next_state)
        NEXT_EMPTY: begin
          if (fetch_grant) begin
            next_state <= NEXT_FETCH;
          end else if (take_head) begin
            next_state <= frame_stored ? NEXT_READY : NEXT_PENDING;
          end
        end
        NEXT_FETCH: begin
          next_state <= NEXT_FETCH_DATA;
        end
        NEXT_FETCH_DATA: begin
          next_state <= NEXT_READY;
        end
        NEXT_PENDING: begin
          if (start) begin
            next_state <= NEXT_EMPTY;
          end else if (frame_stored) begin
            next_state <= NEXT_READY;
          end else if (head_dropped) begin
            next_state <= NEXT_EMPTY;
          end
        end
        default: begin
          if (start) begin
            next_state <= NEXT_EMPTY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_grant) begin
      next_first <= ring_wrap(14'(following_slot) + 14'd1);
    end else if (take_head) begin
      next_first <= ring_wrap(14'(head_start) + 14'd1);
      next_size <= head_size;
      next_tag <= head_tag;
    end
    if (next_state == NEXT_FETCH_DATA) begin
      next_size <= ring_data[5:0];
      next_tag <= ring_data[15:6];
      next_s_norm <= ring_data[19:16];
    end else if (frame_stored && (take_head || next_state == NEXT_PENDING)) begin
      next_s_norm <= stored_s_norm;
    end
  end

  // Work out the plan of the next frame
  // One stage a step. Block sizes and twiddle exponents run forward from stage
  // 1, and read jumps backward from stage 7, trailing by one step. The plan
  // turns ready after step 11, which fixes the earliest read start.
  logic [3:0]         plan_step;
  logic               plan_ready;
  logic [11:0]        plan_n;
  logic [2:0]         plan_k;
  logic [20:0]        plan_radix;
  logic [13:0]        plan_shift;
  logic [15:0]        plan_gain;
  logic [4:0]         plan_shift_sum;
  logic [11:0]        block [1:STAGES];
  logic [Q_EXP_W-1:0] step_exp [1:STAGES];
  logic signed [12:0] jump [1:STAGES];
  logic [11:0]        block_run;
  logic [11:0]        span_run;
  logic [3:0]         exp_two;
  logic [2:0]         exp_three;
  logic [1:0]         exp_five;
  logic               plan_begin;
  logic [2:0]         forward_stage;
  logic [2:0]         backward_stage;
  logic [2:0]         forward_radix;
  logic [2:0]         backward_radix;
  logic [3:0]         exp_two_next;
  logic [2:0]         exp_three_next;
  logic [1:0]         exp_five_next;
  logic [14:0]        jump_span;
  logic [14:0]        jump_span_held;
  logic [2:0]         jump_stage;
  logic [20:0]        radix_forward;
  logic [20:0]        radix_backward;

  assign plan_begin = take_head | (next_state == NEXT_FETCH_DATA);
  assign size_idx_b = next_size;
  assign forward_stage = 3'(plan_step - 4'd1);
  assign backward_stage = 3'(4'd9 - plan_step);

  // Take the radices from two shift registers, so no step decodes a stage
  assign forward_radix = radix_forward[2:0];
  assign backward_radix = radix_backward[20:18];

  always_comb begin
    exp_two_next = exp_two;
    exp_three_next = exp_three;
    exp_five_next = exp_five;
    case (forward_radix)
      3'd2: exp_two_next = exp_two + 4'd1;
      3'd3: exp_three_next = exp_three + 3'd1;
      3'd4: exp_two_next = exp_two + 4'd2;
      3'd5: exp_five_next = exp_five + 2'd1;
      default: ;
    endcase
  end

  assign jump_span = times_radix_plus_one(span_run, backward_radix);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_step <= 4'd0;
      plan_ready <= 1'b0;
    end else if (plan_begin) begin
      plan_step <= 4'd1;
      plan_ready <= 1'b0;
    end else if ((next_state == NEXT_PENDING) && head_dropped && !frame_stored) begin
      plan_step <= 4'd0;
      plan_ready <= 1'b0;
    end else if (start) begin
      plan_ready <= 1'b0;
    end else if (plan_step == 4'd11) begin
      plan_step <= 4'd0;
      plan_ready <= 1'b1;
    end else if (plan_step != 4'd0) begin
      plan_step <= plan_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_step == 4'd1) begin
      plan_n <= entry_n_b;
      plan_k <= entry_k_b;
      plan_radix <= entry_radix_b;
      plan_shift <= entry_shift_b;
      plan_gain <= entry_gain_b;
      radix_forward <= entry_radix_b;
      radix_backward <= entry_radix_b;
      block_run <= 12'd1;
      span_run <= 12'd1;
      exp_two <= 4'd0;
      exp_three <= 3'd0;
      exp_five <= 2'd0;
    end
    if (plan_step >= 4'd2 && plan_step <= 4'd8) begin
      block[forward_stage] <= block_run;
      step_exp[forward_stage] <= {exp_two_next, exp_three_next, exp_five_next};
      block_run <= times_radix(block_run, forward_radix);
      exp_two <= exp_two_next;
      exp_three <= exp_three_next;
      exp_five <= exp_five_next;
      radix_forward <= radix_forward >> 3;
      radix_backward <= radix_backward << 3;
      jump_span_held <= jump_span;
      jump_stage <= backward_stage;
      span_run <= times_radix(span_run, backward_radix);
    end
    if (plan_step >= 4'd3 && plan_step <= 4'd9) begin
      jump[jump_stage] <= 13'(jump_span_held - 15'(plan_n));
    end

    if (plan_step == 4'd2) begin
      plan_shift_sum <= 5'(plan_shift[1:0]) + 5'(plan_shift[3:2]) + 5'(plan_shift[5:4])
                        + 5'(plan_shift[7:6]) + 5'(plan_shift[9:8]) + 5'(plan_shift[11:10])
                        + 5'(plan_shift[13:12]);
    end
  end

  // Start a frame
  // A frame starts once it is stored, its plan is ready, the previous read has
  // taken its last sample and fewer than F_MAX frames are in flight.
  logic                reading;
  logic                commit;
  logic                last_commit;
  logic [FLIGHT_W-1:0] in_flight;
  logic [ID_W-1:0]     frame_id;
  logic [11:0]         read_left;
  logic                read_first;
  logic [12:0]         read_base;
  logic [11:0]         read_offset;
  logic [2:0]          digit [1:STAGES];
  logic [2:0]          digit_top [1:STAGES];
  logic                digit_full [1:STAGES];
  logic signed [12:0]  read_jump [1:STAGES];
  logic [15:0]         read_gain;
  logic [3:0]          read_s_norm;

  assign commit = ~phase & slot_go & reading;
  assign last_commit = commit & (read_left == 12'd1);
  assign start = next_ready & plan_ready & (in_flight < FLIGHT_W'(F_MAX)) & (~reading | last_commit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      frame_id <= '0;
      following_slot <= 13'd0;
      release_slot <= 13'd0;
      plan_push <= 1'b0;
      desc_push <= 1'b0;
    end else begin
      in_flight <= in_flight + FLIGHT_W'(start) - FLIGHT_W'(frame_done);
      plan_push <= start;
      desc_push <= start;
      if (start) begin
        frame_id <= frame_id + 1'b1;
        following_slot <= ring_wrap(14'(next_first) + 14'(plan_n));
      end
      if (last_commit) begin
        release_slot <= following_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      desc_tag <= next_tag;
      desc_exp <= 6'(plan_shift_sum) - 6'(start_s_norm) - 6'(plan_k);
      desc_n <= plan_n;
      desc_id <= frame_id;
    end
  end

  // Broadcast the plan
  always_comb begin
    for (int stage = 1; stage <= STAGES; stage++) begin
      plan.stage[stage].radix = plan_radix[3*stage-1 -: 3];
      plan.stage[stage].p = block[stage];
      plan.stage[stage].shift = plan_shift[2*stage-1 -: 2];
      plan.stage[stage].q_exp = step_exp[stage];
    end
    plan.n = plan_n;
    plan.id = desc_id;
  end

  // Step the digit-reversed read
  // The lowest digit that is not at its top counts up and clears the digits
  // below it. The offset moves by that stage's jump, (r + 1) R - N, which is R
  // for its own digit less the span of the cleared ones.
  logic [11:0] offset_next;
  logic        carry_open;
  logic [2:0]  digit_next [1:STAGES];
  logic        digit_full_next [1:STAGES];

  always_comb begin
    offset_next = read_offset;
    carry_open = 1'b1;
    for (int stage = 1; stage <= STAGES; stage++) begin
      digit_next[stage] = digit[stage];
      digit_full_next[stage] = digit_full[stage];
      if (carry_open) begin
        if (digit_full[stage]) begin
          digit_next[stage] = 3'd0;
          digit_full_next[stage] = digit_top[stage] == 3'd0;
        end else begin
          digit_next[stage] = digit[stage] + 3'd1;
          digit_full_next[stage] = digit[stage] + 3'd1 == digit_top[stage];
          offset_next = 12'(13'(read_offset) + read_jump[stage]);
          carry_open = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (last_commit) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_left <= plan_n;
      read_first <= 1'b1;
      read_base <= next_first;
      read_offset <= 12'd0;
      read_gain <= plan_gain;
      read_s_norm <= start_s_norm;
      for (int stage = 1; stage <= STAGES; stage++) begin
        digit[stage] <= 3'd0;
        digit_top[stage] <= plan_radix[3*stage-1 -: 3] - 3'd1;
        digit_full[stage] <= plan_radix[3*stage-1 -: 3] == 3'd1;
        read_jump[stage] <= jump[stage];
      end
    end else if (commit) begin
      read_left <= read_left - 12'd1;
      read_first <= 1'b0;
      read_offset <= offset_next;
      for (int stage = 1; stage <= STAGES; stage++) begin
        digit[stage] <= digit_next[stage];
        digit_full[stage] <= digit_full_next[stage];
      end
    end
  end

  // Request the sample read
  // A read is requested in every slot while a frame is open and counts only when
  // the slot goes, so slot_go never has to be known a cycle early.
  assign read_request = reading | start;
  assign read_slot = reading ? ring_wrap(14'(read_base) + 14'(read_offset)) : next_first;

  // Capture the sample and normalise it
  logic                     read_live;
  logic                     read_live_first;
  logic [15:0]              frame_gain;
  logic [3:0]               frame_s_norm;
  logic                     sample_valid;
  logic                     sample_first;
  logic signed [15:0]       sample_re;
  logic signed [15:0]       sample_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_live <= 1'b0;
    end else if (!phase) begin
      read_live <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      read_live_first <= read_first;
    end
    if (commit && read_first) begin
      frame_gain <= read_gain;
      frame_s_norm <= read_s_norm;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else if (slot_end) begin
      sample_valid <= read_live;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      sample_first <= read_live_first;
      sample_re <= $signed(ring_data[15:0]) <<< frame_s_norm;
      sample_im <= $signed(ring_data[31:16]) <<< frame_s_norm;
    end
  end

  // Multiply by the gain in three parts
  // The gain splits into bits 4:0, 10:5 and 15:11, so the first cycle of the
  // slot holds three short products and the second adds them.
  logic                     product_valid;
  logic                     product_first;
  logic signed [21:0]       low_re;
  logic signed [21:0]       low_im;
  logic signed [22:0]       middle_re;
  logic signed [22:0]       middle_im;
  logic signed [21:0]       high_re;
  logic signed [21:0]       high_im;
  logic                     product_load;

  assign product_load = ~phase & slot_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (product_load) begin
      product_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_load) begin
      product_first <= sample_first;
      low_re <= sample_re * $signed({1'b0, frame_gain[4:0]});
      low_im <= sample_im * $signed({1'b0, frame_gain[4:0]});
      middle_re <= sample_re * $signed({1'b0, frame_gain[10:5]});
      middle_im <= sample_im * $signed({1'b0, frame_gain[10:5]});
      high_re <= sample_re * $signed({1'b0, frame_gain[15:11]});
      high_im <= sample_im * $signed({1'b0, frame_gain[15:11]});
    end
  end

  // Round to the mantissa width
  localparam logic signed [32:0] ROUND_HALF = 33'sd1 <<< (31 - W);

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_re = (33'(high_re) <<< 11) + (33'(middle_re) <<< 5) + 33'(low_re) + ROUND_HALF;
  assign sum_im = (33'(high_im) <<< 11) + (33'(middle_im) <<< 5) + 33'(low_im) + ROUND_HALF;

  // Clamp to W bits
  // At W = 14 the rounding can carry a full-scale sample times a gain near
  // 2^16 past 2^31, which bit 32 then shows.
  logic                clamp_re;
  logic                clamp_im;
  logic signed [W-1:0] value_re;
  logic signed [W-1:0] value_im;

  assign clamp_re = sum_re[32] ^ sum_re[31];
  assign clamp_im = sum_im[32] ^ sum_im[31];
  assign value_re = clamp_re ? {sum_re[32], {(W - 1){~sum_re[32]}}} : sum_re[31:32-W];
  assign value_im = clamp_im ? {sum_im[32], {(W - 1){~sum_im[32]}}} : sum_im[31:32-W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (slot_end) begin
      out_valid <= product_valid;
    end
  end

  // Flag a clamped sample, which stage 1 reports with its frame id
  always_ff @(posedge clk) begin
    if (slot_end) begin
      out_first <= product_first;
      out_re <= value_re;
      out_im <= value_im;
      out_sat <= clamp_re | clamp_im;
    end
  end

  // Check the frame bookkeeping
  assert property (@(posedge clk) disable iff (!rst_n) !(take_head && head_start != following_slot))
    else $error("arriving frame does not follow the last one in the ring");
  assert property (@(posedge clk) disable iff (!rst_n) !(in_flight == '0 && frame_done))
    else $error("frame done with no frame in flight");

endmodule
