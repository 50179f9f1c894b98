// Input side unit testbench

`timescale 1ns/1ps

module input_tb #(
  parameter int W = 16
);

  import dft_pkg::*;

  localparam int STIMULUS_WORDS = 1 << 18;
  localparam int EXPECT_WORDS = 1 << 18;
  localparam int SIZES = 53;
  localparam int OP_BEAT = 0;
  localparam int OP_DRAIN = 1;
  localparam int OP_MODE = 2;
  localparam int OP_ENABLE = 3;
  localparam int OP_RESET = 4;
  localparam int OP_WAIT = 5;
  localparam int OP_STOP_CHECK = 7;
  localparam int OP_FMAX_CHECK = 8;
  localparam int OP_END = 15;

  // Vectors
  logic [63:0]  stimulus [STIMULUS_WORDS];
  logic [63:0]  expect_words [EXPECT_WORDS];
  logic [127:0] table_words [SIZES];
  logic [63:0]  plan_words [SIZES*STAGES];
  int           header_at [$];
  string        folder;

  // Clock, reset and pipe control
  logic clk = 1'b0;
  logic reset_pin = 1'b0;
  logic rst_n;
  logic slot_request = 1'b0;
  logic phase;
  logic slot_go;
  logic slot_end;
  longint cycle = 0;

  always #0.4444 clk = ~clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  dft_reset_sync u_reset (
    .clk       (clk),
    .rst_n     (reset_pin),
    .rst_n_sync(rst_n)
  );

  dft_pipe_ctrl u_pipe (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_request(slot_request),
    .phase       (phase),
    .slot_go     (slot_go),
    .slot_end    (slot_end)
  );

  // Units under test
  logic [31:0]  s_axis_tdata = '0;
  logic [15:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         input_enable = 1'b1;
  logic         input_stopped;
  logic         no_samples_held;
  logic         len_err;
  logic         size_err;
  logic [5:0]   size_idx_a;
  logic [11:0]  size_n_a;
  logic         beat_done = 1'b0;
  logic         beat_held = 1'b0;
  logic         write_request;
  logic [10:0]  write_word;
  logic [127:0] write_data;
  logic [12:0]  release_slot;
  logic         head_valid;
  logic [12:0]  head_start;
  logic [5:0]   head_size;
  logic [9:0]   head_tag;
  logic         head_dropped;
  logic         frame_stored;
  logic [3:0]   stored_s_norm;
  logic         fetch_request;
  logic [12:0]  fetch_slot;
  logic         fetch_grant;
  logic         read_request;
  logic [12:0]  read_slot;
  logic [31:0]  ring_data;
  logic [5:0]   size_idx_b;
  logic [127:0] entry_b;
  logic         frame_done = 1'b0;
  logic         desc_push;
  logic [9:0]   desc_tag;
  logic [5:0]   desc_exp;
  logic [11:0]  desc_n;
  logic [ID_W-1:0] desc_id;
  logic         plan_push;
  plan_t        plan;
  logic         out_valid;
  logic         out_first;
  logic signed [W-1:0] out_re;
  logic signed [W-1:0] out_im;

  assign size_n_a = (size_idx_a < 6'(SIZES)) ? table_words[size_idx_a][11:0] : 12'd0;
  assign entry_b = (size_idx_b < 6'(SIZES)) ? table_words[size_idx_b] : '0;

  dft_input dut_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .phase          (phase),
    .input_enable   (input_enable),
    .input_stopped  (input_stopped),
    .no_samples_held(no_samples_held),
    .len_err        (len_err),
    .size_err       (size_err),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .size_idx_a     (size_idx_a),
    .size_n_a       (size_n_a),
    .beat_done      (beat_done),
    .beat_held      (beat_held),
    .write_request  (write_request),
    .write_word     (write_word),
    .write_data     (write_data),
    .release_slot   (release_slot),
    .head_valid     (head_valid),
    .head_start     (head_start),
    .head_size      (head_size),
    .head_tag       (head_tag),
    .head_dropped   (head_dropped),
    .frame_stored   (frame_stored),
    .stored_s_norm  (stored_s_norm)
  );

  dft_ring dut_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_hold    (1'b0),
    .phase        (phase),
    .write_request(write_request),
    .write_word   (write_word),
    .write_data   (write_data),
    .fetch_request(fetch_request),
    .fetch_slot   (fetch_slot),
    .fetch_grant  (fetch_grant),
    .read_request (read_request),
    .read_slot    (read_slot),
    .ring_data    (ring_data)
  );

  dft_sequencer #(.W(W)) dut_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .phase        (phase),
    .slot_go      (slot_go),
    .slot_end     (slot_end),
    .size_idx_b   (size_idx_b),
    .entry_n_b    (entry_b[11:0]),
    .entry_k_b    (entry_b[18:16]),
    .entry_radix_b(entry_b[52:32]),
    .entry_shift_b(entry_b[77:64]),
    .entry_gain_b (entry_b[111:96]),
    .head_valid   (head_valid),
    .head_start   (head_start),
    .head_size    (head_size),
    .head_tag     (head_tag),
    .head_dropped (head_dropped),
    .frame_stored (frame_stored),
    .stored_s_norm(stored_s_norm),
    .release_slot (release_slot),
    .fetch_request(fetch_request),
    .fetch_slot   (fetch_slot),
    .fetch_grant  (fetch_grant),
    .read_request (read_request),
    .read_slot    (read_slot),
    .ring_data    (ring_data),
    .frame_done   (frame_done),
    .desc_push    (desc_push),
    .desc_tag     (desc_tag),
    .desc_exp     (desc_exp),
    .desc_n       (desc_n),
    .desc_id      (desc_id),
    .plan_push    (plan_push),
    .plan         (plan),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_re       (out_re),
    .out_im       (out_im)
  );

  // Report failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("FAIL");
      $finish;
    end
  endfunction

  // Bench modes
  int  stall_percent = 0;
  bit  sink_hold = 1'b0;
  int  sink_stall_percent = 0;
  int  sink_delay = 40;
  bit  measure = 1'b0;
  bit  stop_check = 1'b0;
  bit  limit_check = 1'b0;

  always_ff @(posedge clk) begin
    slot_request <= ($urandom_range(99) >= stall_percent);
  end

  // Model the port: counted samples, N_max and errors
  typedef enum {PORT_BETWEEN, PORT_KEEP, PORT_DROP} port_state_t;

  port_state_t port_state = PORT_BETWEEN;
  int          port_left = 0;
  int          port_kept = 0;
  int          held_model = 0;
  int          largest_model = 0;
  int          len_errors_model = 0;
  int          size_errors_model = 0;
  int          len_errors_seen = 0;
  int          size_errors_seen = 0;
  bit          enable_before = 1'b1;
  bit          open_before = 1'b0;
  int          low_run = 0;
  int          low_run_max = 0;
  int          stall_run = 0;
  int          limit_stops = 0;
  int          sink_stops = 0;
  int          reset_quiet = 0;
  longint      last_accept_cycle = 0;
  longint      frame_last_beat [$];
  int          frames_sent = 0;
  bit          store_check = 1'b0;
  bit          store_expected = 1'b0;
  bit          beat_kept = 1'b0;
  int          dropped_beats = 0;
  bit          held_before = 1'b0;
  int          held_at_hold = 0;
  bit          hold_took_beat = 1'b0;
  int          held_cycles = 0;
  int          sink_holds = 0;
  int          late_beats = 0;
  int          limit_fills = 0;
  int          mode_fills = 0;

  function automatic int limit_model();
    return 2 * largest_model + INPUT_LIMIT_EXTRA;
  endfunction

  always @(posedge clk) begin
    automatic bit accept = s_axis_tvalid & s_axis_tready;
    automatic int size = s_axis_tuser[5:0];

    if (!rst_n) begin
      reset_quiet = 3;
      store_check = 1'b0;
      held_before = 1'b0;
    end else begin
      if (reset_quiet > 0) begin
        reset_quiet--;
      end

      // Only kept beats reach the ring, in the cycle after they are accepted
      if (store_check && dut_input.store && !store_expected) begin
        fail("input unit stored a beat that the port model drops");
      end
      if (store_check && !dut_input.store && store_expected) begin
        fail("input unit dropped a beat that the port model keeps");
      end
      store_check = 1'b0;
      beat_kept = 1'b0;

      // tready only while enabled or inside a transform
      if (s_axis_tready && !enable_before && !open_before) begin
        fail("tready high while disabled between transforms");
      end
      if (accept && stop_check) begin
        fail("beat accepted while the input should be stopped");
      end
      if (input_stopped && (port_state != PORT_BETWEEN || s_axis_tready || input_enable && enable_before)) begin
        fail("input reports a stop while it can still take a beat");
      end

      if (held_model == 0) begin
        largest_model = 0;
      end

      if (accept) begin
        last_accept_cycle = cycle;

        // Check that no beat enters right after the sink held one back
        // tready is a register, so a beat may still enter in the first cycle of
        // a hold. Only the first late beat is an error at once, so that the
        // checks of later cases still run, and the rest are counted at the end.
        if (held_before) begin
          if (late_beats == 0) begin
            fail($sformatf("beat accepted in the cycle after the sink held one back, %0d samples held",
                           held_model));
          end
          late_beats++;
        end

        if (port_state == PORT_BETWEEN && size < SIZES && !s_axis_tlast) begin
          if (table_words[size][11:0] > largest_model) begin
            largest_model = table_words[size][11:0];
          end
        end
        if (held_model + 1 > limit_model()) begin
          fail($sformatf("beat accepted with %0d samples held, limit %0d", held_model, limit_model()));
        end
        case (port_state)
          PORT_BETWEEN: begin
            if (size >= SIZES) begin
              size_errors_model++;
              port_state = s_axis_tlast ? PORT_BETWEEN : PORT_DROP;
            end else if (s_axis_tlast) begin
              len_errors_model++;
            end else begin
              port_state = PORT_KEEP;
              port_left = table_words[size][11:0] - 1;
              port_kept = 1;
              held_model++;
              beat_kept = 1'b1;
            end
          end
          PORT_KEEP: begin
            if (s_axis_tlast && port_left == 1) begin
              held_model++;
              beat_kept = 1'b1;
              port_state = PORT_BETWEEN;
              frame_last_beat.push_back(cycle);
              frames_sent++;
            end else if (s_axis_tlast || port_left == 1) begin
              len_errors_model++;
              held_model -= port_kept;
              port_state = s_axis_tlast ? PORT_BETWEEN : PORT_DROP;
            end else begin
              held_model++;
              beat_kept = 1'b1;
              port_kept++;
              port_left--;
            end
          end
          default: begin
            if (s_axis_tlast) begin
              port_state = PORT_BETWEEN;
            end
          end
        endcase
        store_check = 1'b1;
        store_expected = beat_kept;
        if (!beat_kept) begin
          dropped_beats++;
        end
        if (beat_kept && held_model == limit_model()) begin
          limit_fills++;
          mode_fills++;
        end
      end

      if (beat_done) begin
        held_model--;
      end

      // Note the held samples as the sink starts to hold a beat back
      if (beat_held && !held_before) begin
        held_at_hold = held_model;
        hold_took_beat = accept;
        sink_holds++;
      end
      if (beat_held) begin
        held_cycles++;
      end

      if (len_err) begin
        len_errors_seen++;
      end
      if (size_err) begin
        size_errors_seen++;
      end

      // tready may lag the model by a few cycles, never more
      if (s_axis_tvalid && !s_axis_tready && (input_enable || port_state != PORT_BETWEEN)
          && held_model + 3 <= limit_model() && reset_quiet == 0 && !held_before) begin
        low_run++;
        if (low_run > low_run_max) begin
          low_run_max = low_run;
        end
        if (low_run > 4) begin
          fail($sformatf("tready low with %0d samples held of %0d, the unit counts %0d of %0d, ring room %0d",
                         held_model, limit_model(), dut_input.held, dut_input.held_limit, dut_input.ring_room));
        end
      end else begin
        low_run = 0;
      end

      // Check where a held sink has stopped the source
      // A hold that begins while the input takes beats stops it with the
      // samples held at the hold's first cycle. Otherwise the input must have
      // stopped at its limit.
      if (sink_hold && s_axis_tvalid && !s_axis_tready) begin
        stall_run++;
        if (stall_run == 200) begin
          automatic int expected = (beat_held && hold_took_beat) ? held_at_hold : limit_model();
          if (held_model != expected) begin
            fail($sformatf("input stopped at %0d samples held, expected %0d (limit %0d)", held_model, expected,
                           limit_model()));
          end
          if (expected < limit_model()) begin
            sink_stops++;
          end else begin
            limit_stops++;
          end
          $display("  cycle %0d: input stopped with the sink held at %0d samples held, limit %0d", cycle,
                   held_model, limit_model());
          sink_hold = 1'b0;
        end
      end else begin
        stall_run = 0;
      end

      held_before = beat_held;
      enable_before = input_enable;
      open_before = port_state != PORT_BETWEEN;
    end
  end

  // Model the rest of the pipe and the sink
  typedef struct {
    longint ready_at;
    bit     last;
    int     id;
  } sink_entry_t;

  sink_entry_t sink_queue [$];
  int          in_flight = 0;
  int          in_flight_max = 0;
  longint      last_desc_cycle = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      sink_queue.delete();
      beat_done <= 1'b0;
      beat_held <= 1'b0;
      frame_done <= 1'b0;
      in_flight = 0;
    end else begin
      automatic bit sink_valid = sink_queue.size() > 0 && sink_queue[0].ready_at <= cycle;
      automatic bit sink_ready = !sink_hold;

      // Stall a ready sink at random
      if (sink_ready && sink_stall_percent != 0) begin
        sink_ready = $urandom_range(99) >= sink_stall_percent;
      end

      beat_done <= 1'b0;
      beat_held <= sink_valid && !sink_ready;
      frame_done <= 1'b0;
      if (sink_valid && sink_ready) begin
        beat_done <= 1'b1;
        frame_done <= sink_queue[0].last;
        if (sink_queue[0].last) begin
          in_flight--;
        end
        void'(sink_queue.pop_front());
      end
      if (desc_push) begin
        in_flight++;
        last_desc_cycle = cycle;
        if (in_flight > in_flight_max) begin
          in_flight_max = in_flight;
        end
        if (in_flight > F_MAX) begin
          fail("more than F_MAX frames in flight");
        end
      end
    end
  end

  // Check descriptors, plans and samples
  int     desc_frame = 0;
  int     stream_frame = 0;
  int     stream_word = 0;
  int     stream_left = 0;
  int     frames_checked = 0;
  int     samples_checked = 0;
  int     latency_min = 1 << 30;
  int     latency_max = 0;
  int     latency_count = 0;
  int     epoch = 0;
  int     epoch_first = 0;
  int     frame_samples = 0;

  function automatic logic [63:0] header(int frame);
    if (frame >= header_at.size()) begin
      return '0;
    end
    return expect_words[header_at[frame]];
  endfunction

  always @(posedge clk) begin
    if (rst_n && desc_push) begin
      automatic logic [63:0] head = header(desc_frame);
      automatic int size = head[33:28];
      if (desc_frame >= header_at.size() || head[47:40] != epoch) begin
        fail("descriptor push with no frame expected");
      end else begin
        if (desc_n != head[11:0] || desc_tag != head[21:12] || desc_exp != head[27:22]) begin
          fail($sformatf("frame %0d descriptor n %0d tag %0d exp %0d, expected %0d %0d %0d", desc_frame,
                         desc_n, desc_tag, $signed(desc_exp), head[11:0], head[21:12], $signed(head[27:22])));
        end
        if (desc_id != ID_W'(desc_frame - epoch_first)) begin
          fail($sformatf("frame %0d has id %0d", desc_frame, desc_id));
        end
        if (!plan_push || plan.n != head[11:0] || plan.id != desc_id) begin
          fail($sformatf("frame %0d plan push does not match its descriptor", desc_frame));
        end
        for (int stage = 1; stage <= STAGES; stage++) begin
          automatic logic [63:0] expected = plan_words[size * STAGES + stage - 1];
          automatic logic [127:0] entry = table_words[size];
          if (plan.stage[stage].radix != entry[32 + 3*(stage-1) +: 3]
              || plan.stage[stage].shift != entry[64 + 2*(stage-1) +: 2]
              || plan.stage[stage].p != expected[11:0]
              || plan.stage[stage].q_exp != expected[32 +: dft_pkg::Q_EXP_W]) begin
            fail($sformatf("frame %0d stage %0d plan radix %0d p %0d shift %0d step exponents %0h", desc_frame,
                           stage, plan.stage[stage].radix, plan.stage[stage].p, plan.stage[stage].shift,
                           plan.stage[stage].q_exp));
          end
        end
      end
      desc_frame++;
    end else if (rst_n && plan_push) begin
      fail("plan push without descriptor push");
    end

    // Stage 1 takes the stream in the first cycle of a granted slot
    if (rst_n && slot_go && !phase) begin
      if (out_valid) begin
        if (out_first) begin
          automatic logic [63:0] head = header(stream_frame);
          if (stream_left != 0) begin
            fail($sformatf("frame %0d started with %0d samples of the last one missing", stream_frame,
                           stream_left));
          end
          if (stream_frame >= header_at.size() || head[47:40] != epoch) begin
            fail("stream frame with no frame expected");
          end
          stream_word = header_at[stream_frame] + 1;
          stream_left = head[11:0];
          if (measure && stream_frame < frame_last_beat.size()) begin
            automatic int latency = int'(cycle - frame_last_beat[stream_frame]);
            latency_count++;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
          end
          stream_frame++;
        end else if (stream_left == 0) begin
          fail("stream sample outside a frame");
        end
        if (stream_left != 0) begin
          automatic logic [63:0] expected = expect_words[stream_word];
          if (out_re != W'(expected[19:0]) || out_im != W'(expected[39:20])) begin
            fail($sformatf("frame %0d sample %0d (input index %0d) is %0d %0d, expected %0d %0d",
                           stream_frame - 1, stream_word - header_at[stream_frame - 1] - 1, expected[51:40],
                           out_re, out_im, $signed(W'(expected[19:0])), $signed(W'(expected[39:20]))));
          end
          samples_checked++;
          stream_word++;
          stream_left--;
          frame_samples++;

          // The delay lines let no sample of a frame out before its last one is read
          if (stream_left == 0) begin
            for (int sample = 0; sample < frame_samples; sample++) begin
              sink_queue.push_back('{ready_at: cycle + sink_delay, last: sample == frame_samples - 1, id: 0});
            end
            frame_samples = 0;
            frames_checked++;
          end
        end
      end else if (stream_left != 0) begin
        fail("bubble inside a frame");
      end
    end
  end

  // Count the lanes of descriptor rewrites and fetches
  int rewrite_lanes [4] = '{default: 0};
  int fetch_lanes [4] = '{default: 0};

  always @(posedge clk) begin
    if (rst_n && dut_input.end_ok) begin
      rewrite_lanes[dut_input.frame_start[1:0]]++;
    end
    if (rst_n && fetch_grant) begin
      fetch_lanes[fetch_slot[1:0]]++;
    end
  end

  // Watch the ring wrap
  int ring_wraps = 0;
  logic [10:0] last_word = '0;

  always @(posedge clk) begin
    if (rst_n && write_request && !phase) begin
      if (write_word < last_word && last_word - write_word > 11'd1000) begin
        ring_wraps++;
      end
      last_word = write_word;
    end
  end

  // Drive the source
  task automatic offer(logic [63:0] word);
    s_axis_tdata = word[31:0];
    s_axis_tuser = word[47:32];
    s_axis_tlast = word[48];
    s_axis_tvalid = 1'b1;
  endtask

  task automatic send(logic [63:0] word);
    if (word[59:56] != 0) begin
      s_axis_tvalid = 1'b0;
      repeat (int'(word[59:56])) @(posedge clk);
      #0.05;
    end
    offer(word);
    do begin
      @(negedge clk);
    end while (!s_axis_tready);
    @(posedge clk);
    #0.05;
    s_axis_tvalid = 1'b0;
  endtask

  task automatic drain();
    automatic int waited = 0;
    s_axis_tvalid = 1'b0;
    while (stream_frame < frames_sent || stream_left != 0 || sink_queue.size() != 0 || !no_samples_held
           || held_model != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 400000) begin
        fail($sformatf("engine did not drain: frame %0d of %0d, %0d held", stream_frame, header_at.size(),
                       held_model));
        $display("FAIL");
        $finish;
      end
    end
    repeat (10) @(posedge clk);
    #0.05;
  endtask

  task automatic apply_reset(int cycles);
    #0.3;
    reset_pin = 1'b0;
    #0.01;
    if (s_axis_tready !== 1'b0) begin
      fail("tready not low at once when the reset asserts");
    end
    epoch++;
    while (desc_frame < header_at.size() && header(desc_frame)[47:40] < epoch) desc_frame++;
    while (stream_frame < header_at.size() && header(stream_frame)[47:40] < epoch) stream_frame++;
    stream_left = 0;
    frame_samples = 0;
    epoch_first = desc_frame;
    frames_sent = stream_frame;
    port_state = PORT_BETWEEN;
    held_model = 0;
    largest_model = 0;
    frame_last_beat.delete();
    for (int frame = 0; frame < stream_frame; frame++) frame_last_beat.push_back(0);

    // Offer a beat during the reset, which must not be taken
    s_axis_tvalid = 1'b1;
    s_axis_tlast = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.3;
    reset_pin = 1'b1;
  endtask

  // Run the stimulus
  initial begin
    automatic int index = 0;
    automatic bit running = 1'b1;

    if (!$value$plusargs("folder=%s", folder)) begin
      $display("FAIL: no +folder");
      $finish;
    end
    $readmemh({folder, "/table.hex"}, table_words);
    $readmemh({folder, "/plans.hex"}, plan_words);
    for (int word = 0; word < STIMULUS_WORDS; word++) stimulus[word] = {4'(OP_END), 60'd0};
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    for (int word = 0; word < EXPECT_WORDS; word++) expect_words[word] = '1;
    $readmemh({folder, "/expect.hex"}, expect_words);

    // Index the frame headers
    begin
      automatic int word = 0;
      while (word < EXPECT_WORDS && expect_words[word] != '1) begin
        header_at.push_back(word);
        word += 1 + int'(expect_words[word][11:0]);
      end
    end
    $display("input bench: W = %0d, %0d frames expected", W, header_at.size());

    repeat (5) @(posedge clk);
    #0.3;
    reset_pin = 1'b1;
    repeat (5) @(posedge clk);
    #0.05;

    while (running) begin
      automatic logic [63:0] word = stimulus[index];
      index++;
      case (int'(word[63:60]))
        OP_BEAT: send(word);
        OP_DRAIN: begin
          drain();
          $display("  cycle %0d: drained after %0d frames", cycle, frames_checked);
        end
        OP_MODE: begin
          stall_percent = word[7:0];
          sink_hold = word[8];
          sink_delay = word[31:16];
          measure = word[32];
          sink_stall_percent = word[55:49];
          if (limit_check && mode_fills == 0) begin
            fail("the held samples never reached 2 N_max + 232 with a ready sink");
          end else if (limit_check) begin
            $display("  cycle %0d: beats that filled the engine to 2 N_max + 232 with a ready sink: %0d", cycle,
                     mode_fills);
          end
          limit_check = word[48];
          mode_fills = 0;
        end
        OP_ENABLE: input_enable = word[0];
        OP_RESET: begin
          apply_reset(word[7:0]);
          $display("  cycle %0d: reset applied", cycle);
        end
        OP_WAIT: repeat (int'(word[31:0])) @(posedge clk);
        OP_STOP_CHECK: begin
          automatic int waited = 0;
          stop_check = 1'b1;
          offer(stimulus[index]);
          while (!input_stopped) begin
            @(posedge clk);
            waited++;
            if (waited > int'(word[31:0])) begin
              fail("input did not report a stop");
              break;
            end
          end
          repeat (20) @(posedge clk);
          #0.05;
          stop_check = 1'b0;
          $display("  cycle %0d: input stopped after %0d cycles", cycle, waited);
        end
        OP_FMAX_CHECK: begin
          repeat (int'(word[31:0])) @(posedge clk);
          if (in_flight != F_MAX || cycle - last_desc_cycle < 1000) begin
            fail($sformatf("%0d frames in flight with the sink held, last start %0d cycles ago", in_flight,
                           cycle - last_desc_cycle));
          end
          $display("  cycle %0d: %0d frames in flight with the sink held", cycle, in_flight);
        end
        default: running = 1'b0;
      endcase
    end

    // Totals
    if (stream_frame != header_at.size()) begin
      fail($sformatf("%0d of %0d frames reached stage 1", stream_frame, header_at.size()));
    end
    if (len_errors_seen != len_errors_model || size_errors_seen != size_errors_model) begin
      fail($sformatf("errors seen: length %0d size %0d, expected %0d %0d", len_errors_seen, size_errors_seen,
                     len_errors_model, size_errors_model));
    end
    if (late_beats > 1) begin
      fail($sformatf("%0d more beats accepted in the cycle after the sink held one back", late_beats - 1));
    end
    if (sink_holds < 1000) begin
      fail($sformatf("the sink held a beat back %0d times", sink_holds));
    end
    if (sink_stops < 2) begin
      fail($sformatf("a sink hold stopped the input below its limit %0d times", sink_stops));
    end
    if (limit_stops < 2) begin
      fail($sformatf("the input stopped at its limit with the sink held %0d times", limit_stops));
    end
    if (in_flight_max != F_MAX) begin
      fail($sformatf("at most %0d frames were in flight", in_flight_max));
    end
    if (ring_wraps < 2) begin
      fail($sformatf("the ring wrapped %0d times", ring_wraps));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (rewrite_lanes[lane] == 0 || fetch_lanes[lane] == 0) begin
        fail($sformatf("descriptors in lane %0d: %0d rewritten, %0d fetched", lane, rewrite_lanes[lane],
                       fetch_lanes[lane]));
      end
    end
    if (dropped_beats < 20000) begin
      fail($sformatf("only %0d beats of dropped transforms were offered", dropped_beats));
    end
    if (latency_count == 0 || latency_max > 8) begin
      fail($sformatf("latency from the last beat to stage 1 is %0d..%0d cycles", latency_min, latency_max));
    end

    $display("frames %0d, samples %0d, length errors %0d, size errors %0d", frames_checked, samples_checked,
             len_errors_seen, size_errors_seen);
    $display("latency from the last beat to stage 1: %0d to %0d cycles over %0d frames", latency_min,
             latency_max, latency_count);
    $display("ring wraps %0d, most frames in flight %0d, longest unexplained tready low %0d", ring_wraps,
             in_flight_max, low_run_max);
    $display("stops at the limit with the sink held %0d, stops by a sink hold %0d, beats that filled the limit %0d",
             limit_stops, sink_stops, limit_fills);
    $display("sink holds %0d, cycles with a beat held at the sink %0d", sink_holds, held_cycles);
    $display("dropped beats %0d, descriptor lanes rewritten %0d %0d %0d %0d, fetched %0d %0d %0d %0d",
             dropped_beats, rewrite_lanes[0], rewrite_lanes[1], rewrite_lanes[2], rewrite_lanes[3],
             fetch_lanes[0], fetch_lanes[1], fetch_lanes[2], fetch_lanes[3]);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
