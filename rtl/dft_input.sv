// Input unit

module dft_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phase,

  input  logic         input_enable,
  output logic         input_stopped,
  output logic         no_samples_held,
  output logic         len_err,
  output logic         size_err,

  input  logic [31:0]  s_axis_tdata,
  input  logic [15:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [5:0]   size_idx_a,
  input  logic [11:0]  size_n_a,

  input  logic         beat_done,
  input  logic         beat_held,

  output logic         write_request,
  output logic [10:0]  write_word,
  output logic [127:0] write_data,

  input  logic [12:0]  release_slot,
  output logic         head_valid,
  output logic [12:0]  head_start,
  output logic [5:0]   head_size,
  output logic [9:0]   head_tag,
  output logic         head_dropped,
  output logic         frame_stored,
  output logic [3:0]   stored_s_norm
);

  localparam int RING_SLOTS = 7168;

  // Keep this many slots free ahead of the write pointer. It covers the
  // partly filled word, the next descriptor slot and the beats already
  // accepted when the ring check drops s_axis_tready.
  localparam int RING_MARGIN = 16;

  // Half the held samples allowed beyond 2 N_max
  localparam int LIMIT_HALF_EXTRA = dft_pkg::INPUT_LIMIT_EXTRA / 2;

  function automatic logic [12:0] slot_step(input logic [12:0] slot, input logic [1:0] amount);
    logic [13:0] sum;
    sum = {1'b0, slot} + 14'(amount);
    if (sum >= 14'(RING_SLOTS)) begin
      sum = sum - 14'(RING_SLOTS);
    end
    return sum[12:0];
  endfunction

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  function automatic logic [3:0] norm_shift(input logic [15:0] peak);
    logic [3:0] shift;
    shift = 4'd15;
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      if (peak[bit_index]) begin
        shift = 4'(14 - bit_index);
      end
    end
    if (peak[15:14] != 2'b00) begin
      shift = 4'd0;
    end
    return shift;
  endfunction

  // Drop tready as soon as the reset asserts
  // rst_n comes from the reset synchroniser, which asserts without waiting for
  // a clock edge, so no beat is taken in the first cycles of a reset.
  logic tready;
  logic accept;
  logic port_open;
  logic port_open_next;

  assign s_axis_tready = tready & rst_n;
  assign accept = s_axis_tvalid & s_axis_tready;

  // Track a transform open at the port
  assign port_open_next = accept ? ~s_axis_tlast : port_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= port_open_next;
    end
  end

  // Capture the beat
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [15:0] beat_user;
  logic        beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= s_axis_tdata;
      beat_user <= s_axis_tuser;
      beat_last <= s_axis_tlast;
    end
  end

  // Classify the beat
  typedef enum logic [1:0] {
    FRAME_BETWEEN,
    FRAME_KEEP,
    FRAME_DROP
  } frame_state_t;

  frame_state_t frame_state;
  logic [11:0]  beats_left;
  logic [11:0]  beats_kept;
  logic         first_beat;
  logic         size_bad;
  logic         start_keep;
  logic         start_short;
  logic         start_bad;
  logic         keep_beat;
  logic         final_beat;
  logic         end_ok;
  logic         end_early;
  logic         end_late;
  logic         middle_beat;
  logic         store;
  logic         discard;

  assign size_idx_a = beat_user[5:0];
  assign first_beat = beat_valid & (frame_state == FRAME_BETWEEN);
  assign size_bad = beat_user[5:0] >= 6'(dft_plan_pkg::SIZE_COUNT);
  assign start_keep = first_beat & ~size_bad & ~beat_last;
  assign start_short = first_beat & ~size_bad & beat_last;
  assign start_bad = first_beat & size_bad;
  assign keep_beat = beat_valid & (frame_state == FRAME_KEEP);
  assign final_beat = beats_left == 12'd1;
  assign end_ok = keep_beat & beat_last & final_beat;
  assign end_early = keep_beat & beat_last & ~final_beat;
  assign end_late = keep_beat & ~beat_last & final_beat;
  assign middle_beat = keep_beat & ~beat_last & ~final_beat;
  assign store = start_keep | middle_beat | end_ok;
  assign discard = end_early | end_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_state <= FRAME_BETWEEN;
    end else if (start_keep) begin
      frame_state <= FRAME_KEEP;
    end else if (start_bad | end_late) begin
      frame_state <= beat_last ? FRAME_BETWEEN : FRAME_DROP;
    end else if (end_ok | end_early) begin
      frame_state <= FRAME_BETWEEN;
    end else if (beat_valid & beat_last) begin
      frame_state <= FRAME_BETWEEN;
    end
  end

  // Count the beats of the open frame
  logic [5:0]  frame_size;
  logic [9:0]  frame_tag;
  logic [15:0] frame_peak;
  logic [15:0] beat_peak;
  logic [15:0] final_peak;
  logic [3:0]  frame_s_norm;

  assign beat_peak = magnitude(beat_data[15:0]) | magnitude(beat_data[31:16]);
  assign final_peak = frame_peak | beat_peak;
  assign frame_s_norm = norm_shift(final_peak);

  always_ff @(posedge clk) begin
    if (start_keep) begin
      beats_left <= size_n_a - 12'd1;
      beats_kept <= 12'd1;
      frame_size <= beat_user[5:0];
      frame_tag <= beat_user[15:6];
      frame_peak <= beat_peak;
    end else if (middle_beat) begin
      beats_left <= beats_left - 12'd1;
      beats_kept <= beats_kept + 12'd1;
      frame_peak <= final_peak;
    end
  end

  // Report errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      len_err <= 1'b0;
      size_err <= 1'b0;
    end else begin
      len_err <= start_short | discard;
      size_err <= start_bad;
    end
  end

  // Fill words of four samples
  // A kept frame's last beat also reserves the next frame's descriptor slot,
  // so every frame starts behind its own descriptor.
  logic [12:0]  write_slot;
  logic [12:0]  frame_start;
  logic [12:0]  frame_start_next;
  logic [1:0]   lane;
  logic [10:0]  slot_word;
  logic [127:0] pack;
  logic [127:0] pack_next;
  logic [127:0] first_word;
  logic         word_full;
  logic         save_first;
  logic         push;

  assign lane = write_slot[1:0];
  assign slot_word = write_slot[12:2];
  assign frame_start_next = end_ok ? slot_step(write_slot, 2'd1) : frame_start;
  assign word_full = (store & (lane == 2'd3)) | (end_ok & (lane == 2'd2));
  assign save_first = word_full & (slot_word == frame_start_next[12:2]);
  assign push = (store & (lane == 2'd3)) | end_ok;

  // Write the incoming lane
  // Each lane is compared and written through a constant select, because a
  // write at a variable offset becomes a shift with a negative base in the
  // synthesized netlist, which the simulator reads as offset zero.
  always_comb begin
    pack_next = pack;
    for (int lane_index = 0; lane_index < 4; lane_index++) begin
      if (store && lane == 2'(lane_index)) begin
        pack_next[32*lane_index +: 32] = beat_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 13'd1;
      frame_start <= 13'd0;
    end else begin
      frame_start <= frame_start_next;
      if (discard) begin
        write_slot <= slot_step(frame_start, 2'd1);
      end else if (end_ok) begin
        write_slot <= slot_step(write_slot, 2'd2);
      end else if (store) begin
        write_slot <= slot_step(write_slot, 2'd1);
      end
    end
  end

  // Load the pack register, or restore it on a rewind
  // Once the frame has filled its first word, the pack register holds later
  // words, so the lanes in front of the descriptor come back from the copy.
  always_ff @(posedge clk) begin
    if (discard && slot_word != frame_start[12:2]) begin
      pack <= first_word;
    end else begin
      pack <= pack_next;
    end
  end

  // Save the first word of the frame
  always_ff @(posedge clk) begin
    if (save_first) begin
      first_word <= pack_next;
    end
  end

  // Queue words for the ring
  logic [1:0]   queue_count;
  logic [127:0] queue_data [2];
  logic [10:0]  queue_word [2];
  logic         queue_tail [2];
  logic         queue_busy;
  logic         queue_take;
  logic         queue_head_tail;
  logic         queue_run;
  logic         queue_pop;

  assign queue_busy = (queue_count != 2'd0) | push;
  assign queue_take = ~phase & queue_busy;
  assign queue_head_tail = (queue_count != 2'd0) ? queue_tail[0] : end_ok;
  assign queue_pop = queue_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_data[0] <= queue_data[1];
      queue_word[0] <= queue_word[1];
      queue_tail[0] <= queue_tail[1];
    end
    if (push) begin
      if (queue_count - 2'(queue_pop) == 2'd0) begin
        queue_data[0] <= pack_next;
        queue_word[0] <= slot_word;
        queue_tail[0] <= end_ok;
      end else begin
        queue_data[1] <= pack_next;
        queue_word[1] <= slot_word;
        queue_tail[1] <= end_ok;
      end
    end
  end

  // Rewrite the first word with the descriptor
  // The saved copy of the frame's first word goes out again with the descriptor
  // in its lane, after every queued word.
  logic         desc_pending;
  logic [10:0]  desc_word;
  logic [127:0] desc_data;
  logic         desc_take;
  logic         desc_run;
  logic [31:0]  descriptor;

  assign desc_take = ~phase & ~queue_busy & desc_pending;
  assign descriptor = {12'd0, frame_s_norm, frame_tag, frame_size};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_pending <= 1'b0;
    end else if (end_ok) begin
      desc_pending <= 1'b1;
    end else if (desc_run) begin
      desc_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (end_ok) begin
      desc_word <= frame_start[12:2];
      for (int lane_index = 0; lane_index < 4; lane_index++) begin
        if (frame_start[1:0] == 2'(lane_index)) begin
          desc_data[32*lane_index +: 32] <= descriptor;
        end else begin
          desc_data[32*lane_index +: 32] <= first_word[32*lane_index +: 32];
        end
      end
    end
  end

  // Drive the ring
  assign write_request = queue_busy | desc_pending;
  assign write_word = (queue_count != 2'd0) ? queue_word[0] : (push ? slot_word : desc_word);
  assign write_data = desc_run ? desc_data : queue_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_run <= 1'b0;
      desc_run <= 1'b0;
      frame_stored <= 1'b0;
    end else begin
      queue_run <= queue_take;
      desc_run <= desc_take;
      frame_stored <= queue_take & queue_head_tail;
    end
  end

  // Track the closing frame
  // A frame is closed from its last beat until its last word is written. The
  // oldest frame that is not yet stored is the head for the sequencer.
  logic        closing;
  logic [12:0] closing_start;
  logic [5:0]  closing_size;
  logic [9:0]  closing_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= 1'b0;
    end else if (end_ok) begin
      closing <= 1'b1;
    end else if (frame_stored) begin
      closing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (end_ok) begin
      closing_start <= frame_start;
      closing_size <= frame_size;
      closing_tag <= frame_tag;
      stored_s_norm <= frame_s_norm;
    end
  end

  assign head_valid = closing | (frame_state == FRAME_KEEP);
  assign head_start = closing ? closing_start : frame_start;
  assign head_size = closing ? closing_size : frame_size;
  assign head_tag = closing ? closing_tag : frame_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_dropped <= 1'b0;
    end else begin
      head_dropped <= discard & ~closing;
    end
  end

  // Count the samples held
  logic [12:0] held;
  logic [11:0] largest_n;
  logic [11:0] largest_base;
  logic [11:0] largest_next;
  logic [11:0] limit_half;
  logic [12:0] held_limit;

  assign no_samples_held = held == 13'd0;
  assign largest_base = no_samples_held ? 12'd0 : largest_n;
  assign largest_next = (start_keep && size_n_a > largest_base) ? size_n_a : largest_base;
  assign held_limit = {limit_half, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 13'd0;
      largest_n <= 12'd0;
      limit_half <= 12'(LIMIT_HALF_EXTRA);
    end else begin
      held <= held + 13'(store) - 13'(beat_done) - (discard ? 13'(beats_kept) : 13'd0);
      largest_n <= largest_next;

      // Raise the limit a cycle after N_max to keep the size table read off
      // the adder. The lag can hold a beat back for one cycle at the start of
      // a larger frame, never longer.
      limit_half <= largest_n + 12'(LIMIT_HALF_EXTRA);
    end
  end

  // Check the ring space
  logic [13:0] ring_used;
  logic        ring_room;

  always_comb begin
    ring_used = {1'b0, write_slot} - {1'b0, release_slot};
    if (write_slot < release_slot) begin
      ring_used = ring_used + 14'(RING_SLOTS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_room <= 1'b0;
    end else begin
      ring_room <= ring_used <= 14'(RING_SLOTS - RING_MARGIN);
    end
  end

  // Decide the next tready
  // Beats accepted now or still in the capture register are not in held yet,
  // so they are added here. The three thresholds are compared side by side to
  // keep beat_valid and the port's accept off the subtraction.
  logic signed [14:0] headroom;
  logic               room_one;
  logic               room_two;
  logic               room_three;
  logic               room;

  assign headroom = $signed({2'b00, held_limit}) - $signed({2'b00, held});
  assign room_one = headroom >= 15'sd1;
  assign room_two = headroom >= 15'sd2;
  assign room_three = headroom >= 15'sd3;

  always_comb begin
    case ({accept, beat_valid})
      2'b00: room = room_one;
      2'b01, 2'b10: room = room_two;
      default: room = room_three;
    endcase
  end

  // Take no beat while the sink holds one back
  // The engine then resumes with the samples that it held when the sink
  // stopped, so a stop costs neither rate nor latency once those have left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready <= 1'b0;
    end else begin
      tready <= (input_enable | port_open_next) & room & ring_room & ~beat_held;
    end
  end

  // Report a stopped input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_stopped <= 1'b0;
    end else begin
      input_stopped <= ~input_enable & ~port_open & ~tready & ~beat_valid & ~write_request
                       & ~queue_run & ~desc_run & ~closing;
    end
  end

  // Check the write queue
  assert property (@(posedge clk) disable iff (!rst_n) !(push && queue_count == 2'd2 && !queue_pop))
    else $error("ring write queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(end_ok && desc_pending && !desc_run))
    else $error("descriptor overwritten before its write");
  assert property (@(posedge clk) disable iff (!rst_n) !(end_ok && closing && !frame_stored))
    else $error("frame closed before the previous one was stored");

endmodule
