// Sequencer unit testbench

`timescale 1ns/1ps

module sequencer_tb #(
  parameter int W = 16
);

  import dft_pkg::*;

  localparam int STIMULUS_WORDS = 1 << 18;
  localparam int EXPECT_WORDS = 1 << 18;
  localparam int SIZES = 53;
  localparam int RING_SLOTS = 7168;
  localparam int OP_DRAIN = 1;
  localparam int OP_MODE = 2;
  localparam int OP_FMAX_CHECK = 8;
  localparam int OP_FRAME = 9;
  localparam logic [31:0] POISON = 32'hdead_beef;

  // Vectors
  logic [63:0]  stimulus [STIMULUS_WORDS];
  logic [63:0]  expect_words [EXPECT_WORDS];
  logic [127:0] table_words [SIZES];
  logic [63:0]  plan_words [SIZES*STAGES];
  int           header_at [$];
  string        folder;

  // Clock, reset and pipe control
  logic   clk = 1'b0;
  logic   reset_pin = 1'b0;
  logic   rst_n;
  logic   slot_request = 1'b0;
  logic   phase;
  logic   slot_go;
  logic   slot_end;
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

  // Sequencer under test
  logic [5:0]   size_idx_b;
  logic [127:0] entry_b;
  logic         head_valid = 1'b0;
  logic [12:0]  head_start = '0;
  logic [5:0]   head_size = '0;
  logic [9:0]   head_tag = '0;
  logic         head_dropped = 1'b0;
  logic         frame_stored = 1'b0;
  logic [3:0]   stored_s_norm = '0;
  logic [12:0]  release_slot;
  logic         fetch_request;
  logic [12:0]  fetch_slot;
  logic         fetch_grant;
  logic         read_request;
  logic [12:0]  read_slot;
  logic [31:0]  ring_data;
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

  assign entry_b = (size_idx_b < 6'(SIZES)) ? table_words[size_idx_b] : '0;

  dft_sequencer #(.W(W)) dut (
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
  int stall_percent = 0;
  bit sink_hold = 1'b0;
  int sink_delay = 30;
  bit measure = 1'b0;
  int fetch_percent = 100;
  bit fetch_allow = 1'b1;

  always_ff @(posedge clk) begin
    slot_request <= ($urandom_range(99) >= stall_percent);
    fetch_allow <= ($urandom_range(99) < fetch_percent);
  end

  // Model the ring
  // A command taken at one edge runs in the next cycle, and its data shows in
  // the cycle after, as in the ring.
  logic [31:0] ring [RING_SLOTS];
  logic        command_valid = 1'b0;
  logic [12:0] command_slot = '0;
  logic [31:0] data_word = '0;
  logic [12:0] requested_slot = '0;
  bit          requested = 1'b0;

  assign fetch_grant = ~phase & fetch_request & fetch_allow;
  assign ring_data = data_word;

  always @(posedge clk) begin
    data_word <= command_valid ? ring[command_slot] : POISON;
    command_valid <= 1'b0;
    if (!phase && fetch_grant) begin
      command_valid <= 1'b1;
      command_slot <= fetch_slot;
    end
    if (phase && read_request) begin
      command_valid <= 1'b1;
      command_slot <= read_slot;
    end
  end

  // Check the read order
  // A read requested in the second cycle of a slot counts when the next slot goes.
  int     frame_starts [$];
  int     read_frame = 0;
  int     read_count = 0;
  int     reads_checked = 0;

  function automatic logic [63:0] header(int frame);
    if (frame >= header_at.size()) begin
      return '0;
    end
    return expect_words[header_at[frame]];
  endfunction

  always @(posedge clk) begin
    if (rst_n && !phase && requested && slot_go) begin
      automatic logic [63:0] head = header(read_frame);
      automatic int index = int'(expect_words[header_at[read_frame] + 1 + read_count][51:40]);
      automatic int expected = (frame_starts[read_frame] + 1 + index) % RING_SLOTS;
      if (read_frame >= frame_starts.size()) begin
        fail("read of a frame that is not in the ring");
      end else if (requested_slot != 13'(expected)) begin
        fail($sformatf("frame %0d read %0d at slot %0d, expected %0d (index %0d)", read_frame, read_count,
                       requested_slot, expected, index));
      end
      reads_checked++;
      read_count++;
      if (read_count == int'(head[11:0])) begin
        read_count = 0;
        read_frame++;
      end
    end
    if (phase) begin
      requested = read_request;
      requested_slot = read_slot;
    end
  end

  // Model the pipe and the sink
  typedef struct {
    longint ready_at;
    bit     last;
  } sink_entry_t;

  sink_entry_t sink_queue [$];
  int          in_flight = 0;
  int          in_flight_max = 0;
  longint      last_desc_cycle = 0;

  always @(posedge clk) begin
    frame_done <= 1'b0;
    if (!sink_hold && sink_queue.size() > 0 && sink_queue[0].ready_at <= cycle) begin
      if (sink_queue[0].last) begin
        frame_done <= 1'b1;
        in_flight--;
      end
      void'(sink_queue.pop_front());
    end
    if (rst_n && desc_push) begin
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
  longint stored_at [$];

  always @(posedge clk) begin
    if (rst_n && desc_push) begin
      automatic logic [63:0] head = header(desc_frame);
      automatic int size = head[33:28];
      if (desc_frame >= header_at.size()) begin
        fail("descriptor push with no frame expected");
      end else begin
        if (desc_n != head[11:0] || desc_tag != head[21:12] || desc_exp != head[27:22]) begin
          fail($sformatf("frame %0d descriptor n %0d tag %0d exp %0d, expected %0d %0d %0d", desc_frame,
                         desc_n, desc_tag, $signed(desc_exp), head[11:0], head[21:12], $signed(head[27:22])));
        end
        if (desc_id != ID_W'(desc_frame)) begin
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

    if (rst_n && slot_go && !phase) begin
      if (out_valid) begin
        if (out_first) begin
          if (stream_left != 0) begin
            fail($sformatf("frame %0d started with %0d samples of the last one missing", stream_frame,
                           stream_left));
          end
          if (stream_frame >= header_at.size()) begin
            fail("stream frame with no frame expected");
          end
          stream_word = header_at[stream_frame] + 1;
          stream_left = header(stream_frame)[11:0];
          if (measure && stream_frame < stored_at.size()) begin
            automatic int latency = int'(cycle - stored_at[stream_frame]);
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
          sink_queue.push_back('{ready_at: cycle + sink_delay, last: stream_left == 0});
          if (stream_left == 0) begin
            frames_checked++;
          end
        end
      end else if (stream_left != 0) begin
        fail("bubble inside a frame");
      end
    end
  end

  always @(posedge clk) begin
    if (frame_stored) begin
      stored_at.push_back(cycle);
    end
  end

  // Place frames in the ring
  int place = 0;
  int frames_placed = 0;
  int ring_wraps = 0;
  int drops = 0;

  function automatic int ring_used();
    return (place - int'(release_slot) + RING_SLOTS) % RING_SLOTS;
  endfunction

  task automatic arrive_frame(int index, output int next_index);
    automatic logic [63:0] word = stimulus[index];
    automatic int size = word[5:0];
    automatic int tag = word[15:6];
    automatic int s_norm = word[19:16];
    automatic int arrive = word[35:20];
    automatic int gap = word[51:36];
    automatic bit drop = word[52];
    automatic int n = table_words[size][11:0];

    // Wait for room behind the frames still being read
    while (ring_used() + n + 1 + 16 > RING_SLOTS) begin
      @(posedge clk);
      #0.05;
    end

    // Open the frame with its slots spoilt
    for (int slot = 0; slot <= n; slot++) begin
      ring[(place + slot) % RING_SLOTS] = POISON;
    end
    head_valid = 1'b1;
    head_start = 13'(place);
    head_size = 6'(size);
    head_tag = 10'(tag);
    repeat (arrive) @(posedge clk);
    #0.05;

    if (drop) begin
      head_valid = 1'b0;
      head_dropped = 1'b1;
      @(posedge clk);
      #0.05;
      head_dropped = 1'b0;
      drops++;
    end else begin
      ring[place] = 32'(size | (tag << 6) | (s_norm << 16));
      for (int slot = 0; slot < n; slot++) begin
        ring[(place + 1 + slot) % RING_SLOTS] = stimulus[index + 1 + slot][31:0];
      end
      frame_stored = 1'b1;
      stored_s_norm = 4'(s_norm);
      frame_starts.push_back(place);
      @(posedge clk);
      #0.05;
      frame_stored = 1'b0;
      head_valid = 1'b0;
      if (place + n + 1 >= RING_SLOTS) begin
        ring_wraps++;
      end
      place = (place + n + 1) % RING_SLOTS;
      frames_placed++;
    end
    repeat (gap) @(posedge clk);
    #0.05;
    next_index = index + 1 + n;
  endtask

  task automatic drain();
    automatic int waited = 0;
    while (stream_frame < frames_placed || stream_left != 0 || sink_queue.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 400000) begin
        fail($sformatf("sequencer did not drain: frame %0d of %0d", stream_frame, frames_placed));
        $display("FAIL");
        $finish;
      end
    end
    repeat (10) @(posedge clk);
    #0.05;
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
    for (int word = 0; word < STIMULUS_WORDS; word++) stimulus[word] = {4'hf, 60'd0};
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    for (int word = 0; word < EXPECT_WORDS; word++) expect_words[word] = '1;
    $readmemh({folder, "/expect.hex"}, expect_words);
    for (int slot = 0; slot < RING_SLOTS; slot++) ring[slot] = POISON;

    // Index the frame headers
    begin
      automatic int word = 0;
      while (word < EXPECT_WORDS && expect_words[word] != '1) begin
        header_at.push_back(word);
        word += 1 + int'(expect_words[word][11:0]);
      end
    end
    $display("sequencer bench: W = %0d, %0d frames expected", W, header_at.size());

    repeat (5) @(posedge clk);
    #0.3;
    reset_pin = 1'b1;
    repeat (5) @(posedge clk);
    #0.05;

    while (running) begin
      automatic logic [63:0] word = stimulus[index];
      case (int'(word[63:60]))
        OP_FRAME: begin
          arrive_frame(index, index);
        end
        OP_DRAIN: begin
          index++;
          drain();
          $display("  cycle %0d: drained after %0d frames, %0d dropped", cycle, frames_checked, drops);
        end
        OP_MODE: begin
          index++;
          stall_percent = word[7:0];
          sink_hold = word[8];
          sink_delay = word[31:16];
          measure = word[32];
          fetch_percent = word[47:40];
        end
        OP_FMAX_CHECK: begin
          index++;
          repeat (int'(word[31:0])) @(posedge clk);
          if (in_flight != F_MAX || cycle - last_desc_cycle < 500) begin
            fail($sformatf("%0d frames in flight with the sink held, last start %0d cycles ago", in_flight,
                           cycle - last_desc_cycle));
          end
          $display("  cycle %0d: %0d frames in flight with the sink held", cycle, in_flight);
        end
        default: running = 1'b0;
      endcase
    end

    // Totals
    if (stream_frame != header_at.size() || read_frame != header_at.size()) begin
      fail($sformatf("%0d frames read and %0d reached stage 1 of %0d", read_frame, stream_frame,
                     header_at.size()));
    end
    if (in_flight_max != F_MAX) begin
      fail($sformatf("at most %0d frames were in flight", in_flight_max));
    end
    if (ring_wraps < 2) begin
      fail($sformatf("the ring wrapped %0d times", ring_wraps));
    end
    if (drops == 0) begin
      fail("no frame was dropped while waiting");
    end

    $display("frames %0d, samples %0d, reads %0d, dropped %0d, ring wraps %0d, most frames in flight %0d",
             frames_checked, samples_checked, reads_checked, drops, ring_wraps, in_flight_max);
    $display("latency from the stored frame to stage 1: %0d to %0d cycles over %0d frames", latency_min,
             latency_max, latency_count);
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
