// Register file and crossing bench

`timescale 1ps / 1ps

module regs_tb;

  import dft_plan_pkg::*;

  localparam int PCLK_PERIOD = 4000;
  localparam int FRESH_LIMIT = 16 * PCLK_PERIOD;
  localparam int ACCEPT_CYCLES = 40;
  localparam int HOLD_CYCLES = 300;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SAT_COUNT = 12'h00c;
  localparam logic [11:0] ADDR_ERR_COUNT = 12'h010;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h014;
  localparam logic [11:0] ADDR_SENSOR_CTRL = 12'h018;
  localparam logic [11:0] ADDR_SENSOR_STATUS = 12'h01c;
  localparam logic [11:0] ADDR_PLAN_NK = 12'h020;
  localparam logic [11:0] ADDR_PLAN_RADIX = 12'h024;
  localparam logic [11:0] ADDR_PLAN_SHIFT_GAIN = 12'h028;
  localparam logic [11:0] ADDR_PLAN_COMMIT = 12'h02c;
  localparam logic [11:0] ADDR_TABLE = 12'h400;
  localparam logic [11:0] ADDR_TWIDDLE = 12'h800;

  localparam logic [11:0] SNAPSHOT_ADDRESSES [4] = '{ADDR_SAT_COUNT, ADDR_ERR_COUNT, ADDR_FRAME_COUNT, ADDR_STATUS};

  localparam logic [11:0] UNMAPPED [14] = '{12'h030, 12'h034, 12'h100, 12'h3fc, 12'h40c, 12'h41c, 12'h750,
                                            12'h754, 12'h7fc, 12'h001, 12'h005, 12'h006, 12'h403, 12'h802};

  int  failures = 0;
  bit  wrong_expectation;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("BENCH FAIL: at %0t ps: %s", $time, message);
    end
  endtask

  // Clocks
  logic pclk = 1'b0;
  logic clk = 1'b0;
  bit   pclk_running = 1'b0;

  always begin
    #(PCLK_PERIOD / 2);
    if (pclk_running) begin
      pclk = ~pclk;
    end
  end

  always begin
    #444;
    clk = 1'b1;
    #445;
    clk = 1'b0;
  end

  // Resets
  logic presetn = 1'b0;
  logic rst_n = 1'b0;
  logic presetn_sync;
  logic rst_n_sync;

  dft_reset_sync apb_reset (
    .clk(pclk),
    .rst_n(presetn),
    .rst_n_sync(presetn_sync)
  );

  dft_reset_sync core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sync(rst_n_sync)
  );

  // APB and crossing signals
  logic [11:0] apb_paddr = 12'd0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        ctrl_enable;
  logic        twiddle_request;
  logic [7:0]  twiddle_request_addr;
  logic [63:0] twiddle_request_data;
  logic        twiddle_ack;
  logic        snapshot_request;
  logic        snapshot_ack;
  logic [15:0] snapshot_sat_count;
  logic [15:0] snapshot_len_errors;
  logic [15:0] snapshot_size_errors;
  logic [31:0] snapshot_frame_count;
  logic        snapshot_idle;
  logic        snapshot_sat_event;
  logic        snapshot_len_event;
  logic        snapshot_size_event;
  logic        stop_ack;
  logic        reset_report;
  logic        reset_ack;

  logic        input_enable;
  logic        input_stopped;
  logic        no_samples_held;
  logic        output_empty;
  logic        sat_frame = 1'b0;
  logic        len_err = 1'b0;
  logic        size_err = 1'b0;
  logic        frame_done = 1'b0;
  logic        tw_we;
  logic [7:0]  tw_addr;
  logic [63:0] tw_wdata;

  logic        scan_mode = 1'b0;
  logic        sensor_enable;
  logic        sensor_start;
  logic        droop_alarm_enable;
  logic        temp_alarm_enable;
  logic [9:0]  temp_limit;
  logic [9:0]  temp_code;
  logic        temp_valid;
  logic        droop_flag;
  logic        alarm_flag;
  logic        macro_en;
  logic        macro_start;
  logic [9:0]  macro_temp;
  logic        macro_valid;
  logic        macro_droop;
  logic        sensor_alarm;

  logic [5:0]  size_idx_a = 6'd0;
  logic [11:0] size_n_a;
  logic [5:0]  size_idx_b = 6'd0;
  logic [11:0] entry_n_b;
  logic [2:0]  entry_k_b;
  logic [20:0] entry_radix_b;
  logic [13:0] entry_shift_b;
  logic [15:0] entry_gain_b;

  // Units under test
  dft_apb_regs regs (
    .pclk(pclk),
    .presetn_sync(presetn_sync),
    .scan_en(1'b0),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ctrl_enable(ctrl_enable),
    .twiddle_request(twiddle_request),
    .twiddle_request_addr(twiddle_request_addr),
    .twiddle_request_data(twiddle_request_data),
    .twiddle_ack(twiddle_ack),
    .snapshot_request(snapshot_request),
    .snapshot_ack(snapshot_ack),
    .snapshot_sat_count(snapshot_sat_count),
    .snapshot_len_errors(snapshot_len_errors),
    .snapshot_size_errors(snapshot_size_errors),
    .snapshot_frame_count(snapshot_frame_count),
    .snapshot_idle(snapshot_idle),
    .snapshot_sat_event(snapshot_sat_event),
    .snapshot_len_event(snapshot_len_event),
    .snapshot_size_event(snapshot_size_event),
    .stop_ack(stop_ack),
    .reset_report(reset_report),
    .reset_ack(reset_ack),
    .sensor_enable(sensor_enable),
    .sensor_start(sensor_start),
    .droop_alarm_enable(droop_alarm_enable),
    .temp_alarm_enable(temp_alarm_enable),
    .temp_limit(temp_limit),
    .temp_code(temp_code),
    .temp_valid(temp_valid),
    .droop_flag(droop_flag),
    .alarm_flag(alarm_flag),
    .size_idx_a(size_idx_a),
    .size_n_a(size_n_a),
    .size_idx_b(size_idx_b),
    .entry_n_b(entry_n_b),
    .entry_k_b(entry_k_b),
    .entry_radix_b(entry_radix_b),
    .entry_shift_b(entry_shift_b),
    .entry_gain_b(entry_gain_b)
  );

  dft_core_ctrl core (
    .clk(clk),
    .rst_n(rst_n_sync),
    .ctrl_enable(ctrl_enable),
    .twiddle_request(twiddle_request),
    .twiddle_request_addr(twiddle_request_addr),
    .twiddle_request_data(twiddle_request_data),
    .twiddle_ack(twiddle_ack),
    .snapshot_request(snapshot_request),
    .snapshot_ack(snapshot_ack),
    .snapshot_sat_count(snapshot_sat_count),
    .snapshot_len_errors(snapshot_len_errors),
    .snapshot_size_errors(snapshot_size_errors),
    .snapshot_frame_count(snapshot_frame_count),
    .snapshot_idle(snapshot_idle),
    .snapshot_sat_event(snapshot_sat_event),
    .snapshot_len_event(snapshot_len_event),
    .snapshot_size_event(snapshot_size_event),
    .stop_ack(stop_ack),
    .reset_report(reset_report),
    .reset_ack(reset_ack),
    .input_enable(input_enable),
    .input_stopped(input_stopped),
    .no_samples_held(no_samples_held),
    .output_empty(output_empty),
    .sat_frame(sat_frame),
    .len_err(len_err),
    .size_err(size_err),
    .frame_done(frame_done),
    .tw_we(tw_we),
    .tw_addr(tw_addr),
    .tw_wdata(tw_wdata)
  );

  dft_sensor_if sensor_interface (
    .pclk(pclk),
    .presetn_sync(presetn_sync),
    .presetn(presetn),
    .scan_mode(scan_mode),
    .sensor_enable(sensor_enable),
    .sensor_start(sensor_start),
    .droop_alarm_enable(droop_alarm_enable),
    .temp_alarm_enable(temp_alarm_enable),
    .temp_limit(temp_limit),
    .temp_code(temp_code),
    .temp_valid(temp_valid),
    .droop_flag(droop_flag),
    .alarm_flag(alarm_flag),
    .macro_en(macro_en),
    .macro_start(macro_start),
    .macro_temp(macro_temp),
    .macro_valid(macro_valid),
    .macro_droop(macro_droop),
    .sensor_alarm(sensor_alarm)
  );

  thermal_droop_sensor sensor (
    .CLK(pclk),
    .EN(macro_en),
    .START(macro_start),
    .TEMP(macro_temp),
    .VALID(macro_valid),
    .DROOP(macro_droop)
  );

  // Twiddle table behind the write bus
  logic        table_read = 1'b0;
  logic [7:0]  table_read_addr = 8'd0;
  logic [63:0] table_rdata;

  dft_sram_256x64 twiddle_table (
    .clk(clk),
    .test_hold(1'b0),
    .ce(tw_we | table_read),
    .we(tw_we),
    .addr(tw_we ? tw_addr : table_read_addr),
    .wdata(tw_wdata),
    .rdata(table_rdata)
  );

  // Engine stand-in
  int frames_offered = 0;
  int frames_taken = 0;
  int accept_left = 0;
  int held_left = 0;

  always @(posedge clk) begin
    if (!rst_n_sync) begin
      accept_left <= 0;
      held_left <= 0;
      input_stopped <= 1'b0;
      frames_taken <= frames_offered;
    end else begin
      if (accept_left == 0 && input_enable && frames_taken < frames_offered) begin
        accept_left <= ACCEPT_CYCLES;
        held_left <= HOLD_CYCLES;
        frames_taken <= frames_taken + 1;
      end else begin
        if (accept_left > 0) begin
          accept_left <= accept_left - 1;
        end
        if (held_left > 0) begin
          held_left <= held_left - 1;
        end
      end
      input_stopped <= !input_enable && accept_left == 0;
    end
  end

  assign no_samples_held = held_left == 0;
  assign output_empty = held_left == 0;

  // Follow the core counters
  int      count_value [4];
  realtime count_changes [4][$];
  realtime count_base;

  always @(posedge clk) begin
    if (!rst_n_sync) begin
      for (int kind = 0; kind < 4; kind++) begin
        count_value[kind] = 0;
        count_changes[kind].delete();
      end
      count_base = $realtime;
    end else begin
      if (sat_frame && count_value[0] < 16'hffff) begin
        count_value[0]++;
        count_changes[0].push_back($realtime);
      end
      if (len_err && count_value[1] < 16'hffff) begin
        count_value[1]++;
        count_changes[1].push_back($realtime);
      end
      if (size_err && count_value[2] < 16'hffff) begin
        count_value[2]++;
        count_changes[2].push_back($realtime);
      end
      if (frame_done) begin
        count_value[3]++;
        count_changes[3].push_back($realtime);
      end
    end
  end

  // Check that a counter read is recent enough
  realtime oldest_read = 0;

  task automatic check_fresh(input int kind, input int value, input string name);
    realtime became;
    realtime left;
    if (value > count_value[kind]) begin
      check(1'b0, $sformatf("%s read %0d, ahead of the core's %0d", name, value, count_value[kind]));
      return;
    end
    became = value == 0 ? count_base : count_changes[kind][value - 1];
    left = value == count_value[kind] ? $realtime : count_changes[kind][value];
    if ($realtime - left > oldest_read) begin
      oldest_read = $realtime - left;
    end
    check(left >= $realtime - FRESH_LIMIT,
          $sformatf("%s read %0d, a value the core left %0t ps ago", name, value, $realtime - left));
    check(became <= $realtime, $sformatf("%s read %0d before the core reached it", name, value));
  endtask

  // Watch the twiddle write bus
  int          twiddle_writes = 0;
  realtime     twiddle_write_time = 0;
  logic [7:0]  twiddle_write_addr;

  always @(posedge clk) begin
    if (tw_we) begin
      twiddle_writes++;
      twiddle_write_time = $realtime;
      twiddle_write_addr = tw_addr;
    end
  end

  // Watch accepted table and twiddle writes
  // An accepted write must find the core disabled and empty.
  always @(posedge pclk) begin
    if (apb_psel && apb_penable && apb_pready && apb_pwrite && !apb_pslverr) begin
      if (apb_paddr == ADDR_PLAN_COMMIT || apb_paddr[11]) begin
        check(!input_enable && accept_left == 0 && held_left == 0,
              $sformatf("write to %h accepted while the core was enabled or held samples", apb_paddr));
      end
    end
  end

  // Watch the sensor pins
  int start_cycles = 0;

  always @(posedge pclk) begin
    if (macro_start) begin
      start_cycles++;
    end
    if (scan_mode) begin
      check(!macro_en && !macro_start, "sensor EN or START high in test mode");
    end
  end

  always @(posedge clk) begin
    if (!presetn || scan_mode) begin
      check(!sensor_alarm, "sensor_alarm high while presetn is low or in test mode");
    end
  end

  // Watch LOAD_OK against the time ENABLE has been low
  int enable_low_cycles = 0;

  always @(posedge pclk) begin
    if (regs.load_ok) begin
      check(enable_low_cycles >= 4, $sformatf("LOAD_OK with ENABLE low for only %0d cycles", enable_low_cycles));
    end
    if (ctrl_enable || !presetn_sync) begin
      enable_low_cycles = 0;
    end else begin
      enable_low_cycles++;
    end
  end

  // Watch W1C against a snapshot in the same cycle
  realtime sat_set_time = 0;
  realtime sat_clear_time = 0;

  always @(posedge pclk) begin
    if (regs.events_pending && presetn_sync && regs.sat_event) begin
      sat_set_time = $realtime;
    end
    if (regs.write_done && apb_paddr == ADDR_STATUS && apb_pwdata[8]) begin
      sat_clear_time = $realtime;
    end
  end

  // APB transfers
  int last_waits;

  // Wait for PREADY and end the access
  // PREADY, PRDATA and PSLVERR are registers, so they are read at the falling
  // edge before the rising edge that completes the access.
  task automatic finish_access(output logic [31:0] read_data, output logic error, output int waits);
    waits = 0;
    #1;
    while (!apb_pready) begin
      waits++;
      if (waits > 500) begin
        check(1'b0, $sformatf("transfer to %h never completed", apb_paddr));
        break;
      end
      @(negedge pclk);
      #1;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    finish_access(read_data, error, last_waits);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output logic error);
    logic [31:0] ignored;
    apb_transfer(1'b1, addr, data, ignored, error);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output logic error);
    apb_transfer(1'b0, addr, 32'd0, data, error);
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic error;
    apb_write(addr, data, error);
    check(!error, $sformatf("write of %h to %h failed", data, addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic error;
    apb_read(addr, data, error);
    check(!error, $sformatf("read of %s at %h failed", what, addr));
    check(data == expected, $sformatf("%s at %h read %h, expected %h", what, addr, data, expected));
  endtask

  // Size table model
  logic [11:0] model_n     [SIZE_COUNT];
  logic [2:0]  model_k     [SIZE_COUNT];
  logic [20:0] model_radix [SIZE_COUNT];
  logic [13:0] model_shift [SIZE_COUNT];
  logic [15:0] model_gain  [SIZE_COUNT];

  task automatic model_defaults();
    for (int entry = 0; entry < SIZE_COUNT; entry++) begin
      model_n[entry] = DEFAULT_N[entry];
      model_k[entry] = DEFAULT_K[entry];
      model_radix[entry] = DEFAULT_RADIX[entry];
      model_shift[entry] = DEFAULT_SHIFT[entry];
      model_gain[entry] = DEFAULT_GAIN[entry];
    end
  endtask

  task automatic check_entry(input int entry, input string what);
    logic [11:0] base;
    base = ADDR_TABLE + 12'(16 * entry);
    expect_read(base, {13'd0, model_k[entry], 4'd0, model_n[entry]}, $sformatf("%s entry %0d N and K", what, entry));
    expect_read(base + 12'd4, {11'd0, model_radix[entry]}, $sformatf("%s entry %0d radices", what, entry));
    expect_read(base + 12'd8, {model_gain[entry], 2'd0, model_shift[entry]}, $sformatf("%s entry %0d shifts and gain", what, entry));
  endtask

  task automatic check_table(input string what);
    for (int entry = 0; entry < SIZE_COUNT; entry++) begin
      check_entry(entry, what);
    end
  endtask

  // Check the core read ports against the model
  task automatic check_read_ports(input string what);
    for (int index = 0; index < 64; index++) begin
      @(negedge clk);
      size_idx_a = 6'(index);
      size_idx_b = 6'(63 - index);
      #1;
      if (index < SIZE_COUNT) begin
        check(size_n_a == model_n[index], $sformatf("%s: port A entry %0d gave N %0d", what, index, size_n_a));
      end else begin
        check(size_n_a == 12'd0, $sformatf("%s: port A index %0d gave N %0d", what, index, size_n_a));
      end
      if (63 - index < SIZE_COUNT) begin
        check(entry_n_b == model_n[63 - index] && entry_k_b == model_k[63 - index] &&
              entry_radix_b == model_radix[63 - index] && entry_shift_b == model_shift[63 - index] &&
              entry_gain_b == model_gain[63 - index], $sformatf("%s: port B entry %0d differs", what, 63 - index));
      end
    end
  endtask

  // Stage and commit a plan
  task automatic commit(input logic [31:0] index, input logic [11:0] n, input logic [2:0] k, input logic [20:0] radix,
                        input logic [13:0] shift, input logic [15:0] gain, input bit expect_error, input string what);
    logic error;
    int entry;
    write_ok(ADDR_PLAN_NK, {13'd0, k, 4'd0, n});
    write_ok(ADDR_PLAN_RADIX, {11'd0, radix});
    write_ok(ADDR_PLAN_SHIFT_GAIN, {gain, 2'd0, shift});
    apb_write(ADDR_PLAN_COMMIT, index, error);
    check(error == expect_error, $sformatf("commit of %s gave PSLVERR %0d, expected %0d", what, error, expect_error));
    entry = int'(index[5:0]);
    if (!error && entry < SIZE_COUNT) begin
      model_n[entry] = n;
      model_k[entry] = k;
      model_radix[entry] = radix;
      model_shift[entry] = shift;
      model_gain[entry] = gain;
    end
    if (entry < SIZE_COUNT) begin
      check_entry(entry, what);
    end
  endtask

  function automatic logic [20:0] radices(input int r1, input int r2, input int r3, input int r4,
                                          input int r5, input int r6, input int r7);
    return {3'(r7), 3'(r6), 3'(r5), 3'(r4), 3'(r3), 3'(r2), 3'(r1)};
  endfunction

  // Wait for the core to be stopped and empty
  task automatic wait_load_ok(input string what);
    logic [31:0] status;
    logic error;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status, error);
      if (status[0]) begin
        check(!input_enable && accept_left == 0 && held_left == 0, $sformatf("%s: LOAD_OK while the core was busy", what));
      end
      polls++;
    end while (!status[0] && polls < 2000);
    check(status[0] == 1'b1, $sformatf("%s: LOAD_OK never rose", what));
  endtask

  task automatic pulse_clk(ref logic signal, input int count);
    repeat (count) begin
      @(negedge clk);
      signal = 1'b1;
      @(negedge clk);
      signal = 1'b0;
    end
  endtask

  task automatic read_twiddle_word(input logic [7:0] addr, output logic [63:0] word);
    @(negedge clk);
    table_read = 1'b1;
    table_read_addr = addr;
    @(negedge clk);
    table_read = 1'b0;
    word = table_rdata;
  endtask

  // Pulse several event kinds side by side
  task automatic pulse_events(input int saturated, input int length, input int size, input int frames);
    for (int index = 0; index < saturated || index < length || index < size || index < frames; index++) begin
      @(negedge clk);
      sat_frame = index < saturated;
      len_err = index < length;
      size_err = index < size;
      frame_done = index < frames;
      @(negedge clk);
      sat_frame = 1'b0;
      len_err = 1'b0;
      size_err = 1'b0;
      frame_done = 1'b0;
    end
  endtask

  task automatic pulse_random_event();
    case ($urandom_range(0, 3))
      0: pulse_clk(sat_frame, 1);
      1: pulse_clk(len_err, 1);
      2: pulse_clk(size_err, 1);
      default: pulse_clk(frame_done, 1);
    endcase
  endtask

  // Start a read at once, without waiting for a falling edge
  task automatic read_now(input logic [11:0] addr, output logic [31:0] read_data, output logic error);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = addr;
    @(negedge pclk);
    apb_penable = 1'b1;
    finish_access(read_data, error, last_waits);
  endtask

  // Check a value read from a register filled by snapshots
  // The stand-in engine holds nothing in these cases, so IDLE must read 1.
  task automatic check_snapshot_read(input logic [11:0] addr, input logic [31:0] value, input logic error,
                                     input string what);
    check(!error, $sformatf("%s: read of %h failed", what, addr));
    case (addr)
      ADDR_SAT_COUNT: check_fresh(0, int'(value[15:0]), {what, ": SAT_COUNT"});
      ADDR_ERR_COUNT: begin
        check_fresh(1, int'(value[15:0]), {what, ": ERR_COUNT length errors"});
        check_fresh(2, int'(value[31:16]), {what, ": ERR_COUNT size errors"});
      end
      ADDR_FRAME_COUNT: check_fresh(3, int'(value), {what, ": FRAME_COUNT"});
      default: check(value[2:1] == 2'b01, $sformatf("%s: STATUS read %h with the core idle and out of reset", what, value));
    endcase
  endtask

  // Raise random events while asked
  bit traffic_running = 1'b0;

  initial begin
    forever begin
      wait (traffic_running);
      repeat ($urandom_range(1, 20)) @(negedge clk);
      if (traffic_running) begin
        pulse_random_event();
      end
    end
  end

  // Tests
  logic [31:0] pairs [512];
  logic [31:0] data;
  logic        error;
  logic [63:0] word;
  string       case_file;
  logic [39:0] plan_cases [4096];
  int          case_count;
  int          legal_cases;
  int          writes_before;
  realtime     start_time;
  int          cycles;
  int          coincident;
  logic [11:0] first_address;

  initial begin
    wrong_expectation = $test$plusargs("wrong_expectation");
    if (!$value$plusargs("plan_cases=%s", case_file)) begin
      case_file = "build/unit_regs/plan_cases.hex";
    end
    model_defaults();

    // Power up with pclk stopped
    $display("power-up: alarm low before pclk runs");
    #20000;
    check(sensor_alarm == 1'b0, "sensor_alarm high at power-up with pclk stopped");
    pclk_running = 1'b1;
    repeat (8) @(posedge pclk);

    // Release presetn while the core stays in reset
    $display("reset values: core in reset");
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h0000_0004, "STATUS with the core in reset");
    expect_read(ADDR_SAT_COUNT, 32'd0, "SAT_COUNT with the core in reset");
    apb_write(ADDR_PLAN_COMMIT, 32'd0, error);
    check(error, "commit accepted with the core in reset");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge pclk);

    // Read every register after reset
    $display("reset values: every register");
    expect_read(ADDR_ID, 32'h4446_5401, "ID");
    expect_read(ADDR_CTRL, 32'd0, "CTRL");
    expect_read(ADDR_STATUS, 32'h0000_0003, "STATUS, core stopped and idle");
    expect_read(ADDR_SAT_COUNT, 32'd0, "SAT_COUNT");
    expect_read(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT");
    expect_read(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT");
    expect_read(ADDR_SENSOR_CTRL, 32'd0, "SENSOR_CTRL");
    expect_read(ADDR_SENSOR_STATUS, 32'd0, "SENSOR_STATUS");
    expect_read(ADDR_PLAN_NK, 32'd0, "PLAN_NK");
    expect_read(ADDR_PLAN_RADIX, 32'd0, "PLAN_RADIX");
    expect_read(ADDR_PLAN_SHIFT_GAIN, 32'd0, "PLAN_SHIFT_GAIN");
    expect_read(ADDR_PLAN_COMMIT, 32'd0, "PLAN_COMMIT");
    expect_read(ADDR_TWIDDLE, 32'd0, "TWIDDLE pair 0");
    expect_read(ADDR_TWIDDLE + 12'h7fc, 32'd0, "TWIDDLE pair 511");
    check_table("default");
    check_read_ports("default");

    // Access rules
    $display("access: read-write fields and reserved bits");
    write_ok(ADDR_CTRL, 32'hffff_fffe);
    expect_read(ADDR_CTRL, 32'd0, "CTRL after writing all but ENABLE");
    write_ok(ADDR_CTRL, 32'hffff_ffff);
    expect_read(ADDR_CTRL, 32'd1, "CTRL after writing ENABLE");
    write_ok(ADDR_CTRL, 32'd0);
    write_ok(ADDR_SENSOR_CTRL, 32'hffff_fffd);
    expect_read(ADDR_SENSOR_CTRL, 32'h03ff_000d, "SENSOR_CTRL fields");
    write_ok(ADDR_SENSOR_CTRL, 32'd0);
    write_ok(ADDR_PLAN_NK, 32'hffff_ffff);
    expect_read(ADDR_PLAN_NK, 32'h0007_0fff, "PLAN_NK fields");
    write_ok(ADDR_PLAN_RADIX, 32'hffff_ffff);
    expect_read(ADDR_PLAN_RADIX, 32'h001f_ffff, "PLAN_RADIX fields");
    write_ok(ADDR_PLAN_SHIFT_GAIN, 32'hffff_ffff);
    expect_read(ADDR_PLAN_SHIFT_GAIN, 32'hffff_3fff, "PLAN_SHIFT_GAIN fields");

    $display("access: read-only registers ignore writes");
    write_ok(ADDR_ID, 32'd0);
    expect_read(ADDR_ID, 32'h4446_5401, "ID after a write");
    write_ok(ADDR_SAT_COUNT, 32'hffff_ffff);
    write_ok(ADDR_ERR_COUNT, 32'hffff_ffff);
    write_ok(ADDR_FRAME_COUNT, 32'hffff_ffff);
    write_ok(ADDR_SENSOR_STATUS, 32'hffff_ffff);
    write_ok(ADDR_STATUS, 32'h0000_00ff);
    expect_read(ADDR_SAT_COUNT, 32'd0, "SAT_COUNT after a write");
    expect_read(ADDR_ERR_COUNT, 32'd0, "ERR_COUNT after a write");
    expect_read(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT after a write");
    expect_read(ADDR_SENSOR_STATUS, 32'd0, "SENSOR_STATUS after a write");
    expect_read(ADDR_STATUS, 32'h0000_0003, "STATUS after a write to its read-only bits");
    write_ok(ADDR_TABLE + 12'h010, 32'hffff_ffff);
    write_ok(ADDR_TABLE + 12'h014, 32'hffff_ffff);
    check_entry(1, "table after a direct write");

    // Unmapped addresses
    $display("access: unmapped addresses");
    foreach (UNMAPPED[index]) begin
      apb_read(UNMAPPED[index], data, error);
      check(error && data == 32'd0, $sformatf("read of unmapped %h gave PSLVERR %0d data %h", UNMAPPED[index], error, data));
      apb_write(UNMAPPED[index], 32'hffff_ffff, error);
      check(error, $sformatf("write to unmapped %h gave no PSLVERR", UNMAPPED[index]));
    end
    expect_read(ADDR_CTRL, 32'd0, "CTRL after a misaligned write");
    check(twiddle_writes == 0, "a misaligned twiddle write reached the core");

    // Commit every default plan to another index
    $display("commit: every default plan");
    for (int entry = 0; entry < SIZE_COUNT; entry++) begin
      int source;
      source = (entry + 1) % SIZE_COUNT;
      commit(32'(entry), DEFAULT_N[source], DEFAULT_K[source], DEFAULT_RADIX[source], 14'($urandom),
             16'($urandom), 1'b0, $sformatf("default plan %0d into entry %0d", source, entry));
    end
    check_read_ports("shifted plans");
    for (int entry = 0; entry < SIZE_COUNT; entry++) begin
      commit(32'(entry), DEFAULT_N[entry], DEFAULT_K[entry], DEFAULT_RADIX[entry], DEFAULT_SHIFT[entry],
             DEFAULT_GAIN[entry], 1'b0, $sformatf("default plan %0d restored", entry));
    end
    check_table("restored");

    // Reject each broken rule
    $display("commit: broken rules");
    commit(32'd40, 12'd30, 3'd1, radices(2, 3, 5, 1, 1, 1, 1), 14'd0, 16'd1, 1'b1, "N not a multiple of 12");
    commit(32'd40, 12'd6, 3'd1, radices(2, 3, 1, 1, 1, 1, 1), 14'd0, 16'd1, 1'b1, "N below 12");
    commit(32'd40, 12'd0, 3'd1, radices(1, 1, 1, 1, 1, 1, 1), 14'd0, 16'd1, 1'b1, "N of 0");
    commit(32'd40, 12'd3456, 3'd5, radices(4, 4, 3, 3, 2, 3, 2), 14'd0, 16'd1, 1'b1, "N above 3240");
    commit(32'd40, 12'd3240, 3'd5, radices(2, 3, 5, 3, 3, 3, 3), 14'd0, 16'd1, 1'b1, "product below N");
    commit(32'd40, 12'd12, 3'd1, radices(0, 3, 4, 1, 1, 1, 1), 14'd0, 16'd1, 1'b1, "radix 0");
    commit(32'd40, 12'd12, 3'd1, radices(1, 2, 6, 1, 1, 1, 1), 14'd0, 16'd1, 1'b1, "radix 6 in stage 3");
    commit(32'd40, 12'd96, 3'd3, radices(2, 3, 4, 4, 1, 1, 1), 14'd0, 16'd1, 1'b1, "radix 4 in stage 4");
    commit(32'd40, 12'd240, 3'd3, radices(2, 3, 4, 2, 1, 1, 5), 14'd0, 16'd1, 1'b1, "radix 5 in stage 7");
    commit(32'd40, 12'd1500, 3'd5, radices(5, 5, 5, 2, 2, 3, 1), 14'd0, 16'd1, 1'b1, "stage 6 delay over its memory");
    commit(32'd40, 12'd12, 3'd1, radices(1, 2, 3, 2, 1, 1, 1), 14'd0, 16'd1, !wrong_expectation,
           "stage 4 block size below its minimum");
    commit(32'd40, 12'd48, 3'd2, radices(2, 3, 4, 1, 1, 1, 2), 14'd0, 16'd1, 1'b1, "stage 7 block size below its minimum");
    commit(32'd53, DEFAULT_N[5], DEFAULT_K[5], DEFAULT_RADIX[5], DEFAULT_SHIFT[5], DEFAULT_GAIN[5], 1'b1, "index 53");
    commit(32'd63, DEFAULT_N[5], DEFAULT_K[5], DEFAULT_RADIX[5], DEFAULT_SHIFT[5], DEFAULT_GAIN[5], 1'b1, "index 63");
    commit(32'hffff_ff45, DEFAULT_N[6], DEFAULT_K[6], DEFAULT_RADIX[6], DEFAULT_SHIFT[6], DEFAULT_GAIN[6], 1'b0,
           "index 5 with the reserved bits set");
    commit(32'd5, DEFAULT_N[5], DEFAULT_K[5], DEFAULT_RADIX[5], DEFAULT_SHIFT[5], DEFAULT_GAIN[5], 1'b0, "entry 5 restored");
    check_table("after the rejected plans");

    // Judge the drawn plans
    $display("commit: drawn plans from %s", case_file);
    for (int index = 0; index < 4096; index++) begin
      plan_cases[index] = '1;
    end
    $readmemh(case_file, plan_cases);
    case_count = 0;
    legal_cases = 0;
    for (int index = 0; index < 4096; index++) begin
      if (plan_cases[index] == '1) begin
        break;
      end
      commit(32'd40, plan_cases[index][35:24], 3'd2, plan_cases[index][20:0], 14'd0, 16'd1,
             !plan_cases[index][36], $sformatf("drawn plan %0d (N %0d, radices %h)", index,
             plan_cases[index][35:24], plan_cases[index][20:0]));
      case_count++;
      legal_cases += int'(plan_cases[index][36]);
    end
    $display("commit: %0d drawn plans judged, %0d of them legal", case_count, legal_cases);
    check(case_count > 100, "too few drawn plans were read");
    commit(32'd40, DEFAULT_N[40], DEFAULT_K[40], DEFAULT_RADIX[40], DEFAULT_SHIFT[40], DEFAULT_GAIN[40], 1'b0,
           "entry 40 restored");

    // Refuse table and twiddle writes while enabled
    $display("load permission: enabled core");
    write_ok(ADDR_CTRL, 32'd1);
    expect_read(ADDR_STATUS, 32'h0000_0002, "STATUS while enabled");
    commit(32'd7, DEFAULT_N[8], DEFAULT_K[8], DEFAULT_RADIX[8], DEFAULT_SHIFT[8], DEFAULT_GAIN[8], 1'b1,
           "legal plan while enabled");
    apb_write(ADDR_TWIDDLE + 12'h008, 32'h1234_5678, error);
    check(error, "even twiddle write accepted while enabled");
    apb_write(ADDR_TWIDDLE + 12'h00c, 32'h1234_5678, error);
    check(error, "odd twiddle write accepted while enabled");
    check(twiddle_writes == 0, "a twiddle write reached the core while enabled");

    // Wait for a transform to drain
    $display("load permission: drain after ENABLE falls");
    frames_offered++;
    repeat (10) @(posedge pclk);
    #1;
    check(frames_taken == frames_offered, "the core stand-in took no transform");
    write_ok(ADDR_CTRL, 32'd0);
    start_time = $realtime;
    wait_load_ok("drain");
    check($realtime - start_time >= 4 * PCLK_PERIOD, "LOAD_OK rose within four cycles of ENABLE falling");
    $display("load permission: LOAD_OK after %0d pclk cycles", int'(($realtime - start_time) / PCLK_PERIOD));

    // Toggle ENABLE with nothing to take
    $display("load permission: ENABLE 0-1-0 with the source idle");
    write_ok(ADDR_CTRL, 32'd1);
    write_ok(ADDR_CTRL, 32'd0);
    apb_write(ADDR_PLAN_COMMIT, 32'd40, error);
    check(error, "commit accepted right after a short ENABLE pulse");
    wait_load_ok("short pulse, idle source");
    commit(32'd40, DEFAULT_N[40], DEFAULT_K[40], DEFAULT_RADIX[40], DEFAULT_SHIFT[40], DEFAULT_GAIN[40], 1'b0,
           "entry 40 after a short ENABLE pulse");

    // Toggle ENABLE while a transform waits
    $display("load permission: ENABLE 0-1-0 with a transform waiting");
    frames_offered++;
    write_ok(ADDR_CTRL, 32'd1);
    write_ok(ADDR_CTRL, 32'd0);
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_write(ADDR_TWIDDLE + 12'h008, 32'h0bad_0bad, error);
      check(error || (held_left == 0 && accept_left == 0), "twiddle write accepted while the transform drained");
    end
    check(frames_taken == frames_offered, "the short ENABLE pulse let no transform in");
    wait_load_ok("short pulse, transform waiting");
    check(twiddle_writes == 0, "a twiddle write reached the core during the drain");

    // Load all twiddle pairs
    $display("twiddle: load 512 pairs");
    for (int pair = 0; pair < 512; pair++) begin
      pairs[pair] = $urandom;
    end
    writes_before = twiddle_writes;
    for (int pair = 0; pair < 512; pair++) begin
      write_ok(ADDR_TWIDDLE + 12'(4 * pair), pairs[pair]);
      if (pair % 2 == 1) begin
        check(last_waits > 0, $sformatf("odd pair %0d completed without waiting", pair));
        check(twiddle_write_addr == 8'(pair / 2) && twiddle_write_time < $realtime,
              $sformatf("odd pair %0d completed before its word was written", pair));
      end else begin
        check(last_waits == 0, $sformatf("even pair %0d waited", pair));
      end
    end
    check(twiddle_writes - writes_before == 256, $sformatf("%0d words written for 512 pairs", twiddle_writes - writes_before));
    for (int address = 0; address < 256; address++) begin
      read_twiddle_word(8'(address), word);
      check(word == {pairs[2 * address + 1], pairs[2 * address]},
            $sformatf("twiddle word %0d holds %h, expected %h", address, word, {pairs[2 * address + 1], pairs[2 * address]}));
    end

    // Rewrite one pair and keep its neighbour
    $display("twiddle: rewrite one pair");
    pairs[10] = 32'h7777_1111;
    write_ok(ADDR_TWIDDLE + 12'd40, pairs[10]);
    write_ok(ADDR_TWIDDLE + 12'd44, pairs[11]);
    read_twiddle_word(8'd5, word);
    check(word == {pairs[11], pairs[10]}, $sformatf("word 5 after rewriting its even pair holds %h", word));
    read_twiddle_word(8'd4, word);
    check(word == {pairs[9], pairs[8]}, "word 4 changed by a write to word 5");
    read_twiddle_word(8'd6, word);
    check(word == {pairs[13], pairs[12]}, "word 6 changed by a write to word 5");

    // Write an odd pair with the held even pair
    $display("twiddle: odd pair alone and repeated odd pairs");
    write_ok(ADDR_TWIDDLE + 12'd52, 32'h5555_6666);
    read_twiddle_word(8'd6, word);
    check(word == {32'h5555_6666, pairs[10]}, $sformatf("odd pair alone wrote %h", word));
    write_ok(ADDR_TWIDDLE + 12'd56, 32'h0101_0202);
    write_ok(ADDR_TWIDDLE + 12'd60, 32'h0303_0404);
    write_ok(ADDR_TWIDDLE + 12'd60, 32'h0505_0606);
    read_twiddle_word(8'd7, word);
    check(word == {32'h0505_0606, 32'h0101_0202}, $sformatf("two odd writes to word 7 left %h", word));

    // Count events and read them back
    $display("snapshots: counters and sticky bits");
    fork
      pulse_clk(sat_frame, 3);
      pulse_clk(len_err, 2);
      pulse_clk(size_err, 5);
      pulse_clk(frame_done, 7);
    join
    repeat (20) @(posedge pclk);
    expect_read(ADDR_SAT_COUNT, 32'd3, "SAT_COUNT");
    expect_read(ADDR_ERR_COUNT, {16'd5, 16'd2}, "ERR_COUNT");
    expect_read(ADDR_FRAME_COUNT, 32'd7, "FRAME_COUNT");
    expect_read(ADDR_STATUS, 32'h0000_0703, "STATUS with all sticky bits");

    // Clear sticky bits one at a time
    write_ok(ADDR_STATUS, 32'h0000_0100);
    expect_read(ADDR_STATUS, 32'h0000_0603, "STATUS after clearing SAT");
    write_ok(ADDR_STATUS, 32'h0000_0600);
    expect_read(ADDR_STATUS, 32'h0000_0003, "STATUS after clearing LEN_ERR and SIZE_ERR");
    repeat (30) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h0000_0003, "STATUS with no new events");
    pulse_clk(len_err, 1);
    repeat (20) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h0000_0203, "STATUS after one more length error");
    write_ok(ADDR_STATUS, 32'h0000_0200);

    // Show IDLE from a snapshot
    $display("snapshots: IDLE");
    write_ok(ADDR_CTRL, 32'd1);
    frames_offered++;
    repeat (20) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h0000_0000, "STATUS while a transform is held");
    write_ok(ADDR_CTRL, 32'd0);
    wait_load_ok("IDLE");
    expect_read(ADDR_STATUS, 32'h0000_0003, "STATUS after the drain");

    // Poll counters while events arrive
    $display("snapshots: age of every read");
    fork
      begin
        for (int event_index = 0; event_index < 400; event_index++) begin
          repeat ($urandom_range(1, 40)) @(negedge clk);
          pulse_random_event();
        end
      end
      begin
        for (int poll = 0; poll < 1500; poll++) begin
          foreach (SNAPSHOT_ADDRESSES[index]) begin
            apb_read(SNAPSHOT_ADDRESSES[index], data, error);
            check_snapshot_read(SNAPSHOT_ADDRESSES[index], data, error, "polling");
          end
        end
      end
    join
    $display("snapshots: the oldest value read had been replaced %0.1f pclk cycles before", oldest_read / PCLK_PERIOD);
    write_ok(ADDR_STATUS, 32'h0000_0700);

    // Meet a snapshot with W1C
    $display("snapshots: W1C against a new snapshot");
    coincident = 0;
    for (int offset = 0; offset < 96; offset++) begin
      write_ok(ADDR_STATUS, 32'h0000_0700);
      repeat (20) @(posedge pclk);
      sat_set_time = 0;
      sat_clear_time = 0;
      fork
        pulse_clk(sat_frame, 1);
        begin
          repeat (offset / 4) @(posedge pclk);
          repeat (offset % 4) @(negedge clk);
          write_ok(ADDR_STATUS, 32'h0000_0100);
        end
      join
      repeat (20) @(posedge pclk);
      apb_read(ADDR_STATUS, data, error);
      if (sat_set_time == sat_clear_time) begin
        coincident++;
      end
      check(sat_set_time > 0, "no snapshot carried the event");
      check(data[8] == (sat_set_time >= sat_clear_time),
            $sformatf("SAT reads %0d with the snapshot at %0t and the clear at %0t", data[8], sat_set_time, sat_clear_time));
    end
    $display("snapshots: %0d of 96 clears met the snapshot in the same cycle", coincident);
    check(coincident > 0, "no clear met a snapshot in the same cycle");

    // Run a conversion
    $display("sensor: conversion, alarms and test mode");
    sensor_env_pkg::temperature_code = 10'h1a5;
    sensor_env_pkg::droop = 1'b0;
    write_ok(ADDR_SENSOR_CTRL, 32'h0000_0001);
    check(macro_en == 1'b1, "sensor EN low after EN was written");
    expect_read(ADDR_SENSOR_STATUS, 32'd0, "SENSOR_STATUS before a conversion");
    start_cycles = 0;
    write_ok(ADDR_SENSOR_CTRL, 32'h0000_0003);
    repeat (10) @(posedge pclk);
    #1;
    check(start_cycles == 1, $sformatf("START was high for %0d cycles", start_cycles));
    expect_read(ADDR_SENSOR_STATUS, 32'h0001_01a5, "SENSOR_STATUS after a conversion");
    expect_read(ADDR_SENSOR_CTRL, 32'h0000_0001, "SENSOR_CTRL with START read back");

    // Compare the code with the limit
    write_ok(ADDR_SENSOR_CTRL, {6'd0, 10'h1a5, 12'd0, 4'b1001});
    repeat (3) @(posedge pclk);
    #1;
    check(sensor_alarm == 1'b1, "no alarm with the code at its limit");
    expect_read(ADDR_SENSOR_STATUS, 32'h0005_01a5, "SENSOR_STATUS with a temperature alarm");
    write_ok(ADDR_SENSOR_CTRL, {6'd0, 10'h1a6, 12'd0, 4'b1001});
    repeat (3) @(posedge pclk);
    #1;
    check(sensor_alarm == 1'b0, "alarm with the code below its limit");

    // Keep the last code without a new conversion
    sensor_env_pkg::temperature_code = 10'h0ff;
    repeat (10) @(posedge pclk);
    expect_read(ADDR_SENSOR_STATUS, 32'h0001_01a5, "SENSOR_STATUS without a new conversion");

    // Raise a droop alarm
    sensor_env_pkg::droop = 1'b1;
    repeat (3) @(posedge pclk);
    expect_read(ADDR_SENSOR_STATUS, 32'h0003_01a5, "SENSOR_STATUS with droop and no droop alarm");
    check(sensor_alarm == 1'b0, "droop alarm while DROOP_ALARM_EN is 0");
    write_ok(ADDR_SENSOR_CTRL, 32'h0000_0005);
    repeat (3) @(posedge pclk);
    #1;
    check(sensor_alarm == 1'b1, "no droop alarm");

    // Force the alarm low in test mode
    @(negedge pclk);
    scan_mode = 1'b1;
    #1;
    check(sensor_alarm == 1'b0 && macro_en == 1'b0, "test mode left the alarm or EN high");
    start_cycles = 0;
    write_ok(ADDR_SENSOR_CTRL, 32'h0000_0007);
    repeat (3) @(posedge pclk);
    #1;
    check(start_cycles == 0, "START reached the sensor in test mode");
    @(negedge pclk);
    scan_mode = 1'b0;
    repeat (3) @(posedge pclk);
    #1;
    check(sensor_alarm == 1'b1, "alarm did not return after test mode");

    // Set state that presetn must clear or keep
    $display("presetn alone: cleared registers, kept table, PREADY");
    commit(32'd10, DEFAULT_N[11], DEFAULT_K[11], DEFAULT_RADIX[11], DEFAULT_SHIFT[11], DEFAULT_GAIN[11], 1'b0,
           "entry 10 before presetn");
    write_ok(ADDR_PLAN_NK, 32'h0001_0030);
    write_ok(ADDR_TWIDDLE + 12'd80, 32'h2222_3333);
    pulse_clk(sat_frame, 1);
    repeat (20) @(posedge pclk);
    write_ok(ADDR_CTRL, 32'd1);
    expect_read(ADDR_STATUS, 32'h0000_0102, "STATUS before presetn");

    // Assert presetn during an access
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_ID;
    @(negedge pclk);
    apb_penable = 1'b1;
    presetn = 1'b0;
    #1;
    check(apb_pready == 1'b0, "PREADY high just after presetn fell");
    check(sensor_alarm == 1'b0, "sensor_alarm high just after presetn fell");
    repeat (6) begin
      @(posedge pclk);
      check(apb_pready == 1'b0, "PREADY high while presetn is low");
    end
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge pclk);
    check(apb_pready == 1'b0, "PREADY high after the first edge after presetn rose");
    @(negedge pclk);
    finish_access(data, error, cycles);
    check(cycles >= 1 && !error && data == 32'h4446_5401,
          $sformatf("access held over presetn ended after %0d waits with PSLVERR %0d data %h", cycles, error, data));

    // Access in the first cycle after release
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_ID;
    @(negedge pclk);
    apb_penable = 1'b1;
    finish_access(data, error, cycles);
    check(cycles >= 1 && !error && data == 32'h4446_5401,
          $sformatf("access in the first cycle after presetn: %0d waits, PSLVERR %0d, data %h", cycles, error, data));

    // Check what presetn cleared and kept
    expect_read(ADDR_CTRL, 32'd0, "CTRL after presetn");
    expect_read(ADDR_PLAN_NK, 32'd0, "PLAN_NK after presetn");
    expect_read(ADDR_SENSOR_CTRL, 32'd0, "SENSOR_CTRL after presetn");
    expect_read(ADDR_SENSOR_STATUS, 32'd0, "SENSOR_STATUS after presetn");
    check_entry(10, "kept by presetn");
    check_read_ports("after presetn");
    repeat (20) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h0000_0003, "STATUS after presetn, no sticky bit from the first snapshot");
    expect_read(ADDR_SAT_COUNT, 32'(count_value[0]), "SAT_COUNT after presetn");
    write_ok(ADDR_TWIDDLE + 12'd84, 32'h4444_5555);
    read_twiddle_word(8'd10, word);
    check(word == {32'h4444_5555, 32'd0}, $sformatf("odd pair after presetn wrote %h, expected a zero even pair", word));
    sensor_env_pkg::droop = 1'b0;

    // Abandon an odd twiddle write when the core resets
    $display("rst_n alone: waiting twiddle write, table defaults, counters");
    commit(32'd20, DEFAULT_N[21], DEFAULT_K[21], DEFAULT_RADIX[21], DEFAULT_SHIFT[21], DEFAULT_GAIN[21], 1'b0,
           "entry 20 before rst_n");
    writes_before = twiddle_writes;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDR_TWIDDLE + 12'd164;
    apb_pwdata = 32'h9999_8888;
    @(negedge pclk);
    apb_penable = 1'b1;
    rst_n = 1'b0;
    finish_access(data, error, cycles);
    check(error, $sformatf("odd write over rst_n completed after %0d waits without PSLVERR", cycles));
    check(twiddle_writes == writes_before, "odd write over rst_n wrote the word");

    // Read the core domain in reset
    repeat (10) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h0000_0004, "STATUS with the core in reset");
    expect_read(ADDR_SAT_COUNT, 32'd0, "SAT_COUNT with the core in reset");
    expect_read(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT with the core in reset");
    model_defaults();
    check_entry(20, "restored by rst_n");
    check_read_ports("core in reset");

    // Release with ENABLE set and access at once
    write_ok(ADDR_CTRL, 32'd1);
    @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        wait (rst_n_sync == 1'b1);
        start_time = $realtime;
        wait (input_enable == 1'b1);
        cycles = int'(($realtime - start_time) / 889.0);
      end
      begin
        apb_write(ADDR_PLAN_COMMIT, 32'd20, error);
        check(error, "commit accepted in the first cycle after rst_n");
      end
    join
    $display("rst_n alone: input enabled %0d core cycles after the reset released", cycles);
    check(cycles >= 1 && cycles <= 3, "input enable did not follow the release within 1 to 3 core cycles");
    write_ok(ADDR_CTRL, 32'd0);
    wait_load_ok("after rst_n");
    check_table("after rst_n");
    repeat (20) @(posedge pclk);
    expect_read(ADDR_SAT_COUNT, 32'd0, "SAT_COUNT after rst_n");
    expect_read(ADDR_STATUS, 32'h0000_0003, "STATUS after rst_n");

    // Restore the table after resets shorter than pclk
    $display("rst_n alone: pulses shorter than a pclk cycle");
    for (int phase = 0; phase < 9; phase++) begin
      commit(32'd30, DEFAULT_N[31], DEFAULT_K[31], DEFAULT_RADIX[31], DEFAULT_SHIFT[31], DEFAULT_GAIN[31], 1'b0,
             "entry 30 before a short rst_n");
      write_ok(ADDR_CTRL, 32'd1);
      @(posedge pclk);
      repeat (phase / 2) @(negedge clk);
      #(phase % 2 * 200);
      rst_n = 1'b0;
      @(negedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      repeat (6) @(posedge clk);
      #1;
      check(input_enable == 1'b0, "input enabled before the APB domain saw a short reset");
      write_ok(ADDR_CTRL, 32'd0);
      wait_load_ok("after a short rst_n");
      model_defaults();
      check_entry(30, $sformatf("restored by a short rst_n at phase %0d", phase));
    end

    // Clear the counters with rst_n and no event
    $display("rst_n alone: cleared counters set no sticky bit");
    for (int trial = 0; trial < 8; trial++) begin
      pulse_events(5, 5, 5, 0);
      repeat (20) @(posedge pclk);
      write_ok(ADDR_STATUS, 32'h0000_0700);
      expect_read(ADDR_STATUS, 32'h0000_0003, $sformatf("STATUS before rst_n, trial %0d", trial));
      expect_read(ADDR_ERR_COUNT, {16'(count_value[2]), 16'(count_value[1])},
                  $sformatf("ERR_COUNT before rst_n, trial %0d", trial));

      // Pulse rst_n, short or long, at a varied phase
      @(posedge pclk);
      repeat (trial) @(negedge clk);
      rst_n = 1'b0;
      repeat (trial % 2 == 0 ? 2 : 40) @(negedge clk);
      rst_n = 1'b1;

      // Raise a length error in the first cycle after release
      if (trial >= 4) begin
        wait (rst_n_sync == 1'b1);
        pulse_clk(len_err, 1);
      end
      wait_load_ok($sformatf("rst_n trial %0d", trial));
      repeat (20) @(posedge pclk);
      if (trial >= 4) begin
        expect_read(ADDR_STATUS, 32'h0000_0203, $sformatf("STATUS after rst_n and one length error, trial %0d", trial));
        expect_read(ADDR_ERR_COUNT, 32'h0000_0001, $sformatf("ERR_COUNT after rst_n and one length error, trial %0d", trial));
        write_ok(ADDR_STATUS, 32'h0000_0200);
      end else begin
        expect_read(ADDR_STATUS, 32'h0000_0003, $sformatf("STATUS after rst_n, trial %0d", trial));
        expect_read(ADDR_ERR_COUNT, 32'h0000_0000, $sformatf("ERR_COUNT after rst_n, trial %0d", trial));
      end
      expect_read(ADDR_SAT_COUNT, 32'd0, $sformatf("SAT_COUNT after rst_n, trial %0d", trial));
    end

    // Raise the counters to about a thousand
    $display("presetn alone: first reads after release");
    pulse_events(700, 400, 300, 1000);
    repeat (20) @(posedge pclk);

    // Reset the APB domain, with events running on odd trials
    for (int trial = 0; trial < 8; trial++) begin
      traffic_running = trial % 2 == 1;
      repeat (traffic_running ? 10 : 0) @(posedge pclk);
      @(negedge pclk);
      repeat (trial) @(negedge clk);
      presetn = 1'b0;
      repeat (2 + trial) @(negedge pclk);
      presetn = 1'b1;
      first_address = SNAPSHOT_ADDRESSES[trial % 4];
      read_now(first_address, data, error);
      $display("presetn alone: trial %0d, first read of %h waited %0d cycles", trial, first_address, last_waits);
      check_snapshot_read(first_address, data, error, $sformatf("first read after presetn, trial %0d", trial));
      foreach (SNAPSHOT_ADDRESSES[index]) begin
        apb_read(SNAPSHOT_ADDRESSES[index], data, error);
        check_snapshot_read(SNAPSHOT_ADDRESSES[index], data, error, $sformatf("after presetn, trial %0d", trial));
      end
      traffic_running = 1'b0;
    end

    // Set no sticky bit from the first snapshot
    // The size error falls while presetn is low, so only the first snapshot
    // after release carries it.
    $display("presetn alone: an event in reset sets no sticky bit");
    repeat (20) @(posedge pclk);
    write_ok(ADDR_STATUS, 32'h0000_0700);
    expect_read(ADDR_STATUS, 32'h0000_0003, "STATUS before presetn");
    @(negedge pclk);
    presetn = 1'b0;
    @(negedge pclk);
    pulse_clk(size_err, 1);
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    read_now(ADDR_STATUS, data, error);
    check(!error && data[10:1] == 10'h001, $sformatf("STATUS read %h in the first cycle after presetn", data));
    apb_read(ADDR_ERR_COUNT, data, error);
    check_snapshot_read(ADDR_ERR_COUNT, data, error, "after a size error in presetn");
    repeat (20) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h0000_0003, "STATUS after a size error in presetn");
    pulse_clk(size_err, 1);
    repeat (20) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h0000_0403, "STATUS after presetn and one size error");
    write_ok(ADDR_STATUS, 32'h0000_0400);

    // Count to saturation
    $display("counters: saturation and new events");
    @(negedge clk);
    sat_frame = 1'b1;
    len_err = 1'b1;
    size_err = 1'b1;
    repeat (65540) @(negedge clk);
    sat_frame = 1'b0;
    len_err = 1'b0;
    size_err = 1'b0;
    repeat (20) @(posedge pclk);
    expect_read(ADDR_SAT_COUNT, 32'h0000_ffff, "SAT_COUNT held at its maximum");
    expect_read(ADDR_ERR_COUNT, 32'hffff_ffff, "ERR_COUNT held at its maximum");
    expect_read(ADDR_STATUS, 32'h0000_0703, "STATUS after counting to saturation");
    write_ok(ADDR_STATUS, 32'h0000_0700);
    repeat (20) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h0000_0003, "STATUS with saturated counters and no new event");

    // Set each sticky bit again with its counter saturated
    pulse_clk(sat_frame, 1);
    repeat (20) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h0000_0103, "STATUS after a saturated transform with SAT_COUNT at its maximum");
    write_ok(ADDR_STATUS, 32'h0000_0100);
    pulse_clk(len_err, 1);
    repeat (20) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h0000_0203, "STATUS after a length error with its count at its maximum");
    write_ok(ADDR_STATUS, 32'h0000_0200);
    pulse_clk(size_err, 1);
    repeat (20) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h0000_0403, "STATUS after a size error with its count at its maximum");
    expect_read(ADDR_SAT_COUNT, 32'h0000_ffff, "SAT_COUNT still at its maximum");
    expect_read(ADDR_ERR_COUNT, 32'hffff_ffff, "ERR_COUNT still at its maximum");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
