// Dauntless-DFT top-level testbench

`timescale 1ns/1ps

module dauntless_tb;

  // Interface limits
  localparam int LATENCY_BASE = 72;
  localparam int L_MIX = 342;
  localparam int STALL_LIMIT = 8;
  localparam int HOLD_MARGIN = 232;
  localparam int RELEASE_LIMIT = 8;
  localparam int SNAPSHOT_AGE = 16;
  // Cycles with nothing to offer, held or owed before the SRAM use checks take the engine as idle
  localparam int IDLE_SETTLE = 16;
  // Core reset length of the first of the two resets that must give the same cycles
  localparam int RESET_CYCLES = 54;
  // pclk edge after the rise of presetn at which an access offered in the first cycle completes
  localparam int PRESET_ACCESS_EDGES = 4;
  // clk cycles from the last input beat of the transform that test mode enters, into its read
  localparam int SCAN_ENTRY_CYCLES = 600;
  // Sink stop of the back-pressure run's mixed sequence, from its first beat in
  localparam int PRESSED_START = 1086;
  localparam int PRESSED_STOP = 20000;
  // Cycles a sample allowed at either port over the second half of a run with one sink stop
  localparam real STOP_RATE_LIMIT = 2.01;
  localparam logic [31:0] ID_VALUE = 32'h4446_5401;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SAT_COUNT = 12'h00C;
  localparam logic [11:0] REG_ERR_COUNT = 12'h010;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h014;
  localparam logic [11:0] REG_SENSOR_CTRL = 12'h018;
  localparam logic [11:0] REG_SENSOR_STATUS = 12'h01C;
  localparam logic [11:0] REG_PLAN_NK = 12'h020;
  localparam logic [11:0] REG_PLAN_RADIX = 12'h024;
  localparam logic [11:0] REG_PLAN_SHIFT_GAIN = 12'h028;
  localparam logic [11:0] REG_PLAN_COMMIT = 12'h02C;
  localparam logic [11:0] REG_TABLE = 12'h400;
  localparam logic [11:0] REG_TWIDDLE = 12'h800;

  // Register fields
  localparam logic [31:0] STATUS_LOAD_OK = 32'h001;
  localparam logic [31:0] STATUS_IDLE = 32'h002;
  localparam logic [31:0] STATUS_CLK_RESET = 32'h004;
  localparam logic [31:0] STATUS_SAT = 32'h100;
  localparam logic [31:0] STATUS_LEN_ERR = 32'h200;
  localparam logic [31:0] STATUS_SIZE_ERR = 32'h400;
  localparam logic [31:0] SENSOR_EN = 32'h1;
  localparam logic [31:0] SENSOR_START = 32'h2;
  localparam logic [31:0] SENSOR_DROOP_ALARM_EN = 32'h4;
  localparam logic [31:0] SENSOR_TEMP_ALARM_EN = 32'h8;
  localparam logic [31:0] SENSOR_TEMP_VALID = 32'h1_0000;
  localparam logic [31:0] SENSOR_DROOP = 32'h2_0000;
  localparam logic [31:0] SENSOR_ALARM = 32'h4_0000;

  // Bench sizes
  localparam int SIZE_COUNT = 53;
  localparam int MAX_WORDS = 1 << 18;
  localparam int MAX_CASES = 512;
  localparam int MAX_FRAMES = 8192;
  localparam int APB_TIMEOUT = 400;
  localparam real APB_SKEW = 0.2;
  // clk period of the design (design.json), a constant so that every delay of
  // the bench is known when it is built: a delay read at run time may be zero,
  // and the simulator then schedules every time step for it, which made the
  // runs about a fifth slower. +period_ns must agree with it within 0.5%.
  localparam real CLK_PERIOD = 0.8889;
  localparam real CLK_HALF = CLK_PERIOD / 2.0;
  localparam real PCLK_HALF = 2.0;
  localparam real PCLK_PHASE = 1.373;

  // Frame kinds
  localparam int GOOD = 0;
  localparam int LENGTH_ERROR = 1;
  localparam int SIZE_ERROR = 2;

  // Sink modes
  localparam int SINK_READY = 0;
  localparam int SINK_STOPPED = 1;
  localparam int SINK_IRREGULAR = 2;
  localparam int SINK_SLOW = 3;

  // Setup fields written by the vector generator
  localparam int SETUP_CASE_COUNT = 0;
  localparam int SETUP_SATURATION_FIRST = 1;
  localparam int SETUP_SATURATION_COUNT = 2;
  localparam int SETUP_ZERO_CASE = 3;
  localparam int SETUP_PLAN_INDEX = 4;
  localparam int SETUP_PLAN_CASE = 5;
  localparam int SETUP_PLAN_WORDS = 6;
  localparam int SETUP_TWIDDLE_PAIR = 9;
  localparam int SETUP_TWIDDLE_VALUE = 10;
  localparam int SETUP_TWIDDLE_CASE = 11;
  localparam int SETUP_TWIDDLE_ZERO_CASE = 12;
  localparam int SETUP_SHIFT_PLAN_INDEX = 13;
  localparam int SETUP_SHIFT_PLAN_CASE = 14;
  localparam int SETUP_SHIFT_PLAN_WORDS = 15;
  localparam int SETUP_EARLY_PLAN_INDEX = 18;
  localparam int SETUP_EARLY_PLAN_WORDS = 19;
  localparam int SETUP_EARLY_SATURATION_FIRST = 22;
  localparam int SETUP_EARLY_SATURATION_COUNT = 23;
  localparam int SETUP_CLAMP_CASE = 24;
  localparam int SETUP_REJECTED_COUNT = 25;
  localparam int SETUP_PAIR_ZERO_VALUE = 26;
  localparam int SETUP_PAIR_ZERO_CASE = 27;
  localparam int SETUP_REJECTED = 28;

  // Ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic [15:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire [15:0] m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire sensor_alarm;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  dauntless dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .sensor_alarm(sensor_alarm),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Vectors
  logic [31:0] samples_in [MAX_WORDS];
  logic [31:0] samples_out [MAX_WORDS];
  logic [63:0] case_words [MAX_CASES];
  logic [31:0] twiddle_words [512];
  logic [31:0] table_words [SIZE_COUNT * 4];
  logic [31:0] pattern_words [SIZE_COUNT * 4];
  logic [31:0] setup_words [96];

  // Run state
  string test_name = "";
  real clk_period = CLK_PERIOD;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int error_count = 0;
  string first_error = "";
  int unsigned random_state = 32'h1234_5678;

  // Frames of the run, by serial number
  int frame_total = 0;
  int frame_case [MAX_FRAMES];
  int frame_index [MAX_FRAMES];
  int frame_length [MAX_FRAMES];
  int frame_kind [MAX_FRAMES];
  int frame_bound [MAX_FRAMES];
  bit frame_record [MAX_FRAMES];
  bit frame_accepted [MAX_FRAMES];
  longint frame_in_first [MAX_FRAMES];
  longint frame_in_last [MAX_FRAMES];
  longint frame_out_first [MAX_FRAMES];
  longint frame_take_first [MAX_FRAMES];
  longint frame_take_last [MAX_FRAMES];
  int send_queue [$];
  int output_queue [$];

  // Source
  int source_spacing = 2;
  int source_gap = 0;
  bit source_pause = 1'b0;
  bit source_abort = 1'b0;
  int source_serial = -1;
  int source_beat = 0;
  int source_wait = 0;

  // Sink
  int sink_mode = SINK_READY;
  logic [15:0] sink_lfsr = 16'hACE1;

  // Engine occupancy as the interface defines it
  int held = 0;
  int group_max = 0;
  int group_size = 0;
  bit group_single = 1'b0;
  bit group_pressed = 1'b0;
  bit sink_stopped = 1'b0;
  bit pressed_since_empty = 1'b0;
  // The sink held a beat back in the previous cycle
  bit sink_held_back = 1'b0;
  int held_back_serial = -1;

  // Mixed-size excess allowed over 4 N_max + 72, 0 in the run that holds the plan's bound
  int mix_allowance = L_MIX;
  bit drain_window = 1'b0;
  longint drain_target = 0;
  longint beats_out = 0;

  // Output monitor
  int out_beat = 0;
  bit out_first_seen = 1'b0;
  bit out_clean = 1'b0;
  longint out_first_take = 0;
  longint last_take = 0;
  bit hold_valid = 1'b0;
  logic [31:0] hold_data = '0;
  logic [15:0] hold_user = '0;
  logic hold_last = 1'b0;

  // Counts since the last core reset
  int frames_done = 0;
  int saturated_done = 0;
  int length_errors = 0;
  int size_errors = 0;
  real done_time [$];

  // Measurements
  int stall_run = 0;
  int stall_max = 0;
  bit stall_check = 1'b0;
  real out_rate_max = 0.0;
  int latency_margin_min = 1 << 30;
  int bound_excess_max = 0;
  int bound_excess_serial = -1;
  int frames_checked = 0;
  int latency_checked = 0;
  int preset_release_edges = 2;
  int quiet_cycles = 0;
  bit outputs_unchecked = 1'b0;

  // Errors and verdict
  function automatic void report_error(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= 25) $display("[%0t] ERROR %s", $realtime, message);
  endfunction

  // Note that $finish ends the run only at the end of the time step, so nothing may follow it
  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $error("%s", first_error);
    end
    $finish;
  endtask

  task automatic abort_run(string message);
    report_error(message);
    finish_run();
  endtask

  // Pseudo-random numbers, the same in every simulator
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Case fields
  function automatic int case_offset(int number);
    return int'(case_words[number][63:44]);
  endfunction

  function automatic int case_n(int number);
    return int'(case_words[number][43:32]);
  endfunction

  function automatic int case_index(int number);
    return int'(case_words[number][31:26]);
  endfunction

  function automatic logic [5:0] case_exponent(int number);
    return case_words[number][25:20];
  endfunction

  function automatic bit case_saturated(int number);
    return case_words[number][19];
  endfunction

  function automatic int qpsk_case(int size_index);
    return size_index;
  endfunction

  function automatic int low_case(int size_index);
    return SIZE_COUNT + size_index;
  endfunction

  function automatic int size_n(int size_index);
    return int'(table_words[4 * size_index][11:0]);
  endfunction

  function automatic int index_of_size(int n);
    for (int size_index = 0; size_index < SIZE_COUNT; size_index++)
      if (size_n(size_index) == n) return size_index;
    report_error($sformatf("no entry of the default size table has N=%0d", n));
    return 0;
  endfunction

  function automatic logic [9:0] frame_tag(int serial);
    return 10'(serial * 37 + 5);
  endfunction

  // Clocks
  initial begin
    forever begin
      #(CLK_HALF) clk = 1'b1;
      #(CLK_HALF) clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF) pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  // Ports held low in reset
  always @(negedge rst_n) begin
    #0.02;
    if (s_axis_tready || m_axis_tvalid) report_error("s_axis_tready or m_axis_tvalid high just after rst_n fell");
  end

  always @(negedge presetn) begin
    #0.02;
    if (apb_pready) report_error("apb_pready high just after presetn fell");
    if (sensor_alarm) report_error("sensor_alarm high just after presetn fell");
  end

  always @(posedge scan_mode) begin
    #0.02;
    if (sensor_alarm) report_error("sensor_alarm high just after scan_mode rose");
  end

  always @(posedge presetn) preset_release_edges = 0;

  // Tell the SRAM macro models' use checks (tb/memory_monitor.sv) when the core
  // reset was applied and what scan_mode is
  always @(negedge rst_n) dft_memory_monitor_pkg::core_reset_seen = 1'b1;
  always @(scan_mode) dft_memory_monitor_pkg::scan_mode = scan_mode;

  always @(posedge pclk) begin
    if (!presetn && apb_pready) report_error("apb_pready high while presetn is low");
    if (!presetn && sensor_alarm) report_error("sensor_alarm high while presetn is low");
    if (scan_mode && sensor_alarm) report_error("sensor_alarm high while scan_mode is high");
    if (presetn && preset_release_edges < 2) begin
      if (apb_pready) report_error($sformatf("apb_pready high %0d pclk edges after presetn rose", preset_release_edges + 1));
      preset_release_edges++;
    end
  end

  // Input side bookkeeping for one accepted beat
  function automatic void accept_beat();
    int serial;
    int n;
    bit drained;
    bit exempt;
    serial = source_serial;

    // Held samples against the accept limit
    if (group_max > 0 && held >= 2 * group_max + HOLD_MARGIN)
      report_error($sformatf("beat accepted while the engine held %0d samples, limit %0d", held, 2 * group_max + HOLD_MARGIN));

    // Check that no beat enters in the cycle after the sink held one back
    // s_axis_tready is a register, so a beat can still enter in the first cycle of a
    // hold. Only the first such beat of a transform is reported, to keep other errors
    // in view.
    if (sink_held_back && serial != held_back_serial) begin
      held_back_serial = serial;
      report_error($sformatf("beat %0d of transform %0d accepted in the cycle after the sink held a beat back",
                             source_beat, serial));
    end

    if (source_beat == 0) begin
      frame_in_first[serial] = cycle;
      frame_accepted[serial] = 1'b1;
      frame_bound[serial] = -1;
      if (frame_kind[serial] == GOOD) begin
        n = case_n(frame_case[serial]);
        // The backlog has drained once every sample held when the sink resumed has left
        drained = !drain_window || (!sink_stopped && beats_out >= drain_target);
        exempt = source_spacing != 2 || !drained || sink_stopped || sink_mode != SINK_READY;
        if (held == 0) begin
          group_max = n;
          group_size = n;
          group_single = 1'b1;
          group_pressed = 1'b0;
        end else begin
          if (n > group_max) group_max = n;
          if (n != group_size) group_single = 1'b0;
        end
        // After back-pressure only the mixed-size bound applies until the engine is empty
        if (!exempt) begin
          if (held == 0 || (group_single && !group_pressed)) frame_bound[serial] = 4 * n + LATENCY_BASE;
          else frame_bound[serial] = 4 * group_max + LATENCY_BASE + mix_allowance;
        end
        output_queue.push_back(serial);
      end
    end

    if (frame_kind[serial] == GOOD) held++;
    if (source_beat == frame_length[serial] - 1) frame_in_last[serial] = cycle;

    // Count errors at the closing beat
    if (source_beat == frame_length[serial] - 1 && frame_kind[serial] == LENGTH_ERROR) length_errors++;
    if (source_beat == frame_length[serial] - 1 && frame_kind[serial] == SIZE_ERROR) size_errors++;
  endfunction

  // Source of s_axis beats
  function automatic void drive_source();
    bit accepted;
    bit holding;
    int number;
    int word;
    accepted = s_axis_tvalid && s_axis_tready && rst_n;
    holding = s_axis_tvalid && !accepted;

    // Measure stalls of an offered beat
    if (s_axis_tvalid && !s_axis_tready) begin
      stall_run++;
    end else begin
      if (stall_check && !pressed_since_empty && stall_run > STALL_LIMIT) $display("[%0t]   s_axis_tready was low for %0d cycles", $realtime, stall_run);
      stall_run = 0;
    end
    if (stall_run > stall_max) stall_max = stall_run;
    // The stall limit holds while the sink has been ready since the engine last held no sample
    if (stall_check && !pressed_since_empty && stall_run == STALL_LIMIT + 1)
      report_error($sformatf("s_axis_tready low for more than %0d cycles with beat %0d of transform %0d offered",
                             STALL_LIMIT, source_beat, source_serial));

    if (source_abort) begin
      source_abort = 1'b0;
      source_serial = -1;
      source_beat = 0;
      source_wait = 0;
      accepted = 1'b0;
      holding = 1'b0;
    end

    if (accepted) begin
      accept_beat();
      source_beat++;
      source_wait = source_spacing - 1;
      if (source_beat == frame_length[source_serial]) begin
        source_serial = -1;
        source_beat = 0;
        source_wait = source_wait + source_gap;
      end
    end else if (!holding && source_wait > 0) begin
      source_wait--;
    end

    if (holding) return;

    // Offer the next beat
    if (source_serial < 0 && source_wait == 0 && !source_pause && send_queue.size() > 0) begin
      source_serial = send_queue.pop_front();
      source_beat = 0;
    end
    if (source_serial >= 0 && source_wait == 0) begin
      number = frame_case[source_serial];
      word = case_offset(number) + source_beat % case_n(number);
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= samples_in[word];
      s_axis_tlast <= source_beat == frame_length[source_serial] - 1;
      if (source_beat == 0) s_axis_tuser <= {frame_tag(source_serial), 6'(frame_index[source_serial])};
      else s_axis_tuser <= 16'(source_beat * 40503) ^ 16'hA5A5;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
      s_axis_tdata <= 32'hDEAD_0000 | 32'(cycle[15:0]);
    end
  endfunction

  // Back-pressure bookkeeping
  function automatic void track_sink();
    if (held == 0) pressed_since_empty = 1'b0;
    if (!m_axis_tready && held > 0) pressed_since_empty = 1'b1;
    if (!m_axis_tready) begin
      if (!sink_stopped) begin
        foreach (output_queue[position])
          if (position > 0 || !out_first_seen) frame_bound[output_queue[position]] = -1;
      end
      sink_stopped = 1'b1;
      drain_window = 1'b1;
      if (held > 0) group_pressed = 1'b1;
      out_clean = 1'b0;
    end else if (sink_stopped) begin
      sink_stopped = 1'b0;
      drain_target = beats_out + longint'(held);
    end
    if (drain_window && !sink_stopped && beats_out >= drain_target) drain_window = 1'b0;
    sink_held_back = m_axis_tvalid && !m_axis_tready && rst_n && !outputs_unchecked;
  endfunction

  // Output monitor
  function automatic void observe_output();
    int serial;
    int number;
    int n;
    int latency;
    logic [31:0] expected_data;
    logic [15:0] expected_user;
    real rate;

    // Outputs that the interface leaves undefined, after test mode in mid-transform
    if (outputs_unchecked) begin
      hold_valid = 1'b0;
      return;
    end

    // A waiting beat must stay
    if (hold_valid && rst_n) begin
      if (!m_axis_tvalid) report_error("m_axis_tvalid fell while the beat waited for m_axis_tready");
      else if (m_axis_tdata !== hold_data || m_axis_tuser !== hold_user || m_axis_tlast !== hold_last)
        report_error("m_axis beat changed while it waited for m_axis_tready");
    end
    hold_valid = m_axis_tvalid && !m_axis_tready && rst_n;
    hold_data = m_axis_tdata;
    hold_user = m_axis_tuser;
    hold_last = m_axis_tlast;

    if (!m_axis_tvalid || !rst_n) return;
    if (output_queue.size() == 0) begin
      report_error($sformatf("output beat %08h with no transform outstanding", m_axis_tdata));
      return;
    end

    serial = output_queue[0];
    number = frame_case[serial];
    n = case_n(number);

    // First valid beat and its latency
    if (!out_first_seen) begin
      out_first_seen = 1'b1;
      out_clean = !drain_window && !sink_stopped && sink_mode == SINK_READY;
      latency = int'(cycle - frame_in_first[serial]);
      frame_out_first[serial] = cycle;
      if (frame_bound[serial] >= 0) latency_checked++;
      if (frame_bound[serial] >= 0 && latency - frame_bound[serial] > bound_excess_max) begin
        bound_excess_max = latency - frame_bound[serial];
        bound_excess_serial = serial;
      end
      if (frame_bound[serial] >= 0 && latency > frame_bound[serial])
        report_error($sformatf("transform %0d (N=%0d) latency %0d cycles over its bound %0d",
                               serial, n, latency, frame_bound[serial]));
      if (frame_record[serial]) begin
        $display("  latency N=%0d: %0d cycles, margin %0d", n, latency, 4 * n + LATENCY_BASE - latency);
        if (4 * n + LATENCY_BASE - latency < latency_margin_min) latency_margin_min = 4 * n + LATENCY_BASE - latency;
      end
    end

    if (!m_axis_tready) return;

    // Compare the beat
    expected_data = samples_out[case_offset(number) + out_beat];
    expected_user = {frame_tag(serial), case_exponent(number)};
    if (m_axis_tdata !== expected_data || m_axis_tuser !== expected_user || m_axis_tlast !== (out_beat == n - 1))
      report_error($sformatf("transform %0d (case %0d, N=%0d) beat %0d: data %08h user %04h last %0b, expected %08h %04h %0b",
                             serial, number, n, out_beat, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                             expected_data, expected_user, out_beat == n - 1));
    if (out_beat == 0) begin
      out_first_take = cycle;
      frame_take_first[serial] = cycle;
    end
    else if (out_clean && cycle - last_take > 2)
      report_error($sformatf("transform %0d (N=%0d) beats %0d and %0d left %0d cycles apart",
                             serial, n, out_beat - 1, out_beat, cycle - last_take));
    last_take = cycle;
    frame_take_last[serial] = cycle;
    held--;
    beats_out++;
    out_beat++;

    // Close the transform
    if (out_beat == n) begin
      void'(output_queue.pop_front());
      out_beat = 0;
      out_first_seen = 1'b0;
      frames_done++;
      frames_checked++;
      if (case_saturated(number)) saturated_done++;
      done_time.push_back($realtime);
      if (out_clean && n > 1) begin
        rate = real'(cycle - out_first_take) / real'(n - 1);
        if (rate > out_rate_max) out_rate_max = rate;
      end
      if (held == 0) group_max = 0;
    end
  endfunction

  function automatic void drive_sink();
    sink_lfsr = {sink_lfsr[14:0], sink_lfsr[15] ^ sink_lfsr[13] ^ sink_lfsr[12] ^ sink_lfsr[10]};
    case (sink_mode)
      SINK_STOPPED: m_axis_tready <= 1'b0;
      SINK_IRREGULAR: m_axis_tready <= sink_lfsr[0] | sink_lfsr[5];
      SINK_SLOW: m_axis_tready <= sink_lfsr[0] & (sink_lfsr[5] | sink_lfsr[9]);
      default: m_axis_tready <= 1'b1;
    endcase
  endfunction

  // Core clock process
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) abort_run($sformatf("watchdog: %0d cycles in test %s", cycle, test_name));
    if (!rst_n && (s_axis_tready || m_axis_tvalid)) report_error("s_axis_tready or m_axis_tvalid high while rst_n is low");
    drive_source();
    track_sink();
    observe_output();
    drive_sink();
    track_idle();
  end

  // Tell the SRAM use checks when the engine is idle: no transform to offer, on
  // offer, held or owed, and no beat on either port, for IDLE_SETTLE cycles
  function automatic void track_idle();
    if (send_queue.size() > 0 || source_serial >= 0 || s_axis_tvalid || output_queue.size() > 0 || held > 0
        || m_axis_tvalid) quiet_cycles = 0;
    else if (quiet_cycles < IDLE_SETTLE) quiet_cycles++;
    dft_memory_monitor_pkg::engine_idle = quiet_cycles >= IDLE_SETTLE;
  endfunction

  // Core reset, as the interface defines its effect
  function automatic void forget_engine();
    foreach (output_queue[position]) frame_bound[output_queue[position]] = -1;
    output_queue.delete();
    source_abort = 1'b1;
    out_beat = 0;
    out_first_seen = 1'b0;
    hold_valid = 1'b0;
    held = 0;
    group_max = 0;
    group_pressed = 1'b0;
    sink_stopped = 1'b0;
    drain_window = 1'b0;
    frames_done = 0;
    saturated_done = 0;
    length_errors = 0;
    size_errors = 0;
    done_time.delete();
  endfunction

  // Frame queue
  function automatic int new_frame(int number, int size_index, int length, int kind);
    int serial;
    if (frame_total == MAX_FRAMES) begin
      report_error("frame table full");
      return 0;
    end
    serial = frame_total;
    frame_total++;
    frame_case[serial] = number;
    frame_index[serial] = size_index;
    frame_length[serial] = length;
    frame_kind[serial] = kind;
    frame_bound[serial] = -1;
    frame_record[serial] = 1'b0;
    frame_accepted[serial] = 1'b0;
    frame_in_first[serial] = 0;
    frame_in_last[serial] = 0;
    frame_out_first[serial] = 0;
    frame_take_first[serial] = 0;
    frame_take_last[serial] = 0;
    return serial;
  endfunction

  function automatic int send(int number);
    int serial;
    serial = new_frame(number, case_index(number), case_n(number), GOOD);
    send_queue.push_back(serial);
    return serial;
  endfunction

  function automatic int send_bad(int number, int size_index, int length, int kind);
    int serial;
    serial = new_frame(number, size_index, length, kind);
    send_queue.push_back(serial);
    return serial;
  endfunction

  // Waits
  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || source_serial >= 0) @(posedge clk);
  endtask

  task automatic wait_idle();
    wait_sent();
    while (output_queue.size() > 0) @(posedge clk);
    wait_clk(40);
  endtask

  // Step to a point between two clk edges, so that an asynchronous pin change lands clear of them
  task automatic between_clk_edges();
    @(posedge clk);
    #(CLK_PERIOD * 0.3);
  endtask

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit slave_error, output int waits);
    @(posedge pclk);
    #(APB_SKEW);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(APB_SKEW);
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (!apb_pready) begin
      waits++;
      if (waits > APB_TIMEOUT) abort_run($sformatf("APB access to %03h never completed", address));
      @(posedge pclk);
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    #(APB_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write_expect(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    bit slave_error;
    int waits;
    apb_access(1'b1, address, data, read_data, slave_error, waits);
    if (slave_error !== expect_error)
      report_error($sformatf("write %08h to %03h completed with PSLVERR %0b, expected %0b", data, address, slave_error, expect_error));
    if (waits > 0 && !(address >= REG_TWIDDLE && address[2]))
      report_error($sformatf("write to %03h took %0d wait states", address, waits));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_write_expect(address, data, 1'b0);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slave_error;
    int waits;
    apb_access(1'b0, address, 32'h0, data, slave_error, waits);
    if (slave_error) report_error($sformatf("read of %03h completed with PSLVERR", address));
    if (waits > 0) report_error($sformatf("read of %03h took %0d wait states", address, waits));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int limit, input string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    apb_read(REG_STATUS, data);
    while ((data & mask) !== expected) begin
      tries++;
      if (tries > limit) begin
        report_error($sformatf("%s: STATUS reads %08h after %0d polls", what, data, tries));
        return;
      end
      wait_pclk(8);
      apb_read(REG_STATUS, data);
    end
  endtask

  // Size table and twiddles
  task automatic stage_plan(input logic [31:0] nk, input logic [31:0] radix, input logic [31:0] shift_gain);
    apb_write(REG_PLAN_NK, nk);
    apb_write(REG_PLAN_RADIX, radix);
    apb_write(REG_PLAN_SHIFT_GAIN, shift_gain);
  endtask

  task automatic check_entry(input int size_index, input logic [31:0] nk, input logic [31:0] radix,
                             input logic [31:0] shift_gain, input string what);
    apb_check(REG_TABLE + 12'(16 * size_index), nk, 32'hFFFF_FFFF, what);
    apb_check(REG_TABLE + 12'(16 * size_index + 4), radix, 32'hFFFF_FFFF, what);
    apb_check(REG_TABLE + 12'(16 * size_index + 8), shift_gain, 32'hFFFF_FFFF, what);
  endtask

  task automatic check_default_entry(input int size_index, input string what);
    check_entry(size_index, table_words[4 * size_index], table_words[4 * size_index + 1],
                table_words[4 * size_index + 2], what);
  endtask

  task automatic check_plan_entry(input string what);
    int size_index;
    size_index = int'(setup_words[SETUP_PLAN_INDEX]);
    check_entry(size_index, setup_words[SETUP_PLAN_WORDS], setup_words[SETUP_PLAN_WORDS + 1],
                setup_words[SETUP_PLAN_WORDS + 2], what);
  endtask

  task automatic commit_plan(input bit expect_error);
    stage_plan(setup_words[SETUP_PLAN_WORDS], setup_words[SETUP_PLAN_WORDS + 1], setup_words[SETUP_PLAN_WORDS + 2]);
    apb_write_expect(REG_PLAN_COMMIT, setup_words[SETUP_PLAN_INDEX], expect_error);
  endtask

  task automatic commit_setup_plan(input int index_field, input int words_field);
    stage_plan(setup_words[words_field], setup_words[words_field + 1], setup_words[words_field + 2]);
    apb_write(REG_PLAN_COMMIT, setup_words[index_field]);
    check_entry(int'(setup_words[index_field]), setup_words[words_field], setup_words[words_field + 1],
                setup_words[words_field + 2], "committed setup plan");
  endtask

  task automatic commit_default(input int size_index);
    stage_plan(table_words[4 * size_index], table_words[4 * size_index + 1], table_words[4 * size_index + 2]);
    apb_write(REG_PLAN_COMMIT, 32'(size_index));
  endtask

  // Write the pairs back to back, each setup phase right after the previous access
  task automatic load_twiddles();
    int waits;
    $display("[%0t] loading 512 twiddle pairs", $realtime);
    @(posedge pclk);
    #(APB_SKEW);
    for (int pair = 0; pair < 512; pair++) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = REG_TWIDDLE + 12'(4 * pair);
      apb_pwdata = twiddle_words[pair];
      @(posedge pclk);
      #(APB_SKEW);
      apb_penable = 1'b1;
      waits = 0;
      @(posedge pclk);
      while (!apb_pready) begin
        waits++;
        if (waits > APB_TIMEOUT) abort_run($sformatf("twiddle write of pair %0d never completed", pair));
        @(posedge pclk);
      end
      if (apb_pslverr) report_error($sformatf("twiddle write of pair %0d completed with PSLVERR", pair));
      if (waits > 0 && pair % 2 == 0) report_error($sformatf("even twiddle write of pair %0d took %0d wait states", pair, waits));
      #(APB_SKEW);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Release presetn and offer a read in the same pclk cycle
  task automatic read_after_preset(input logic [11:0] address, output logic [31:0] data, output bit slave_error,
                                   output int edges);
    presetn = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #(APB_SKEW);
    apb_penable = 1'b1;
    edges = 1;
    @(posedge pclk);
    edges++;
    while (!apb_pready && edges < APB_TIMEOUT) begin
      @(posedge pclk);
      edges++;
    end
    if (!apb_pready) report_error($sformatf("read of %03h after presetn never completed", address));
    data = apb_prdata;
    slave_error = apb_pslverr;
    #(APB_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_twiddle_word(input int pair, input logic [31:0] even_value, input logic [31:0] odd_value);
    apb_write(REG_TWIDDLE + 12'(4 * pair), even_value);
    apb_write(REG_TWIDDLE + 12'(4 * pair + 4), odd_value);
  endtask

  task automatic set_enable(input bit enable);
    apb_write(REG_CTRL, {31'b0, enable});
  endtask

  task automatic disable_and_wait_load();
    set_enable(1'b0);
    wait_idle();
    wait_status(STATUS_LOAD_OK, STATUS_LOAD_OK, 40, "LOAD_OK after draining");
  endtask

  // Counters against the frames seen since the last core reset
  task automatic check_counters(input string what);
    wait_pclk(SNAPSHOT_AGE + 4);
    apb_check(REG_FRAME_COUNT, 32'(frames_done), 32'hFFFF_FFFF, {what, ": FRAME_COUNT"});
    apb_check(REG_SAT_COUNT, 32'(saturated_done), 32'hFFFF_FFFF, {what, ": SAT_COUNT"});
    apb_check(REG_ERR_COUNT, {16'(size_errors), 16'(length_errors)}, 32'hFFFF_FFFF, {what, ": ERR_COUNT"});
  endtask

  // Power-up, resets, twiddles
  task automatic apply_resets();
    #0.05;
    rst_n = 1'b0;
    presetn = 1'b0;

    // Ports must already be low, with pclk not yet running
    #0.15;
    if (s_axis_tready || m_axis_tvalid || apb_pready) report_error("ready or valid high at power-up in reset");
    if (sensor_alarm) report_error("sensor_alarm high at power-up with pclk stopped");
    #100.7;
    presetn = 1'b1;
  endtask

  task automatic release_core_reset();
    between_clk_edges();
    rst_n = 1'b1;
    wait_pclk(4);
  endtask

  task automatic startup();
    apply_resets();
    #19.4;
    release_core_reset();
    apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    wait_status(STATUS_LOAD_OK | STATUS_CLK_RESET, STATUS_LOAD_OK, 40, "LOAD_OK after reset");
    load_twiddles();
  endtask

  // Workload: latency from an empty engine, then sustained mixed traffic
  task automatic test_workload();
    int serial;
    int total;
    int size_index;
    longint start_cycle;

    set_enable(1'b1);
    // Take the smallest and largest sizes and ten between them, to keep the run short
    $display("[%0t] latency of twelve sizes from an empty engine", $realtime);
    for (int step = 0; step < 12; step++) begin
      size_index = (step == 11) ? SIZE_COUNT - 1 : step * 5;
      serial = send(qpsk_case(size_index));
      frame_record[serial] = 1'b1;
      wait_idle();
    end
    $display("FIGURE latency_margin_cycles %0d", latency_margin_min);

    $display("[%0t] sustained mixed workload", $realtime);
    stall_check = 1'b1;
    stall_max = 0;
    out_rate_max = 0.0;
    start_cycle = cycle;
    total = 0;
    while (total < 24000) begin
      size_index = int'(next_random() % 48);
      void'(send(total % 2 == 0 ? qpsk_case(size_index) : low_case(size_index)));
      total += size_n(size_index);
    end
    wait_idle();
    $display("  %0d samples in %0d cycles", total, cycle - start_cycle);
    $display("FIGURE stall_cycles_max %0d", stall_max);
    $display("FIGURE out_cycles_per_sample %0.3f", out_rate_max);
    if (out_rate_max > 2.0) report_error($sformatf("output took %0.3f cycles a sample", out_rate_max));
    check_counters("workload");
  endtask

  // Design review sequences with no idle cycles
  task automatic test_review_pairs();
    set_enable(1'b1);
    stall_check = 1'b1;

    $display("[%0t] 1,800 and 1,200 alternating", $realtime);
    for (int pair = 0; pair < 4; pair++) begin
      void'(send(pair % 2 == 0 ? qpsk_case(40) : low_case(40)));
      void'(send(pair % 2 == 0 ? qpsk_case(33) : low_case(33)));
    end
    wait_idle();

    $display("[%0t] 3,240 and 12 alternating", $realtime);
    for (int pair = 0; pair < 3; pair++) begin
      void'(send(pair % 2 == 0 ? qpsk_case(52) : low_case(52)));
      void'(send(pair % 2 == 0 ? qpsk_case(0) : low_case(0)));
    end
    wait_idle();

    $display("[%0t] 3,240 then 270 transforms of 12", $realtime);
    void'(send(low_case(52)));
    for (int count = 0; count < 270; count++) void'(send(count % 3 == 0 ? low_case(0) : qpsk_case(0)));
    wait_idle();

    $display("[%0t] 3,240 then twenty of 1,080", $realtime);
    void'(send(qpsk_case(52)));
    for (int count = 0; count < 20; count++) void'(send(count % 2 == 0 ? qpsk_case(31) : low_case(31)));
    wait_idle();

    $display("[%0t] 1,944, 1,500, 1,944, 1,920", $realtime);
    void'(send(qpsk_case(42)));
    void'(send(qpsk_case(36)));
    void'(send(low_case(42)));
    void'(send(qpsk_case(41)));
    wait_idle();

    $display("[%0t] 144 then 120", $realtime);
    void'(send(qpsk_case(9)));
    void'(send(qpsk_case(8)));
    wait_idle();

    $display("[%0t] 2,916, 1,500, then 2,916 and 2,880 three times", $realtime);
    void'(send(qpsk_case(49)));
    void'(send(low_case(36)));
    for (int count = 0; count < 3; count++) begin
      void'(send(count % 2 == 0 ? qpsk_case(49) : low_case(49)));
      void'(send(count % 2 == 0 ? low_case(48) : qpsk_case(48)));
    end
    wait_idle();
    $display("  longest input stall %0d cycles", stall_max);
    check_counters("review pairs");
  endtask

  task automatic test_review_sweep();
    int order [SIZE_COUNT];
    int other;
    int swap;
    set_enable(1'b1);
    stall_check = 1'b1;

    $display("[%0t] descending sweep of all 53 sizes", $realtime);
    for (int size_index = SIZE_COUNT - 1; size_index >= 0; size_index--) void'(send(qpsk_case(size_index)));
    wait_idle();

    $display("[%0t] random order", $realtime);
    foreach (order[position]) order[position] = position;
    for (int position = SIZE_COUNT - 1; position > 0; position--) begin
      other = int'(next_random() % (position + 1));
      swap = order[position];
      order[position] = order[other];
      order[other] = swap;
    end
    for (int position = 0; position < 24; position++) void'(send(low_case(order[position])));
    wait_idle();
    $display("  longest input stall %0d cycles", stall_max);
    check_counters("review sweep");
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    longint release_cycle;
    longint after_release [2][3];
    int plan_index;
    int pair;
    int serial;
    int edges;
    logic [31:0] read_data;
    bit slave_error;
    int waits;
    plan_index = int'(setup_words[SETUP_PLAN_INDEX]);
    pair = int'(setup_words[SETUP_TWIDDLE_PAIR]);

    // Change a plan that the reset must put back
    commit_plan(1'b0);
    check_plan_entry("committed plan");
    set_enable(1'b1);
    void'(send(int'(setup_words[SETUP_PLAN_CASE])));
    void'(send(qpsk_case(21)));
    void'(send(low_case(31)));
    serial = send(qpsk_case(43));
    void'(send(low_case(31)));
    void'(send(qpsk_case(plan_index)));
    void'(send(low_case(26)));

    // Assert rst_n halfway through a transform
    while (!(frames_done >= 2 && source_serial == serial && source_beat > 600)) @(posedge clk);
    $display("[%0t] rst_n alone, mid-traffic with %0d samples held", $realtime, held);
    between_clk_edges();
    rst_n = 1'b0;
    forget_engine();

    // Accesses in the first cycles of the reset
    apb_write_expect(REG_PLAN_COMMIT, 32'(plan_index), 1'b1);
    apb_write_expect(REG_TWIDDLE + 12'(4 * pair), twiddle_words[pair], 1'b1);
    apb_write(REG_SENSOR_CTRL, 32'h0123_0000);
    apb_check(REG_SENSOR_CTRL, 32'h0123_0000, 32'hFFFF_FFFF, "SENSOR_CTRL written during rst_n");
    wait_pclk(SNAPSHOT_AGE + 8);
    apb_check(REG_STATUS, STATUS_CLK_RESET, STATUS_CLK_RESET | STATUS_LOAD_OK, "STATUS in rst_n");
    check_default_entry(plan_index, "table entry during rst_n");
    apb_check(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL during rst_n");

    // Release with a beat already offered
    between_clk_edges();
    rst_n = 1'b1;
    edges = 0;
    while (!s_axis_tready) begin
      @(posedge clk);
      edges++;
      if (edges > RELEASE_LIMIT) begin
        report_error($sformatf("s_axis_tready still low %0d cycles after rst_n rose", edges));
        break;
      end
    end
    wait_pclk(SNAPSHOT_AGE + 8);
    check_counters("after rst_n");
    apb_check(REG_STATUS, 32'h0, STATUS_CLK_RESET, "STATUS after rst_n");
    check_default_entry(plan_index, "table entry after rst_n");
    wait_idle();
    check_counters("after the traffic that followed rst_n");

    // Assert rst_n while the sink holds a beat back and the pipe stalls
    $display("[%0t] rst_n alone while the sink stalls", $realtime);
    sink_mode = SINK_STOPPED;
    void'(send(qpsk_case(9)));
    void'(send(low_case(9)));
    while (!m_axis_tvalid) @(posedge clk);
    wait_clk(300);
    between_clk_edges();
    rst_n = 1'b0;
    forget_engine();
    sink_mode = SINK_READY;
    wait_pclk(6);
    between_clk_edges();
    rst_n = 1'b1;
    edges = 0;
    while (!s_axis_tready) begin
      @(posedge clk);
      edges++;
      if (edges > RELEASE_LIMIT) begin
        report_error($sformatf("s_axis_tready still low %0d cycles after rst_n rose in a stall", edges));
        break;
      end
    end

    // No transform can be complete yet, so nothing may leave
    repeat (100) begin
      @(posedge clk);
      if (m_axis_tvalid) report_error("m_axis_tvalid high right after rst_n ended a stall");
    end
    wait_idle();
    check_counters("after rst_n in a stall");

    // An odd twiddle write that waits when rst_n falls
    $display("[%0t] rst_n during an odd twiddle write", $realtime);
    disable_and_wait_load();
    apb_write(REG_TWIDDLE + 12'(4 * pair), twiddle_words[pair]);
    fork
      apb_access(1'b1, REG_TWIDDLE + 12'(4 * pair + 4), twiddle_words[pair + 1], read_data, slave_error, waits);
      begin
        @(posedge apb_penable);
        #0.5;
        rst_n = 1'b0;
        forget_engine();
      end
    join
    if (!slave_error) report_error("odd twiddle write cut by rst_n completed without PSLVERR");
    wait_clk(100);
    release_core_reset();
    wait_status(STATUS_LOAD_OK, STATUS_LOAD_OK, 40, "LOAD_OK after the second rst_n");
    write_twiddle_word(pair, twiddle_words[pair], twiddle_words[pair + 1]);
    set_enable(1'b1);
    void'(send(qpsk_case(int'(case_index(int'(setup_words[SETUP_TWIDDLE_CASE]))))));
    void'(send(low_case(9)));
    wait_idle();
    check_counters("after the second rst_n");

    // The same transform after two resets whose lengths differ by nine cycles,
    // so that every register of the core domain that a reset leaves to run on
    // sits one cycle out between them. Both resets start and end at the same
    // phase of pclk against clk (nine clk periods are two pclk periods), and the
    // beat is offered from the first cycle after release, so the interface's
    // reset, which clears the core domain, gives the same cycles in both.
    $display("[%0t] the same transform after resets of %0d and %0d cycles", $realtime, RESET_CYCLES, RESET_CYCLES + 9);
    for (int trial = 0; trial < 2; trial++) begin
      while (cycle % 18 != 0) @(posedge clk);
      #(CLK_PERIOD * 0.3);
      rst_n = 1'b0;
      forget_engine();
      serial = send(qpsk_case(9));
      wait_clk(RESET_CYCLES + 9 * trial);
      #(CLK_PERIOD * 0.3);
      rst_n = 1'b1;
      release_cycle = cycle;
      while (!frame_accepted[serial]) @(posedge clk);
      while (output_queue.size() > 0) @(posedge clk);
      after_release[trial][0] = frame_in_first[serial] - release_cycle;
      after_release[trial][1] = out_first_take - release_cycle;
      after_release[trial][2] = last_take - release_cycle;
      $display("  reset of %0d cycles: first beat in, first and last beat out %0d, %0d and %0d cycles after release",
               RESET_CYCLES + 9 * trial, after_release[trial][0], after_release[trial][1], after_release[trial][2]);
      wait_idle();
    end
    if (after_release[0][0] != after_release[1][0] || after_release[0][1] != after_release[1][1]
        || after_release[0][2] != after_release[1][2])
      report_error($sformatf("the same transform after resets of %0d and %0d cycles came %0d, %0d, %0d and %0d, %0d, %0d cycles after release",
                             RESET_CYCLES, RESET_CYCLES + 9, after_release[0][0], after_release[0][1], after_release[0][2],
                             after_release[1][0], after_release[1][1], after_release[1][2]));
    check_counters("after the resets of two lengths");
  endtask

  // APB reset alone in mid-traffic
  task automatic test_apb_reset();
    int plan_index;
    int serial;
    int waiting;
    int edges;
    logic [31:0] read_data;
    bit slave_error;
    int waits;
    real release_time;
    int pair;
    plan_index = int'(setup_words[SETUP_PLAN_INDEX]);
    pair = int'(setup_words[SETUP_TWIDDLE_PAIR]);

    commit_plan(1'b0);
    apb_write(REG_SENSOR_CTRL, SENSOR_EN | SENSOR_TEMP_ALARM_EN | 32'h03FF_0000);
    set_enable(1'b1);
    stall_check = 1'b1;
    void'(send(qpsk_case(31)));
    void'(send(int'(setup_words[SETUP_PLAN_CASE])));
    void'(send(low_case(21)));
    serial = send(qpsk_case(43));
    waiting = send(low_case(15));
    void'(send(int'(setup_words[SETUP_PLAN_CASE])));
    void'(send(low_case(25)));

    // Assert presetn halfway through a transform, with a write started in reset
    while (!(frames_done >= 1 && source_serial == serial && source_beat > 300)) @(posedge clk);
    $display("[%0t] presetn alone, mid-traffic with %0d samples held", $realtime, held);
    stall_check = 1'b0;
    #1.1;
    presetn = 1'b0;
    fork
      apb_access(1'b1, REG_SENSOR_CTRL, 32'h0155_0000, read_data, slave_error, waits);
      begin
        wait_pclk(10);
        #0.9;
        presetn = 1'b1;
        release_time = $realtime;
      end
    join
    if (slave_error) report_error("write held through presetn completed with PSLVERR");
    if ($realtime - release_time < 4.0 * PCLK_HALF + 0.5)
      report_error("write held through presetn completed within two pclk edges of the release");
    apb_check(REG_SENSOR_CTRL, 32'h0155_0000, 32'hFFFF_FFFF, "SENSOR_CTRL written across presetn");
    apb_check(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after presetn");
    check_plan_entry("table entry after presetn");

    // The transform being accepted completes, then input stops
    while (!frame_accepted[serial] || source_serial == serial) @(posedge clk);
    while (output_queue.size() > 0) @(posedge clk);
    wait_clk(2000);
    if (frame_accepted[waiting]) report_error("input resumed after presetn without ENABLE");
    check_counters("after presetn");
    wait_status(STATUS_LOAD_OK | STATUS_IDLE, STATUS_LOAD_OK | STATUS_IDLE, 40, "LOAD_OK after presetn");

    // Resume with the table and twiddles kept
    set_enable(1'b1);
    wait_idle();
    check_counters("after the traffic that followed presetn");

    // An access in the first cycle after presetn ends, and the alarm through presetn
    $display("[%0t] presetn with droop forced, then an access in the first cycle after it", $realtime);
    sensor_env_pkg::droop = 1'b1;
    apb_write(REG_SENSOR_CTRL, SENSOR_EN | SENSOR_DROOP_ALARM_EN);
    wait_pclk(10);
    if (!sensor_alarm) report_error("sensor_alarm low with droop and its alarm enabled");
    @(posedge pclk);
    #0.7;
    presetn = 1'b0;
    wait_pclk(6);
    #1.0;
    read_after_preset(REG_SENSOR_CTRL, read_data, slave_error, edges);
    $display("  SENSOR_CTRL read after %0d pclk edges", edges);
    if (edges != PRESET_ACCESS_EDGES)
      report_error($sformatf("access in the first cycle after presetn completed at pclk edge %0d, not %0d",
                             edges, PRESET_ACCESS_EDGES));
    if (slave_error || read_data !== 32'h0)
      report_error($sformatf("first read after presetn returned %08h PSLVERR %0b", read_data, slave_error));
    wait_pclk(20);
    if (sensor_alarm) report_error("sensor_alarm high after presetn cleared the sensor controls");
    sensor_env_pkg::droop = 1'b0;

    // An odd twiddle write with no even write since presetn clears the even pair
    $display("[%0t] odd twiddle write alone after presetn", $realtime);
    wait_status(STATUS_LOAD_OK, STATUS_LOAD_OK, 40, "LOAD_OK after the second presetn");
    apb_write(REG_TWIDDLE + 12'(4 * pair + 4), twiddle_words[pair + 1]);
    set_enable(1'b1);
    void'(send(int'(setup_words[SETUP_TWIDDLE_ZERO_CASE])));
    wait_idle();
    disable_and_wait_load();
    write_twiddle_word(pair, twiddle_words[pair], twiddle_words[pair + 1]);
    set_enable(1'b1);
    void'(send(qpsk_case(case_index(int'(setup_words[SETUP_TWIDDLE_ZERO_CASE])))));
    wait_idle();
    check_counters("after the odd twiddle write");

    // A length error that closes while presetn is low reaches the counter through the first snapshot only
    $display("[%0t] presetn while a malformed transform enters, then STATUS in the first cycle after it", $realtime);
    serial = send_bad(qpsk_case(31), 31, 500, LENGTH_ERROR);
    while (!(source_serial == serial && source_beat > 100)) @(posedge clk);
    @(posedge pclk);
    #0.7;
    presetn = 1'b0;
    while (source_serial == serial) @(posedge clk);
    wait_clk(100);
    @(posedge pclk);
    #1.0;
    read_after_preset(REG_STATUS, read_data, slave_error, edges);
    $display("  STATUS read %08h after %0d pclk edges", read_data, edges);
    if (edges < 3) report_error("STATUS read in the first cycle after presetn completed without waiting");
    if (slave_error || (read_data & ~STATUS_LOAD_OK) !== STATUS_IDLE)
      report_error($sformatf("first STATUS read after presetn returned %08h PSLVERR %0b, expected IDLE alone from the first snapshot",
                             read_data, slave_error));
    check_counters("length error closed during presetn");
    apb_check(REG_STATUS, 32'h0, STATUS_LEN_ERR, "LEN_ERR after a length error carried by the first snapshot");

    // The next length error sets the sticky bit again
    set_enable(1'b1);
    void'(send_bad(low_case(9), 9, 30, LENGTH_ERROR));
    void'(send(qpsk_case(9)));
    wait_idle();
    check_counters("length error after presetn");
    apb_check(REG_STATUS, STATUS_LEN_ERR, STATUS_LEN_ERR, "LEN_ERR after a length error that followed presetn");
  endtask

  // Fill an empty engine at one beat a cycle, largest transform first
  // The first output beat comes about 3N + 74 cycles after the first input beat,
  // later than the 2N + 232 beats that reach the input limit for N of 160 or more,
  // so the engine holds exactly its limit when that beat is first valid.
  task automatic fill_to_limit(input int leading, input int sizes [8]);
    int limit;
    int offered;
    stall_check = 1'b0;
    source_spacing = 1;
    limit = 2 * size_n(leading) + HOLD_MARGIN;
    void'(send(qpsk_case(leading)));
    offered = size_n(leading);

    // Offer smaller transforms until they pass the limit
    foreach (sizes[position]) begin
      if (offered <= limit && size_n(sizes[position]) <= size_n(leading)) begin
        void'(send(low_case(sizes[position])));
        offered += size_n(sizes[position]);
      end
    end
    while (!m_axis_tvalid) between_clk_edges();
    $display("  engine holds %0d samples at its first output beat, limit %0d", held, 2 * group_max + HOLD_MARGIN);
    if (held != 2 * group_max + HOLD_MARGIN)
      report_error($sformatf("engine stopped accepting at %0d samples, limit %0d", held, 2 * group_max + HOLD_MARGIN));
    wait_idle();
    source_spacing = 2;
  endtask

  // Long back-pressure, then release
  task automatic test_backpressure();
    int sizes [8] = '{31, 21, 43, 15, 35, 25, 52, 28};
    int next;
    int target;
    int stop_cycles [2] = '{10000, 20000};
    int mixed [8] = '{0, 6, 10, 13, 3, 8, 11, 14};
    int pressed [10] = '{47, 28, 18, 50, 37, 46, 42, 19, 49, 50};
    int serials [10];
    set_enable(1'b1);
    next = 0;
    for (int round = 0; round < 2; round++) begin
      stall_check = 1'b1;
      // Put the largest size into the backlog of the second round
      if (round == 1) void'(send(qpsk_case(SIZE_COUNT - 1)));
      target = frames_done + 2;
      while (frames_done < target) begin
        if (send_queue.size() < 2) begin
          void'(send(next % 2 == 0 ? qpsk_case(sizes[next % 8]) : low_case(sizes[next % 8])));
          next++;
        end
        @(posedge clk);
      end

      // Stop the sink, keep offering
      $display("[%0t] sink stopped for %0d cycles", $realtime, stop_cycles[round]);
      stall_check = 1'b0;
      sink_mode = SINK_STOPPED;
      for (int count = 0; count < stop_cycles[round]; count++) begin
        if (send_queue.size() < 2) begin
          void'(send(next % 2 == 0 ? qpsk_case(sizes[next % 8]) : low_case(sizes[next % 8])));
          next++;
        end
        @(posedge clk);
      end
      $display("  engine holds %0d samples, limit %0d", held, 2 * group_max + HOLD_MARGIN);
      sink_mode = SINK_READY;

      // Keep going until the backlog has drained and a few transforms have followed
      wait_clk(4);
      while (drain_window) begin
        if (send_queue.size() < 2) begin
          void'(send(next % 2 == 0 ? qpsk_case(sizes[next % 8]) : low_case(sizes[next % 8])));
          next++;
        end
        @(posedge clk);
      end
      $display("[%0t] backlog drained", $realtime);
      stall_check = 1'b1;
      for (int count = 0; count < 4; count++) void'(send(low_case(sizes[(next + count) % 8])));
      next += 4;
      wait_idle();

      // Reach the input limit with the sink ready, because the input stops while the sink holds a beat back
      $display("[%0t] source at one beat a cycle into an empty engine, %0d points first", $realtime,
               size_n(round == 0 ? 43 : SIZE_COUNT - 1));
      fill_to_limit(round == 0 ? 43 : SIZE_COUNT - 1, sizes);
    end

    // A source offering a beat in every cycle runs into the accept limit
    $display("[%0t] source at one beat a cycle", $realtime);
    stall_check = 1'b0;
    source_spacing = 1;
    for (int count = 0; count < 8; count++) void'(send(count % 2 == 0 ? qpsk_case(sizes[count]) : low_case(sizes[7 - count])));
    wait_idle();

    // Send short bursts at one beat a cycle into an empty engine
    // A round of three transforms moves the ring by three slots, one descriptor slot
    // each, so four rounds meet every word alignment. The last four rounds repeat them
    // on the other cycle parity.
    $display("[%0t] two of 12 and one of 240 at one beat a cycle, from an empty engine", $realtime);
    for (int round = 0; round < 8; round++) begin
      while (cycle % 2 != round / 4) @(posedge clk);
      void'(send(low_case(0)));
      void'(send(qpsk_case(0)));
      void'(send(low_case(13)));
      wait_idle();
    end
    source_spacing = 2;

    // Change the radix of stage 7 at every transform while the sink takes beats irregularly
    $display("[%0t] irregular sink over stage 7 radices 1 to 4", $realtime);
    sink_mode = SINK_IRREGULAR;
    for (int count = 0; count < 8; count++) void'(send(count % 2 == 0 ? qpsk_case(mixed[count]) : low_case(mixed[count])));
    wait_idle();
    // A sink slower than the output rate stops the pipe again and again, at every
    // point of a butterfly: 1,500 and 3,000 points take radix 5 in stage 1, whose
    // results wait in a register when the pipe stops between a butterfly and its write
    $display("[%0t] slow sink over radix 5 in stage 1 (1,500 and 3,000 points)", $realtime);
    sink_mode = SINK_SLOW;
    void'(send(qpsk_case(36)));
    void'(send(low_case(50)));
    wait_idle();
    sink_mode = SINK_READY;

    // Stop the sink early in a mixed run, then hold the later transforms to the mixed-size bound
    $display("[%0t] sink stopped for %0d cycles, %0d cycles into ten mixed transforms", $realtime, PRESSED_STOP, PRESSED_START);
    foreach (pressed[position])
      serials[position] = send(position % 2 == 0 ? qpsk_case(pressed[position]) : low_case(pressed[position]));
    while (!frame_accepted[serials[0]]) @(posedge clk);
    while (cycle < frame_in_first[serials[0]] + PRESSED_START) @(posedge clk);
    sink_mode = SINK_STOPPED;
    wait_clk(PRESSED_STOP);
    $display("  engine holds %0d samples as the sink resumes", held);
    sink_mode = SINK_READY;
    wait_idle();
    foreach (serials[position]) begin
      if (frame_bound[serials[position]] >= 0)
        $display("  N=%0d: latency %0d cycles, bound %0d", case_n(frame_case[serials[position]]),
                 frame_out_first[serials[position]] - frame_in_first[serials[position]], frame_bound[serials[position]]);
      else if (position >= 7)
        report_error($sformatf("transform %0d (N=%0d) after the drained backlog has no latency bound", serials[position],
                               case_n(frame_case[serials[position]])));
    end
    check_counters("back-pressure");
  endtask

  // Hold m_axis_tready low in cycles stop_first to stop_last of a sequence
  // Cycles count from cycle start, in which its first beat was accepted. The task
  // looks at the bench state between clk edges, where cycle already names the next
  // edge, and m_axis_tready for that edge was driven from sink_mode one edge earlier.
  task automatic stop_sink(input longint start, input int stop_first, input int stop_last);
    longint resumed_beats;

    // Stop the sink
    while (cycle < start + stop_first - 1) between_clk_edges();
    sink_mode = SINK_STOPPED;
    between_clk_edges();
    if (m_axis_tready) report_error($sformatf("m_axis_tready high in cycle %0d of the sequence", cycle - start));
    $display("[%0t]   sink stopped in cycle %0d, engine holds %0d samples", $realtime, cycle - start, held);

    // Resume the sink
    while (cycle < start + stop_last) between_clk_edges();
    sink_mode = SINK_READY;
    between_clk_edges();
    if (!m_axis_tready) report_error($sformatf("m_axis_tready low in cycle %0d of the sequence", cycle - start));
    resumed_beats = beats_out;
    between_clk_edges();
    $display("[%0t]   sink resumed in cycle %0d, engine holds %0d samples, limit %0d", $realtime, cycle - 1 - start,
             drain_target - resumed_beats, 2 * group_max + HOLD_MARGIN);
  endtask

  // Send the transforms and stop the sink in cycles stop_first to stop_last
  task automatic drain_sequence(input int sizes [$], input int stop_first, input int stop_last);
    int serials [$];
    longint start;
    longint drained;
    int checked_before;
    int after_drain;
    int latency;
    int worst_margin;
    int worst_position;

    // Queue every transform up front
    foreach (sizes[position]) serials.push_back(send(qpsk_case(index_of_size(sizes[position]))));
    while (!frame_accepted[serials[0]]) between_clk_edges();
    start = frame_in_first[serials[0]];
    $display("[%0t]   first beat accepted, cycle 0 is clk cycle %0d", $realtime, start);
    stop_sink(start, stop_first, stop_last);

    // Wait for the samples held at the resume to leave
    while (drain_window) between_clk_edges();
    drained = cycle - 1;
    checked_before = latency_checked;
    $display("[%0t]   backlog drained in cycle %0d, Nmax %0d, bound %0d", $realtime, drained - start, group_max,
             4 * group_max + LATENCY_BASE + mix_allowance);
    wait_idle();
    wait_status(STATUS_IDLE, STATUS_IDLE, 40, "IDLE after the sequence");

    // List every transform, with its bound where it was checked
    after_drain = 0;
    worst_margin = 1 << 30;
    worst_position = -1;
    foreach (serials[position]) begin
      latency = int'(frame_out_first[serials[position]] - frame_in_first[serials[position]]);
      if (frame_in_first[serials[position]] >= drained) after_drain++;
      if (frame_bound[serials[position]] < 0) begin
        $display("  transform %0d (N=%0d): first beat in cycle %0d, latency %0d cycles, not checked", serials[position],
                 sizes[position], frame_in_first[serials[position]] - start, latency);
      end else begin
        $display("  transform %0d (N=%0d): first beat in cycle %0d, latency %0d cycles, bound %0d, margin %0d",
                 serials[position], sizes[position], frame_in_first[serials[position]] - start, latency,
                 frame_bound[serials[position]], frame_bound[serials[position]] - latency);
        if (frame_bound[serials[position]] - latency < worst_margin) begin
          worst_margin = frame_bound[serials[position]] - latency;
          worst_position = position;
        end
      end
      if (frame_in_first[serials[position]] >= drained && frame_bound[serials[position]] < 0)
        report_error($sformatf("transform %0d (N=%0d) after the drained backlog has no latency bound", serials[position],
                               sizes[position]));
    end

    // Check that every transform after the drain was held to the bound
    $display("  %0d transforms accepted after the drain, %0d latencies checked since", after_drain,
             latency_checked - checked_before);
    if (after_drain == 0) report_error("no transform accepted after the drained backlog");
    if (latency_checked - checked_before != after_drain)
      report_error($sformatf("%0d latencies checked after the drain, %0d transforms accepted after it",
                             latency_checked - checked_before, after_drain));
    if (worst_position >= 0)
      $display("  worst margin %0d cycles, transform %0d (N=%0d)", worst_margin, serials[worst_position],
               sizes[worst_position]);
  endtask

  // Latency once the backlog of a long sink stop has drained, three sequences from an idle engine
  task automatic test_drain_latency();
    int first [$] = '{1536, 324, 96, 288, 432, 2700, 720, 1200, 288, 3072, 720, 960, 240, 180, 120, 2916, 60, 3072,
                      3072, 1800, 216, 972, 1920, 1440, 2592, 288, 3240, 144, 576, 1944};
    int second [$] = '{180, 48, 432, 960, 2700, 96, 2304, 240, 3072, 2700, 108, 60, 108, 48, 240, 36, 180, 24, 144, 432,
                       1152, 2304, 540, 1296, 288, 96, 180, 96, 432, 1728};
    int third [$] = '{360, 480, 1500, 2304, 180, 180, 3240, 2304, 384, 3240, 180, 36, 24, 2304, 432, 288, 960, 2304, 120,
                      192, 1152, 1152, 1296, 1200, 1800, 900, 960, 1200, 768, 384, 1944, 540, 2304, 432, 288, 1536, 324,
                      2880, 900, 768};
    set_enable(1'b1);

    $display("[%0t] first sequence, sink stopped in cycles 451 to 20,450", $realtime);
    drain_sequence(first, 451, 20450);

    $display("[%0t] second sequence, sink stopped in cycles 497 to 10,496", $realtime);
    drain_sequence(second, 497, 10496);

    $display("[%0t] third sequence of forty, sink stopped in cycles 2,669 to 9,472", $realtime);
    drain_sequence(third, 2669, 9472);
    check_counters("drain latency");
  endtask

  // One size back to back with a sink stop, then both port rates over the second half
  // Cycles count from the first accepted beat. The input rate runs from the first
  // accepted beat of the half to the last of the run, the output rate from the first
  // beat taken to the last.
  task automatic rate_case(input string name, input int n, input int count, input int stop_first, input int stop_last);
    int serials [$];
    int size_index;
    int half;
    int samples;
    longint start;
    longint last_in;
    real in_rate;
    real out_rate;

    size_index = index_of_size(n);
    for (int position = 0; position < count; position++)
      serials.push_back(send(position % 2 == 0 ? qpsk_case(size_index) : low_case(size_index)));
    while (!frame_accepted[serials[0]]) between_clk_edges();
    start = frame_in_first[serials[0]];
    $display("[%0t]   first beat accepted, cycle 0 is clk cycle %0d", $realtime, start);
    stop_sink(start, stop_first, stop_last);
    wait_idle();

    // Measure the second half
    half = count / 2;
    samples = (count - half) * n;
    last_in = frame_in_last[serials[count - 1]];
    in_rate = real'(last_in - frame_in_first[serials[half]]) / real'(samples - 1);
    out_rate = real'(frame_take_last[serials[count - 1]] - frame_take_first[serials[half]]) / real'(samples - 1);
    $display("  transforms %0d to %0d: input %0.3f and output %0.3f cycles a sample, last beat accepted in cycle %0d",
             half + 1, count, in_rate, out_rate, last_in - start);
    $display("FIGURE after_stop_%s_in_cycles_per_sample %0.3f", name, in_rate);
    $display("FIGURE after_stop_%s_out_cycles_per_sample %0.3f", name, out_rate);
    $display("FIGURE after_stop_%s_last_in_cycle %0d", name, last_in - start);
    if (in_rate > STOP_RATE_LIMIT)
      report_error($sformatf("case %s: input took %0.3f cycles a sample over transforms %0d to %0d after the sink stop",
                             name, in_rate, half + 1, count));
    if (out_rate > STOP_RATE_LIMIT)
      report_error($sformatf("case %s: output took %0.3f cycles a sample over transforms %0d to %0d after the sink stop",
                             name, out_rate, half + 1, count));
  endtask

  // Both ports at the rated rate after a sink stop of 2,000 cycles, three cases from an idle engine
  task automatic test_rate_after_stop();
    set_enable(1'b1);
    stall_check = 1'b1;

    $display("[%0t] case a: sixty of 600, sink stopped in cycles 2,895 to 4,894", $realtime);
    rate_case("a", 600, 60, 2895, 4894);

    $display("[%0t] case b: 150 of 216, sink stopped in cycles 1,359 to 3,358", $realtime);
    rate_case("b", 216, 150, 1359, 3358);

    $display("[%0t] case c: sixteen of 3,240, sink stopped in cycles 13,455 to 15,454", $realtime);
    rate_case("c", 3240, 16, 13455, 15454);
    check_counters("rate after stop");
  endtask

  // Short transforms held behind a large one, from reset
  task automatic frame_limit_burst(input int size_index, input int rounds);
    int serial;
    stall_max = 0;
    bound_excess_max = 0;
    bound_excess_serial = -1;
    for (int round = 0; round < rounds; round++) begin
      void'(send(round % 2 == 0 ? qpsk_case(SIZE_COUNT - 1) : low_case(SIZE_COUNT - 1)));
      for (int count = 0; count < 15; count++) void'(send(count % 2 == 0 ? qpsk_case(size_index) : low_case(size_index)));
    end
    serial = send(rounds % 2 == 0 ? qpsk_case(SIZE_COUNT - 1) : low_case(SIZE_COUNT - 1));
    wait_idle();
    $display("  last 3,240: latency %0d cycles, bound %0d", frame_out_first[serial] - frame_in_first[serial], frame_bound[serial]);
    if (bound_excess_serial >= 0)
      $display("  worst transform %0d (N=%0d): latency %0d cycles, %0d over its bound", bound_excess_serial,
               case_n(frame_case[bound_excess_serial]), frame_out_first[bound_excess_serial] - frame_in_first[bound_excess_serial],
               bound_excess_max);
    $display("  longest input stall %0d cycles", stall_max);
  endtask

  task automatic test_frame_limit();
    set_enable(1'b1);
    stall_check = 1'b1;
    $display("[%0t] 3,240, fifteen of 24, then 3,240", $realtime);
    frame_limit_burst(1, 1);

    // Start the second case from a core reset, which keeps ENABLE and the twiddles
    stall_check = 1'b0;
    between_clk_edges();
    rst_n = 1'b0;
    forget_engine();
    wait_pclk(6);
    release_core_reset();
    wait_pclk(SNAPSHOT_AGE + 8);
    check_default_entry(SIZE_COUNT - 1, "table entry after rst_n");
    stall_check = 1'b1;
    $display("[%0t] 3,240 then fifteen of 12, three times over, then 3,240", $realtime);
    frame_limit_burst(0, 3);
    check_counters("frame limit");
  endtask

  // Mixed sizes against 4 N_max + 72, from an empty engine each
  task automatic test_mixed_latency();
    mix_allowance = 0;
    set_enable(1'b1);
    stall_check = 1'b1;

    $display("[%0t] 3,240, 3,072, 3,240", $realtime);
    void'(send(qpsk_case(52)));
    void'(send(low_case(51)));
    void'(send(qpsk_case(52)));
    wait_idle();

    $display("[%0t] 3,000, 2,916, 3,000", $realtime);
    void'(send(qpsk_case(50)));
    void'(send(qpsk_case(49)));
    void'(send(low_case(50)));
    wait_idle();

    $display("[%0t] 1,944, 1,500, 1,944, 1,920", $realtime);
    void'(send(qpsk_case(42)));
    void'(send(qpsk_case(36)));
    void'(send(low_case(42)));
    void'(send(qpsk_case(41)));
    wait_idle();

    $display("[%0t] 144 then 120", $realtime);
    void'(send(qpsk_case(9)));
    void'(send(qpsk_case(8)));
    wait_idle();

    $display("[%0t] 2,916, 1,500, then 2,916 and 2,880 three times", $realtime);
    void'(send(qpsk_case(49)));
    void'(send(low_case(36)));
    for (int count = 0; count < 3; count++) begin
      void'(send(count % 2 == 0 ? qpsk_case(49) : low_case(49)));
      void'(send(count % 2 == 0 ? low_case(48) : qpsk_case(48)));
    end
    wait_idle();
    check_counters("mixed latency");
  endtask

  // Malformed transforms and saturation
  task automatic test_errors();
    int first;
    int size_index;
    set_enable(1'b1);
    apb_check(REG_STATUS, 32'h0, STATUS_SAT | STATUS_LEN_ERR | STATUS_SIZE_ERR, "STATUS before errors");

    $display("[%0t] malformed transforms back to back", $realtime);
    void'(send(qpsk_case(4)));
    void'(send_bad(qpsk_case(4), 4, 20, LENGTH_ERROR));
    void'(send(low_case(0)));
    void'(send_bad(qpsk_case(0), 0, 15, LENGTH_ERROR));
    void'(send_bad(qpsk_case(1), 53, 10, SIZE_ERROR));
    void'(send_bad(qpsk_case(1), 63, 1, SIZE_ERROR));
    void'(send_bad(qpsk_case(3), 3, 1, LENGTH_ERROR));
    void'(send(qpsk_case(9)));
    void'(send(low_case(0)));
    void'(send_bad(low_case(21), 21, 543, LENGTH_ERROR));
    void'(send(qpsk_case(31)));
    wait_idle();
    check_counters("malformed transforms");
    apb_check(REG_STATUS, STATUS_LEN_ERR | STATUS_SIZE_ERR, STATUS_SAT | STATUS_LEN_ERR | STATUS_SIZE_ERR, "STATUS after errors");

    // Clear the sticky bits one at a time
    apb_write(REG_STATUS, STATUS_LEN_ERR);
    apb_check(REG_STATUS, STATUS_SIZE_ERR, STATUS_SAT | STATUS_LEN_ERR | STATUS_SIZE_ERR, "STATUS after clearing LEN_ERR");
    apb_write(REG_STATUS, STATUS_SIZE_ERR | STATUS_SAT);
    apb_check(REG_STATUS, 32'h0, STATUS_SAT | STATUS_LEN_ERR | STATUS_SIZE_ERR, "STATUS after clearing SIZE_ERR");
    check_counters("after clearing the sticky bits");

    $display("[%0t] malformed transforms with gaps and an irregular sink", $realtime);
    sink_mode = SINK_IRREGULAR;
    source_gap = 7;
    void'(send_bad(low_case(2), 55, 36, SIZE_ERROR));
    void'(send(low_case(2)));
    void'(send_bad(low_case(15), 15, 301, LENGTH_ERROR));
    void'(send(qpsk_case(15)));
    void'(send_bad(low_case(15), 15, 299, LENGTH_ERROR));
    void'(send(int'(setup_words[SETUP_ZERO_CASE])));
    wait_idle();
    sink_mode = SINK_READY;
    source_gap = 0;
    check_counters("second set of malformed transforms");
    apb_check(REG_STATUS, STATUS_LEN_ERR | STATUS_SIZE_ERR, STATUS_SAT | STATUS_LEN_ERR | STATUS_SIZE_ERR, "STATUS after the second set");

    $display("[%0t] saturating transforms", $realtime);
    first = int'(setup_words[SETUP_SATURATION_FIRST]);
    for (int count = 0; count < int'(setup_words[SETUP_SATURATION_COUNT]); count++) begin
      void'(send(first + count));
      void'(send(low_case(case_index(first + count))));
    end
    wait_idle();
    check_counters("saturation");
    apb_check(REG_STATUS, STATUS_SAT, STATUS_SAT, "STATUS.SAT after saturation");
    apb_write(REG_STATUS, STATUS_SAT);
    apb_check(REG_STATUS, 32'h0, STATUS_SAT, "STATUS.SAT after W1C");
    check_counters("after clearing SAT");

    // With less shift in stage 2, frames clamp every output of its radix-5 butterfly at both bounds
    size_index = int'(setup_words[SETUP_EARLY_PLAN_INDEX]);
    $display("[%0t] saturation in the early stages, size index %0d", $realtime, size_index);
    disable_and_wait_load();
    commit_setup_plan(SETUP_EARLY_PLAN_INDEX, SETUP_EARLY_PLAN_WORDS);
    set_enable(1'b1);
    first = int'(setup_words[SETUP_EARLY_SATURATION_FIRST]);
    for (int count = 0; count < int'(setup_words[SETUP_EARLY_SATURATION_COUNT]); count++) begin
      void'(send(first + count));
      void'(send(low_case(9)));
    end
    wait_idle();
    disable_and_wait_load();
    commit_default(size_index);
    check_default_entry(size_index, "entry put back after the early saturation plan");
    set_enable(1'b1);
    void'(send(qpsk_case(size_index)));
    wait_idle();
    check_counters("early saturation");
    apb_check(REG_STATUS, STATUS_SAT, STATUS_SAT, "STATUS.SAT after early saturation");
  endtask

  // Registers, table and twiddle loading rules
  task automatic check_unlisted(input logic [11:0] address);
    logic [31:0] data;
    bit slave_error;
    int waits;
    apb_access(1'b0, address, 32'h0, data, slave_error, waits);
    if (!slave_error || data !== 32'h0)
      report_error($sformatf("read of unlisted %03h returned %08h PSLVERR %0b", address, data, slave_error));
    apb_access(1'b1, address, 32'hFFFF_FFFF, data, slave_error, waits);
    if (!slave_error) report_error($sformatf("write to unlisted %03h completed without PSLVERR", address));
  endtask

  task automatic check_read_only(input logic [11:0] address);
    logic [31:0] original;
    logic [31:0] data;
    bit slave_error;
    int waits;
    apb_read(address, original);
    apb_access(1'b1, address, ~original, data, slave_error, waits);
    apb_check(address, original, 32'hFFFF_FFFF, "read-only register after a write");
  endtask

  task automatic check_read_write(input logic [11:0] address, input logic [31:0] mask);
    apb_write(address, 32'hFFFF_FFFF);
    apb_check(address, mask, 32'hFFFF_FFFF, "all ones written");
    apb_write(address, 32'h5A5A_A5A5);
    apb_check(address, 32'h5A5A_A5A5 & mask, 32'hFFFF_FFFF, "pattern written");
    apb_write(address, 32'h0);
    apb_check(address, 32'h0, 32'hFFFF_FFFF, "zero written");
  endtask

  task automatic test_registers();
    int plan_index;
    int pair;
    int size_index;
    int serial;
    int refused;
    logic [31:0] data;
    logic [31:0] previous;
    bit slave_error;
    int waits;
    real read_time;
    int low_bound;
    int high_bound;
    plan_index = int'(setup_words[SETUP_PLAN_INDEX]);
    pair = int'(setup_words[SETUP_TWIDDLE_PAIR]);

    // Reset values with the core still in reset
    $display("[%0t] reset values", $realtime);
    apply_resets();
    wait_pclk(SNAPSHOT_AGE + 8);
    apb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_check(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset");
    apb_check(REG_STATUS, STATUS_CLK_RESET, 32'hFFFF_FFFF, "STATUS with the core in reset");
    apb_check(REG_SAT_COUNT, 32'h0, 32'hFFFF_FFFF, "SAT_COUNT reset");
    apb_check(REG_ERR_COUNT, 32'h0, 32'hFFFF_FFFF, "ERR_COUNT reset");
    apb_check(REG_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT reset");
    apb_check(REG_SENSOR_CTRL, 32'h0, 32'hFFFF_FFFF, "SENSOR_CTRL reset");
    apb_check(REG_SENSOR_STATUS, 32'h0, 32'hFFFF_FFFF, "SENSOR_STATUS reset");
    apb_check(REG_PLAN_NK, 32'h0, 32'hFFFF_FFFF, "PLAN_NK reset");
    apb_check(REG_PLAN_RADIX, 32'h0, 32'hFFFF_FFFF, "PLAN_RADIX reset");
    apb_check(REG_PLAN_SHIFT_GAIN, 32'h0, 32'hFFFF_FFFF, "PLAN_SHIFT_GAIN reset");
    for (size_index = 0; size_index < SIZE_COUNT; size_index++) check_default_entry(size_index, "default table");
    apb_write_expect(REG_PLAN_COMMIT, 32'(plan_index), 1'b1);
    apb_write_expect(REG_TWIDDLE, twiddle_words[0], 1'b1);
    release_core_reset();
    wait_status(32'hFFFF_FFFF, STATUS_LOAD_OK | STATUS_IDLE, 40, "STATUS after both resets");

    // Access rules
    $display("[%0t] access rules", $realtime);
    check_read_write(REG_PLAN_NK, 32'h0007_0FFF);
    check_read_write(REG_PLAN_RADIX, 32'h001F_FFFF);
    check_read_write(REG_PLAN_SHIFT_GAIN, 32'hFFFF_3FFF);
    check_read_write(REG_SENSOR_CTRL, 32'h03FF_000D);
    check_read_write(REG_CTRL, 32'h1);
    check_read_only(REG_ID);
    check_read_only(REG_SAT_COUNT);
    check_read_only(REG_ERR_COUNT);
    check_read_only(REG_FRAME_COUNT);
    check_read_only(REG_SENSOR_STATUS);
    check_read_only(REG_TABLE + 12'(16 * plan_index));
    check_read_only(REG_TABLE + 12'(16 * plan_index + 4));
    check_read_only(REG_TABLE + 12'(16 * plan_index + 8));
    apb_write(REG_STATUS, 32'hFFFF_F8FF);
    apb_check(REG_STATUS, STATUS_LOAD_OK | STATUS_IDLE, 32'hFFFF_FFFF, "STATUS after writing its read-only bits");
    check_unlisted(12'h006);
    check_unlisted(12'h030);
    check_unlisted(12'h0FC);
    check_unlisted(12'h3FC);
    check_unlisted(REG_TABLE + 12'hC);
    check_unlisted(REG_TABLE + 12'(16 * SIZE_COUNT));
    check_unlisted(12'h7FC);
    load_twiddles();

    // Writes refused while enabled
    $display("[%0t] table and twiddle writes while enabled", $realtime);
    set_enable(1'b1);
    commit_plan(1'b1);
    apb_write_expect(REG_TWIDDLE + 12'(4 * pair), 32'h0, 1'b1);
    apb_check(REG_STATUS, 32'h0, STATUS_LOAD_OK, "LOAD_OK while enabled");
    check_default_entry(plan_index, "entry after a refused commit");

    // A quick ENABLE 0-1-0 leaves no window for a load
    disable_and_wait_load();
    stage_plan(setup_words[SETUP_PLAN_WORDS], setup_words[SETUP_PLAN_WORDS + 1], setup_words[SETUP_PLAN_WORDS + 2]);
    set_enable(1'b1);
    set_enable(1'b0);
    apb_write_expect(REG_PLAN_COMMIT, setup_words[SETUP_PLAN_INDEX], 1'b1);
    check_default_entry(plan_index, "entry after a commit right after ENABLE 0-1-0");
    wait_status(STATUS_LOAD_OK, STATUS_LOAD_OK, 40, "LOAD_OK after ENABLE 0-1-0");

    // Changed plan
    $display("[%0t] changed plan for size index %0d", $realtime, plan_index);
    commit_plan(1'b0);
    check_plan_entry("committed plan");
    set_enable(1'b1);
    void'(send(int'(setup_words[SETUP_PLAN_CASE])));
    void'(send(low_case(9)));
    void'(send(int'(setup_words[SETUP_PLAN_CASE])));
    wait_idle();

    // Rejected plans leave the entry as it was
    $display("[%0t] rejected plans", $realtime);
    disable_and_wait_load();
    for (int plan = 0; plan < int'(setup_words[SETUP_REJECTED_COUNT]); plan++) begin
      size_index = int'(setup_words[SETUP_REJECTED + 4 * plan]);
      if (size_index < SIZE_COUNT) begin
        apb_read(REG_TABLE + 12'(16 * size_index + 4), previous);
      end
      stage_plan(setup_words[SETUP_REJECTED + 4 * plan + 1], setup_words[SETUP_REJECTED + 4 * plan + 2],
                 setup_words[SETUP_REJECTED + 4 * plan + 3]);
      apb_write_expect(REG_PLAN_COMMIT, 32'(size_index), 1'b1);
      if (size_index < SIZE_COUNT) apb_check(REG_TABLE + 12'(16 * size_index + 4), previous, 32'hFFFF_FFFF, "entry after a rejected plan");
    end
    commit_default(plan_index);
    check_default_entry(plan_index, "entry put back");

    // Commit a legal plan unlike the default to every entry, then the defaults again
    $display("[%0t] plans committed to all %0d entries and read back", $realtime, SIZE_COUNT);
    for (size_index = 0; size_index < SIZE_COUNT; size_index++) begin
      stage_plan(pattern_words[4 * size_index], pattern_words[4 * size_index + 1], pattern_words[4 * size_index + 2]);
      apb_write(REG_PLAN_COMMIT, 32'(size_index));
    end
    for (size_index = 0; size_index < SIZE_COUNT; size_index++)
      check_entry(size_index, pattern_words[4 * size_index], pattern_words[4 * size_index + 1],
                  pattern_words[4 * size_index + 2], "committed pattern");
    for (size_index = 0; size_index < SIZE_COUNT; size_index++) commit_default(size_index);
    for (size_index = 0; size_index < SIZE_COUNT; size_index++) check_default_entry(size_index, "default committed again");

    set_enable(1'b1);
    void'(send(qpsk_case(plan_index)));
    wait_idle();

    // Other shifts, K and gain, so that the exponent moves
    size_index = int'(setup_words[SETUP_SHIFT_PLAN_INDEX]);
    $display("[%0t] shift plan for size index %0d", $realtime, size_index);
    disable_and_wait_load();
    commit_setup_plan(SETUP_SHIFT_PLAN_INDEX, SETUP_SHIFT_PLAN_WORDS);
    set_enable(1'b1);
    void'(send(int'(setup_words[SETUP_SHIFT_PLAN_CASE])));
    void'(send(low_case(2)));
    wait_idle();
    disable_and_wait_load();
    commit_default(size_index);
    check_default_entry(size_index, "entry put back after the shift plan");
    set_enable(1'b1);
    void'(send(qpsk_case(size_index)));
    wait_idle();

    // Full-scale frame with a gain of 65,535 on entry 0
    // Rounding carries the read-out past W bits here, so the sample must clamp and count as saturated.
    $display("[%0t] gain of 65,535 on size index 0 with a full-scale frame", $realtime);
    disable_and_wait_load();
    apb_write(REG_STATUS, STATUS_SAT);
    apb_check(REG_STATUS, 32'h0, STATUS_SAT, "STATUS.SAT before the read-out clamp");
    stage_plan(table_words[0], table_words[1], {16'hFFFF, table_words[2][15:0]});
    apb_write(REG_PLAN_COMMIT, 32'h0);
    check_entry(0, table_words[0], table_words[1], {16'hFFFF, table_words[2][15:0]}, "entry 0 with a gain of 65,535");
    set_enable(1'b1);
    void'(send(int'(setup_words[SETUP_CLAMP_CASE])));
    wait_idle();
    check_counters("read-out clamp");
    apb_check(REG_STATUS, STATUS_SAT, STATUS_SAT, "STATUS.SAT after the read-out clamp");
    disable_and_wait_load();
    commit_default(0);
    check_default_entry(0, "entry 0 put back after the read-out clamp");
    set_enable(1'b1);

    // Twiddle writes while the engine drains
    $display("[%0t] twiddle writes while disabled and busy", $realtime);
    void'(send(qpsk_case(52)));
    void'(send(low_case(43)));
    void'(send(qpsk_case(31)));
    wait_sent();
    set_enable(1'b0);
    wait_pclk(SNAPSHOT_AGE + 4);
    apb_check(REG_STATUS, 32'h0, STATUS_LOAD_OK | STATUS_IDLE | STATUS_CLK_RESET, "STATUS while draining");
    refused = 0;
    while (1) begin
      apb_access(1'b1, REG_TWIDDLE + 12'(4 * pair), 32'h0, data, slave_error, waits);
      if (!slave_error) break;
      refused++;
      wait_pclk(100);
    end
    if (output_queue.size() > 0 || held > 0) report_error("twiddle write accepted while transforms were still held");
    $display("  %0d twiddle writes refused while draining", refused);
    if (refused < 10) report_error("twiddle writes were accepted too soon after ENABLE was cleared");

    // Rewrite one pair and keep its neighbour
    $display("[%0t] twiddle pair %0d rewritten", $realtime, pair);
    write_twiddle_word(pair, setup_words[SETUP_TWIDDLE_VALUE], twiddle_words[pair + 1]);
    set_enable(1'b1);
    void'(send(int'(setup_words[SETUP_TWIDDLE_CASE])));
    wait_idle();
    disable_and_wait_load();
    write_twiddle_word(pair, twiddle_words[pair], twiddle_words[pair + 1]);
    set_enable(1'b1);
    void'(send(qpsk_case(case_index(int'(setup_words[SETUP_TWIDDLE_CASE])))));
    wait_idle();

    // Rewrite pair 0, which sample 0 of a frame takes from the copy in each twiddle unit
    // The case's output moves if that copy keeps the old pair 0 or has any one bit wrong.
    $display("[%0t] twiddle pair 0 rewritten", $realtime);
    disable_and_wait_load();
    write_twiddle_word(0, setup_words[SETUP_PAIR_ZERO_VALUE], twiddle_words[1]);
    set_enable(1'b1);
    void'(send(int'(setup_words[SETUP_PAIR_ZERO_CASE])));
    wait_idle();
    disable_and_wait_load();
    write_twiddle_word(0, twiddle_words[0], twiddle_words[1]);
    set_enable(1'b1);
    void'(send(qpsk_case(case_index(int'(setup_words[SETUP_PAIR_ZERO_CASE])))));
    wait_idle();

    // ENABLE cleared while a transform enters
    $display("[%0t] ENABLE cleared during a transform", $realtime);
    stall_check = 1'b1;
    serial = send(qpsk_case(31));
    refused = send(low_case(21));
    while (!frame_accepted[serial]) @(posedge clk);
    set_enable(1'b0);
    while (source_serial == serial) @(posedge clk);
    stall_check = 1'b0;
    while (output_queue.size() > 0) @(posedge clk);
    wait_clk(1500);
    if (frame_accepted[refused]) report_error("a transform entered after ENABLE was cleared");
    wait_status(STATUS_LOAD_OK | STATUS_IDLE, STATUS_LOAD_OK | STATUS_IDLE, 40, "LOAD_OK after ENABLE cleared");
    set_enable(1'b1);
    wait_idle();

    // ENABLE cleared as the first beat is offered: the transform enters whole or not at all
    serial = send(qpsk_case(21));
    refused = send(low_case(9));
    while (source_serial != serial) @(posedge clk);
    set_enable(1'b0);
    wait_clk(3000);
    if (frame_accepted[refused]) report_error("a second transform entered after ENABLE was cleared");
    if (source_serial == serial && source_beat > 0) report_error("a transform was cut when ENABLE was cleared");
    set_enable(1'b1);
    wait_idle();

    // Counter snapshots while transforms complete
    $display("[%0t] FRAME_COUNT snapshots during traffic", $realtime);
    for (int count = 0; count < 60; count++) void'(send(count % 2 == 0 ? qpsk_case(0) : low_case(1)));
    previous = 0;
    while (send_queue.size() > 0 || output_queue.size() > 0) begin
      apb_read(REG_FRAME_COUNT, data);
      read_time = $realtime;
      low_bound = 0;
      high_bound = 0;
      foreach (done_time[position]) begin
        if (done_time[position] <= read_time - (SNAPSHOT_AGE + 1) * 2.0 * PCLK_HALF) low_bound++;
        if (done_time[position] <= read_time) high_bound++;
      end
      if (int'(data) < low_bound || int'(data) > high_bound || data < previous)
        report_error($sformatf("FRAME_COUNT read %0d, expected %0d to %0d after %0d", data, low_bound, high_bound, previous));
      previous = data;
    end
    wait_idle();
    check_counters("registers");
  endtask

  // Sensor control, capture and alarm
  task automatic sensor_expect(input bit alarm, input string what);
    wait_pclk(8);
    if (sensor_alarm !== alarm) report_error($sformatf("%s: sensor_alarm %0b, expected %0b", what, sensor_alarm, alarm));
    apb_check(REG_SENSOR_STATUS, alarm ? SENSOR_ALARM : 32'h0, SENSOR_ALARM, what);
  endtask

  // Change the droop between two pclk edges and time the alarm
  // The sensor's outputs follow the rising edge of pclk, so the droop reaches its
  // DROOP pin at the first edge, STATUS.DROOP at the second and the alarm register at the third.
  task automatic change_droop(input bit level, input string what);
    @(posedge pclk);
    #(APB_SKEW);
    sensor_env_pkg::droop = level;
    for (int rising = 1; rising <= 3; rising++) begin
      @(posedge pclk);
      #(APB_SKEW);
      if (sensor_alarm !== (rising == 3 ? level : !level))
        report_error($sformatf("%s: sensor_alarm %0b after pclk edge %0d of the droop change", what, sensor_alarm, rising));
    end
  endtask

  task automatic test_sensor();
    int pair;
    int serial;
    pair = int'(setup_words[SETUP_TWIDDLE_PAIR]);
    sensor_env_pkg::temperature_code = 10'h2A7;
    sensor_env_pkg::droop = 1'b0;

    $display("[%0t] sensor conversion", $realtime);
    apb_check(REG_SENSOR_STATUS, 32'h0, 32'hFFFF_FFFF, "SENSOR_STATUS before EN");
    apb_write(REG_SENSOR_CTRL, SENSOR_EN);
    wait_pclk(20);
    apb_check(REG_SENSOR_STATUS, 32'h0, 32'hFFFF_FFFF, "SENSOR_STATUS with EN and no START");
    apb_write(REG_SENSOR_CTRL, SENSOR_EN | SENSOR_START);
    apb_check(REG_SENSOR_CTRL, SENSOR_EN, 32'hFFFF_FFFF, "START reads 0");
    wait_pclk(20);
    apb_check(REG_SENSOR_STATUS, SENSOR_TEMP_VALID | 32'h2A7, 32'hFFFF_FFFF, "first conversion");
    sensor_env_pkg::temperature_code = 10'h155;
    wait_pclk(20);
    apb_check(REG_SENSOR_STATUS, SENSOR_TEMP_VALID | 32'h2A7, 32'hFFFF_FFFF, "TEMP held between conversions");
    apb_write(REG_SENSOR_CTRL, SENSOR_EN | SENSOR_START);
    wait_pclk(20);
    apb_check(REG_SENSOR_STATUS, SENSOR_TEMP_VALID | 32'h155, 32'hFFFF_FFFF, "second conversion");

    $display("[%0t] temperature alarm", $realtime);
    sensor_expect(1'b0, "no alarm enabled");
    apb_write(REG_SENSOR_CTRL, SENSOR_EN | SENSOR_TEMP_ALARM_EN | (32'h156 << 16));
    sensor_expect(1'b0, "TEMP one below TEMP_LIMIT");
    apb_write(REG_SENSOR_CTRL, SENSOR_EN | SENSOR_TEMP_ALARM_EN | (32'h155 << 16));
    sensor_expect(1'b1, "TEMP equal to TEMP_LIMIT");
    apb_write(REG_SENSOR_CTRL, SENSOR_EN | SENSOR_TEMP_ALARM_EN | (32'h0A0 << 16));
    sensor_expect(1'b1, "TEMP above TEMP_LIMIT");
    apb_write(REG_SENSOR_CTRL, SENSOR_EN | (32'h0A0 << 16));
    sensor_expect(1'b0, "temperature alarm disabled");

    $display("[%0t] droop alarm", $realtime);
    sensor_env_pkg::droop = 1'b1;
    wait_pclk(6);
    apb_check(REG_SENSOR_STATUS, SENSOR_DROOP, SENSOR_DROOP, "DROOP flag");
    sensor_expect(1'b0, "droop with its alarm disabled");
    apb_write(REG_SENSOR_CTRL, SENSOR_EN | SENSOR_DROOP_ALARM_EN | (32'h3FF << 16));
    sensor_expect(1'b1, "droop alarm");
    change_droop(1'b0, "droop gone");
    sensor_expect(1'b0, "droop gone");
    apb_check(REG_SENSOR_STATUS, 32'h0, SENSOR_DROOP, "DROOP flag cleared");
    change_droop(1'b1, "droop back");
    sensor_expect(1'b1, "droop back");

    // Test mode forces the alarm low and holds EN and START low
    $display("[%0t] scan_mode", $realtime);
    sensor_env_pkg::temperature_code = 10'h0F0;
    scan_mode = 1'b1;
    wait_pclk(10);
    apb_check(REG_SENSOR_STATUS, 32'h0, SENSOR_DROOP, "DROOP with EN held low by scan_mode");
    apb_write(REG_SENSOR_CTRL, SENSOR_EN | SENSOR_DROOP_ALARM_EN | SENSOR_START | (32'h3FF << 16));
    wait_pclk(20);
    apb_check(REG_SENSOR_STATUS, 32'h155, 32'h3FF, "TEMP after START in scan_mode");
    if (sensor_alarm) report_error("sensor_alarm high in scan_mode");

    // Rewrite a twiddle pair in test mode
    // Test mode holds every SRAM chip enable low, so no twiddle table may take the new value.
    $display("[%0t] twiddle pair %0d rewritten in scan_mode", $realtime, pair);
    write_twiddle_word(pair, setup_words[SETUP_TWIDDLE_VALUE], twiddle_words[pair + 1]);

    // Send samples through the input ring in test mode
    // The early tlast drops the transform, so no output is due. Its 3,000 samples
    // reach the first four ring SRAMs, whose chip enables test mode holds low.
    $display("[%0t] dropped transform through the input ring in scan_mode", $realtime);
    set_enable(1'b1);
    void'(send_bad(low_case(52), 52, 3000, LENGTH_ERROR));
    wait_sent();
    wait_clk(40);
    if (m_axis_tvalid) report_error("m_axis_tvalid high after a dropped transform in scan_mode");
    #0.6;
    scan_mode = 1'b0;
    sensor_expect(1'b1, "droop alarm after scan_mode");
    apb_write(REG_SENSOR_CTRL, SENSOR_EN | SENSOR_DROOP_ALARM_EN | SENSOR_START | (32'h3FF << 16));
    wait_pclk(20);
    apb_check(REG_SENSOR_STATUS, SENSOR_TEMP_VALID | 32'h0F0, SENSOR_TEMP_VALID | 32'h3FF, "conversion after scan_mode");

    // Check the loaded pair in a transform that uses it
    $display("[%0t] transform after the twiddle write in scan_mode", $realtime);
    set_enable(1'b1);
    void'(send(qpsk_case(case_index(int'(setup_words[SETUP_TWIDDLE_CASE])))));
    wait_idle();
    check_counters("after scan_mode");

    // Enter test mode while a transform is in the stages
    // Its input is whole and its read has started, so every stage is working on it.
    // Test mode must hold the chip enables of all twenty SRAMs low (the SRAM use
    // checks), and the interface defines no result for the transform, so its
    // output is not compared and rst_n clears the engine afterwards.
    $display("[%0t] scan_mode while a 1,944-point transform is in the stages", $realtime);
    serial = send(qpsk_case(42));
    while (!frame_accepted[serial] || source_serial == serial) @(posedge clk);
    wait_clk(SCAN_ENTRY_CYCLES);
    outputs_unchecked = 1'b1;
    #(CLK_PERIOD * 0.3);
    scan_mode = 1'b1;
    wait_clk(400);
    #(CLK_PERIOD * 0.3);
    scan_mode = 1'b0;
    between_clk_edges();
    rst_n = 1'b0;
    forget_engine();
    wait_pclk(6);
    release_core_reset();
    outputs_unchecked = 1'b0;
    void'(send(qpsk_case(42)));
    wait_idle();
    check_counters("after scan_mode in mid-transform");

    // The APB reset clears the controls and the alarm at once
    $display("[%0t] presetn with droop", $realtime);
    #1.3;
    presetn = 1'b0;
    wait_pclk(5);
    #0.8;
    presetn = 1'b1;
    wait_pclk(4);
    apb_check(REG_SENSOR_CTRL, 32'h0, 32'hFFFF_FFFF, "SENSOR_CTRL after presetn");
    apb_check(REG_SENSOR_STATUS, 32'h0, 32'hFFFF_FFFF, "SENSOR_STATUS after presetn");
    sensor_expect(1'b0, "alarm after presetn");
    sensor_env_pkg::droop = 1'b0;
  endtask

  // Test selection
  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", random_state));
    if (random_state == 0) random_state = 1;

    // Vectors
    $readmemh("tests/cases/samples_in.hex", samples_in);
    $readmemh("tests/cases/samples_out.hex", samples_out);
    $readmemh("tests/cases/cases.hex", case_words);
    $readmemh("tests/cases/twiddle.hex", twiddle_words);
    $readmemh("tests/cases/table.hex", table_words);
    $readmemh("tests/cases/patterns.hex", pattern_words);
    $readmemh("tests/cases/setup.hex", setup_words);
    $display("[%0t] test %s, clk period %0.4f ns, %0d cases", $realtime, test_name, clk_period, setup_words[SETUP_CASE_COUNT]);
    if (clk_period < CLK_PERIOD * 0.995 || clk_period > CLK_PERIOD * 1.005)
      abort_run($sformatf("+period_ns=%0.4f differs from the bench's clk period of %0.4f ns", clk_period, CLK_PERIOD));

    case (test_name)
      "workload": watchdog_cycles = 700000;
      "review_pairs": watchdog_cycles = 250000;
      "review_sweep": watchdog_cycles = 300000;
      "backpressure": watchdog_cycles = 400000;
      "drain_latency": watchdog_cycles = 450000;
      "rate_after_stop": watchdog_cycles = 600000;
      "frame_limit": watchdog_cycles = 250000;
      "mixed_latency": watchdog_cycles = 250000;
      default: watchdog_cycles = 150000;
    endcase

    if (test_name == "registers") test_registers();
    else begin
      startup();
      case (test_name)
        "workload": test_workload();
        "review_pairs": test_review_pairs();
        "review_sweep": test_review_sweep();
        "core_reset": test_core_reset();
        "apb_reset": test_apb_reset();
        "backpressure": test_backpressure();
        "drain_latency": test_drain_latency();
        "rate_after_stop": test_rate_after_stop();
        "errors": test_errors();
        "sensor": test_sensor();
        "frame_limit": test_frame_limit();
        "mixed_latency": test_mixed_latency();
        default: report_error($sformatf("unknown test '%s'", test_name));
      endcase
    end

    wait_clk(200);
    #(CLK_PERIOD * 0.25);
    if (output_queue.size() > 0) report_error($sformatf("%0d transforms never came out", output_queue.size()));
    $display("[%0t] %0d transforms checked, %0d of them against a latency bound", $realtime, frames_checked, latency_checked);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
