// Output stage unit testbench

`timescale 1ns/1ps

module output_tb #(
  parameter int W = 16
);

  localparam int FRAME_IDS = dft_pkg::F_MAX;
  localparam int SOURCES = 8;
  localparam int DEPTH = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4444 clk = ~clk;

  // Stage 7 stream and descriptors
  logic                      in_valid = 1'b0;
  logic                      in_first = 1'b0;
  logic signed [W-1:0]       in_re = '0;
  logic signed [W-1:0]       in_im = '0;
  logic                      desc_push = 1'b0;
  logic [9:0]                desc_tag = '0;
  logic [5:0]                desc_exp = '0;
  logic [11:0]               desc_n = '0;
  logic [dft_pkg::ID_W-1:0]  desc_id = '0;
  logic [SOURCES-1:0]        sat_valid = '0;
  logic [SOURCES-1:0][dft_pkg::ID_W-1:0] sat_id = '0;

  // Sink and pipe control
  logic [31:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        slot_request;
  logic        beat_done;
  logic        beat_held;
  logic        frame_done;
  logic        sat_frame;
  logic        output_empty;
  logic        phase;
  logic        slot_go;
  logic        slot_end;

  dft_pipe_ctrl u_pipe (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_request(slot_request),
    .phase       (phase),
    .slot_go     (slot_go),
    .slot_end    (slot_end)
  );

  dft_output #(
    .W          (W),
    .FRAME_IDS  (FRAME_IDS),
    .SAT_SOURCES(SOURCES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .phase        (phase),
    .slot_go      (slot_go),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_re        (in_re),
    .in_im        (in_im),
    .desc_push    (desc_push),
    .desc_tag     (desc_tag),
    .desc_exp     (desc_exp),
    .desc_n       (desc_n),
    .desc_id      (desc_id),
    .sat_valid    (sat_valid),
    .sat_id       (sat_id),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .slot_request (slot_request),
    .beat_done    (beat_done),
    .beat_held    (beat_held),
    .frame_done   (frame_done),
    .sat_frame    (sat_frame),
    .output_empty (output_empty)
  );

  // Bench state
  typedef struct {
    bit        valid;
    bit        first;
    bit        last;
    int        frame;
    int        re;
    int        im;
  } item_t;

  typedef struct {
    logic [31:0] data;
    logic [15:0] user;
    bit          last;
    int          frame;
  } beat_t;

  item_t items[$];
  beat_t expected[$];
  int    frame_id[int];
  bit    frame_sat[int];
  int    open_frames[$];
  int    done_frames[$];

  int  cycle = 0;
  int  errors = 0;
  int  beats = 0;
  int  frames_out = 0;
  int  sat_frames_out = 0;
  int  clamps = 0;
  int  frames_made = 0;
  int  in_flight = 0;
  int  next_id = 0;
  int  max_count = 0;
  int  stall_slots = 0;
  int  beat_done_count = 0;
  int  handshakes = 0;
  int  held_cycles = 0;
  int  ready_percent = 100;
  bit  traffic_on = 1'b0;
  bit  ready_always = 1'b1;
  int  settle_until = 0;
  int  latency_checks = 0;
  int  rate_checks = 0;
  int  present_cycle[int];
  bit  present_idle[int];

  task automatic fail(input string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // Reference rounding to 16 bits
  function automatic int floor_div(input longint value, input longint divisor);
    longint quotient;
    quotient = value / divisor;
    if (value < 0 && (value % divisor) != 0) begin
      quotient = quotient - 1;
    end
    return int'(quotient);
  endfunction

  function automatic int reference16(input int value, output bit clamped);
    int result;
    clamped = 1'b0;
    if (W > 16) begin
      result = floor_div(longint'(value) + (longint'(1) << (W - 17)), longint'(1) << (W - 16));
      if (result > 32767) begin
        result = 32767;
        clamped = 1'b1;
      end
      if (result < -32768) begin
        result = -32768;
        clamped = 1'b1;
      end
    end else begin
      result = value * (1 << (16 - W));
    end
    return result;
  endfunction

  // Pick a sample value near the edges often
  function automatic int pick_value(input bit edges);
    int top;
    int half;
    top = (1 << (W - 1)) - 1;
    half = (W > 16) ? (1 << (W - 17)) : 0;
    case (edges ? $urandom_range(0, 9) : $urandom_range(3, 9))
      0: return top;
      1: return -top - 1;
      2: return top - $urandom_range(0, 3);
      3: return (W > 16) ? (int'($urandom_range(0, 200)) - 100) * 2 * half + half : 1;
      4: return (W > 16) ? -(int'($urandom_range(0, 200)) * 2 * half + half) : -1;
      default: return int'($urandom_range(0, 2 * top + 1)) - top - 1;
    endcase
  endfunction

  // Queue one frame and push its descriptor
  task automatic make_frame(input int n, input int gap);
    int frame;
    int tag;
    int exponent;
    bit clamp_re;
    bit clamp_im;
    bit edges;
    int out_re;
    int out_im;
    frame = frames_made;
    frames_made++;
    tag = $urandom_range(0, 1023);
    exponent = $urandom_range(0, 63);
    frame_id[frame] = next_id;
    frame_sat[frame] = 1'b0;
    open_frames.push_back(frame);
    next_id = (next_id + 1) % FRAME_IDS;
    in_flight++;
    edges = ($urandom_range(0, 3) == 0);

    desc_push <= 1'b1;
    desc_tag <= 10'(tag);
    desc_exp <= 6'(exponent);
    desc_n <= 12'(n);
    desc_id <= dft_pkg::ID_W'(frame_id[frame]);

    // Keep the first sample behind the descriptor push
    if (items.size() < 2 && gap < 2) begin
      gap = 2;
    end
    for (int gap_slot = 0; gap_slot < gap; gap_slot++) begin
      items.push_back('{valid: 1'b0, first: 1'b0, last: 1'b0, frame: -1, re: 0, im: 0});
    end
    for (int sample = 0; sample < n; sample++) begin
      item_t item;
      beat_t beat;
      item.valid = 1'b1;
      item.first = (sample == 0);
      item.last = (sample == n - 1);
      item.frame = frame;
      item.re = pick_value(edges);
      item.im = pick_value(edges);
      items.push_back(item);
      out_re = reference16(item.re, clamp_re);
      out_im = reference16(item.im, clamp_im);
      if (clamp_re || clamp_im) begin
        frame_sat[frame] = 1'b1;
        clamps++;
      end
      beat.data = {16'(out_im), 16'(out_re)};
      beat.user = {10'(tag), 6'(exponent)};
      beat.last = (sample == n - 1);
      beat.frame = frame;
      expected.push_back(beat);
    end
  endtask

  function automatic int pick_size();
    case ($urandom_range(0, 9))
      0: return 12 * $urandom_range(10, 40);
      1, 2: return 12;
      default: return 12 * $urandom_range(1, 6);
    endcase
  endfunction

  // Clock count
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Generate frames as the sequencer would
  always @(posedge clk) begin
    desc_push <= 1'b0;
    if (rst_n && traffic_on && items.size() < 40 && in_flight < FRAME_IDS) begin
      make_frame(pick_size(), ($urandom_range(0, 3) == 0) ? $urandom_range(1, 6) : 0);
    end
  end

  // Drive the stage 7 stream on slot_end edges
  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else if (slot_end) begin
      if (items.size() > 0) begin
        item_t item;
        item = items.pop_front();
        in_valid <= item.valid;
        in_first <= item.first;
        in_re <= W'(item.re);
        in_im <= W'(item.im);
        if (item.valid && item.first) begin
          present_cycle[item.frame] = cycle + 1;
          present_idle[item.frame] = ready_always && m_axis_tready && dut.count == 0;
        end
        if (item.valid && item.last) begin
          foreach (open_frames[index]) begin
            if (open_frames[index] == item.frame) begin
              open_frames.delete(index);
              break;
            end
          end
        end
      end else begin
        in_valid <= 1'b0;
        in_first <= 1'b0;
        in_re <= W'($urandom);
        in_im <= W'($urandom);
      end
    end
  end

  // Pulse saturation from random sources
  always @(posedge clk) begin
    sat_valid <= '0;
    if (rst_n && traffic_on && open_frames.size() > 0) begin
      for (int source = 0; source < SOURCES; source++) begin
        if ($urandom_range(0, 2999) == 0) begin
          int frame;
          frame = open_frames[$urandom_range(0, open_frames.size() - 1)];
          sat_valid[source] <= 1'b1;
          sat_id[source] <= dft_pkg::ID_W'(frame_id[frame]);
          frame_sat[frame] = 1'b1;
        end
      end
    end
  end

  // Drive the sink ready
  always @(posedge clk) begin
    if (ready_always) begin
      m_axis_tready <= 1'b1;
    end else begin
      m_axis_tready <= ($urandom_range(0, 99) < ready_percent);
    end
  end

  // Check every beat and the stream rules
  logic [31:0] last_data;
  logic [15:0] last_user;
  logic        last_last;
  logic        waiting = 1'b0;
  logic        last_phase;
  logic        last_slot_go;
  logic        last_tvalid = 1'b0;
  logic        was_running = 1'b0;
  int          last_beat_cycle = 0;
  int          last_beat_frame = -1;

  always @(posedge clk) begin
    // Check the held-beat flag in every cycle, reset included
    if (beat_held !== (m_axis_tvalid & ~m_axis_tready)) begin
      fail($sformatf("beat_held %b with tvalid %b and tready %b", beat_held, m_axis_tvalid, m_axis_tready));
    end
    if (beat_held) begin
      held_cycles++;
    end

    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      // Check the handshake against the reference
      if (m_axis_tvalid && m_axis_tready) begin
        handshakes++;
        if (expected.size() == 0) begin
          fail("beat with nothing expected");
        end else begin
          beat_t beat;
          beat = expected.pop_front();
          if (m_axis_tdata !== beat.data || m_axis_tuser !== beat.user || m_axis_tlast !== beat.last) begin
            fail($sformatf("frame %0d beat: got data %h user %h last %b, expected %h %h %b",
                           beat.frame, m_axis_tdata, m_axis_tuser, m_axis_tlast, beat.data, beat.user, beat.last));
          end
          if (present_cycle.exists(beat.frame) && present_idle[beat.frame]) begin
            if (cycle - present_cycle[beat.frame] != 2) begin
              fail($sformatf("first beat of frame %0d after %0d cycles", beat.frame, cycle - present_cycle[beat.frame]));
            end
            latency_checks++;
            present_cycle.delete(beat.frame);
          end else if (present_cycle.exists(beat.frame)) begin
            present_cycle.delete(beat.frame);
          end
          if (ready_always && cycle > settle_until && beat.frame == last_beat_frame) begin
            if (cycle - last_beat_cycle != 2) begin
              fail($sformatf("beats of frame %0d are %0d cycles apart", beat.frame, cycle - last_beat_cycle));
            end
            rate_checks++;
          end
          last_beat_cycle = cycle;
          last_beat_frame = beat.frame;
          beats++;
          if (beat.last) begin
            done_frames.push_back(beat.frame);
          end
        end
      end

      // Check that a waiting beat holds
      if (waiting) begin
        if (!m_axis_tvalid) begin
          fail("tvalid fell while a beat waited");
        end else if (m_axis_tdata !== last_data || m_axis_tuser !== last_user || m_axis_tlast !== last_last) begin
          fail("beat changed while it waited");
        end
      end

      waiting <= m_axis_tvalid && !m_axis_tready;
      last_data <= m_axis_tdata;
      last_user <= m_axis_tuser;
      last_last <= m_axis_tlast;

      // Check frame reports
      if (beat_done) begin
        beat_done_count++;
      end
      if (frame_done) begin
        if (done_frames.size() == 0) begin
          fail("frame_done with no frame finished");
        end else begin
          int frame;
          frame = done_frames.pop_front();
          if (sat_frame !== frame_sat[frame]) begin
            fail($sformatf("sat_frame %b for frame %0d, expected %b", sat_frame, frame, frame_sat[frame]));
          end
          frames_out++;
          if (sat_frame) begin
            sat_frames_out++;
          end
          in_flight--;
          frame_id.delete(frame);
          frame_sat.delete(frame);
        end
      end else if (sat_frame) begin
        fail("sat_frame without frame_done");
      end

      // Check the slot timing
      if (was_running) begin
        if (phase === last_phase) begin
          fail("phase did not toggle");
        end
        if (slot_go !== last_slot_go && last_phase !== 1'b1) begin
          fail("slot_go changed inside a slot");
        end
      end
      if (slot_end !== (phase & slot_go)) begin
        fail("slot_end differs from phase and slot_go");
      end
      if (!slot_go && phase) begin
        stall_slots++;
      end
      if (ready_always && cycle > settle_until && !slot_go) begin
        fail("slot_go low while the sink is always ready");
      end

      // Check that output_empty follows a held beat
      if (was_running && last_tvalid && output_empty) begin
        fail("output_empty high the cycle after a valid beat");
      end

      // Check the storage level
      if (dut.count > max_count) begin
        max_count = dut.count;
      end
      if (dut.count > DEPTH) begin
        fail("storage count above depth");
      end
    end
    last_phase <= phase;
    last_slot_go <= slot_go;
    last_tvalid <= m_axis_tvalid;
    was_running <= rst_n;
  end

  // Run one traffic phase
  task automatic run_phase(input string name, input bit always_ready, input int percent, input int cycles);
    $display("phase %s: %0d cycles", name, cycles);
    ready_always = always_ready;
    ready_percent = percent;
    settle_until = cycle + 100;
    held_cycles = 0;
    repeat (cycles) @(posedge clk);
    if (always_ready && held_cycles != 0) begin
      fail($sformatf("beat held in %0d cycles with the sink always ready", held_cycles));
    end
    if (!always_ready && held_cycles == 0) begin
      fail("no beat held with a stalling sink");
    end
    $display("  cycles with a beat held %0d", held_cycles);
    $display("  beats %0d, frames %0d, saturated frames %0d, highest storage level %0d, stalled slots %0d",
             beats, frames_out, sat_frames_out, max_count, stall_slots);
  endtask

  // Let the sink stall in long bursts
  task automatic run_bursts(input int bursts);
    $display("phase long stalls: %0d bursts", bursts);
    ready_always = 1'b0;
    for (int burst = 0; burst < bursts; burst++) begin
      ready_percent = 0;
      repeat ($urandom_range(40, 300)) @(posedge clk);
      ready_percent = 100;
      repeat ($urandom_range(5, 80)) @(posedge clk);
    end
    $display("  beats %0d, frames %0d, saturated frames %0d, highest storage level %0d, stalled slots %0d",
             beats, frames_out, sat_frames_out, max_count, stall_slots);
  endtask

  // Drain what is left
  task automatic drain();
    traffic_on = 1'b0;
    ready_always = 1'b1;
    settle_until = cycle + 100;
    repeat (2000) @(posedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d beats never left", expected.size()));
    end
    if (!output_empty) begin
      fail("output_empty low after draining");
    end
    if (beat_done_count != handshakes) begin
      fail($sformatf("beat_done %0d times for %0d handshakes", beat_done_count, handshakes));
    end
  endtask

  // Reset in mid-traffic and start again
  task automatic reset_mid_traffic();
    $display("phase reset in mid-traffic");
    ready_always = 1'b0;
    ready_percent = 30;
    repeat (400) @(posedge clk);
    if (!m_axis_tvalid) begin
      wait (m_axis_tvalid);
    end
    #0.2;
    rst_n = 1'b0;
    #0.05;
    if (m_axis_tvalid !== 1'b0 || beat_held !== 1'b0) begin
      fail("m_axis_tvalid or beat_held high after rst_n fell");
    end
    traffic_on = 1'b0;
    repeat (3) begin
      @(posedge clk);
      #0.1;
      if (m_axis_tvalid !== 1'b0 || slot_go !== 1'b0 || slot_request !== 1'b0) begin
        fail("output active in reset");
      end
    end

    // Forget what the reset dropped
    items.delete();
    expected.delete();
    frame_id.delete();
    frame_sat.delete();
    open_frames.delete();
    done_frames.delete();
    present_cycle.delete();
    in_flight = 0;
    next_id = 0;
    beat_done_count = 0;
    handshakes = 0;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    if (m_axis_tvalid !== 1'b0 || output_empty !== 1'b1) begin
      fail("output not empty after reset");
    end
    traffic_on = 1'b1;
  endtask

  // Watchdog
  initial begin
    #2000000;
    $fatal(1, "watchdog expired");
  end

  // Main sequence
  initial begin
    $display("output stage bench, W = %0d", W);
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    traffic_on = 1'b1;

    run_phase("sink always ready", 1'b1, 100, 6000);
    run_phase("sink ready 70%", 1'b0, 70, 6000);
    run_phase("sink ready 50%", 1'b0, 50, 8000);
    run_phase("sink ready 20%", 1'b0, 20, 8000);
    run_bursts(40);
    run_phase("sink always ready again", 1'b1, 100, 3000);
    reset_mid_traffic();
    run_phase("sink ready 40% after reset", 1'b0, 40, 6000);
    drain();

    $display("beats %0d, frames %0d, saturated frames %0d, clamped samples %0d",
             beats, frames_out, sat_frames_out, clamps);
    $display("latency checks %0d, rate checks %0d", latency_checks, rate_checks);
    $display("highest storage level %0d of %0d, stalled slots %0d", max_count, DEPTH, stall_slots);
    if (max_count != DEPTH) begin
      fail($sformatf("storage never filled (highest %0d), so the pacing margin went untested", max_count));
    end
    if (latency_checks == 0 || rate_checks == 0) begin
      fail("no latency or rate check ran");
    end
    if (sat_frames_out == 0) begin
      fail("no saturated frame seen");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "output bench failed");
    end
    $finish;
  end

endmodule
