// APB register file

module dft_apb_regs
  import dft_pkg::*;
  import dft_plan_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        scan_en,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core clock domain
  output logic        ctrl_enable,
  output logic        twiddle_request,
  output logic [7:0]  twiddle_request_addr,
  output logic [63:0] twiddle_request_data,
  input  logic        twiddle_ack,
  output logic        snapshot_request,
  input  logic        snapshot_ack,
  input  logic [15:0] snapshot_sat_count,
  input  logic [15:0] snapshot_len_errors,
  input  logic [15:0] snapshot_size_errors,
  input  logic [31:0] snapshot_frame_count,
  input  logic        snapshot_idle,
  input  logic        snapshot_sat_event,
  input  logic        snapshot_len_event,
  input  logic        snapshot_size_event,
  input  logic        stop_ack,
  input  logic        reset_report,
  output logic        reset_ack,

  // Sensor interface
  output logic        sensor_enable,
  output logic        sensor_start,
  output logic        droop_alarm_enable,
  output logic        temp_alarm_enable,
  output logic [9:0]  temp_limit,
  input  logic [9:0]  temp_code,
  input  logic        temp_valid,
  input  logic        droop_flag,
  input  logic        alarm_flag,

  // Size table read ports for the core clock domain
  input  logic [5:0]  size_idx_a,
  output logic [11:0] size_n_a,
  input  logic [5:0]  size_idx_b,
  output logic [11:0] entry_n_b,
  output logic [2:0]  entry_k_b,
  output logic [20:0] entry_radix_b,
  output logic [13:0] entry_shift_b,
  output logic [15:0] entry_gain_b
);

  localparam logic [31:0] ID_VALUE = 32'h4446_5401;

  // Word addresses of the control registers
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_SAT_COUNT = 10'd3;
  localparam logic [9:0] WORD_ERR_COUNT = 10'd4;
  localparam logic [9:0] WORD_FRAME_COUNT = 10'd5;
  localparam logic [9:0] WORD_SENSOR_CTRL = 10'd6;
  localparam logic [9:0] WORD_SENSOR_STATUS = 10'd7;
  localparam logic [9:0] WORD_PLAN_NK = 10'd8;
  localparam logic [9:0] WORD_PLAN_RADIX = 10'd9;
  localparam logic [9:0] WORD_PLAN_SHIFT_GAIN = 10'd10;
  localparam logic [9:0] WORD_PLAN_COMMIT = 10'd11;

  localparam logic [2:0] ENABLE_LOW_CYCLES = 3'd4;

  logic [9:0] word;
  logic       table_space;
  logic       twiddle_space;
  logic [5:0] table_entry;
  logic [1:0] table_offset;
  logic       twiddle_odd;

  logic [2:0] enable_low_count;
  logic       load_ok;

  logic clk_reset_seen;
  logic stop_ack_seen;
  logic twiddle_ack_seen;
  logic snapshot_ack_seen;

  logic [15:0] sat_count;
  logic [15:0] len_errors;
  logic [15:0] size_errors;
  logic [31:0] frame_count;
  logic        engine_idle;
  logic        snapshot_valid;
  logic        sat_sticky;
  logic        len_sticky;
  logic        size_sticky;
  logic        snapshot_take;
  logic        events_pending;
  logic        sat_event;
  logic        len_event;
  logic        size_event;

  logic [11:0] plan_n;
  logic [2:0]  plan_k;
  logic [20:0] plan_radix;
  logic [13:0] plan_shift;
  logic [15:0] plan_gain;
  logic        plan_legal;
  logic        plan_check;
  logic [19:0] check_block;
  logic [2:0]  check_radix;

  logic [11:0] table_n     [SIZE_COUNT];
  logic [2:0]  table_k     [SIZE_COUNT];
  logic [20:0] table_radix [SIZE_COUNT];
  logic [13:0] table_shift [SIZE_COUNT];
  logic [15:0] table_gain  [SIZE_COUNT];

  logic [31:0] even_pair;
  logic        twiddle_pending;

  logic        decoded;
  logic        ready;
  logic        error;
  logic [31:0] read_data;
  logic        decode;
  logic        complete;
  logic        write_done;
  logic        commit_done;
  logic        mapped;
  logic        decode_error;
  logic        wait_start;
  logic        snapshot_word;
  logic        read_wait;
  logic        read_pending;
  logic [31:0] read_value;
  logic [31:0] table_word;

  // Split the address
  assign word = apb_paddr[11:2];
  assign table_space = apb_paddr[11:10] == 2'b01;
  assign twiddle_space = apb_paddr[11];
  assign table_entry = apb_paddr[9:4];
  assign table_offset = apb_paddr[3:2];
  assign twiddle_odd = apb_paddr[2];

  // Synchronise the core clock domain levels
  dft_sync clk_reset_sync (
    .clk(pclk),
    .d(reset_report),
    .q(clk_reset_seen)
  );

  dft_sync stop_ack_sync (
    .clk(pclk),
    .d(stop_ack),
    .q(stop_ack_seen)
  );

  dft_sync twiddle_ack_sync (
    .clk(pclk),
    .d(twiddle_ack),
    .q(twiddle_ack_seen)
  );

  dft_sync snapshot_ack_sync (
    .clk(pclk),
    .d(snapshot_ack),
    .q(snapshot_ack_seen)
  );

  // Answer the core reset report
  // This register and the size table have no presetn term, because presetn
  // alone must keep the table.
  always_ff @(posedge pclk) begin
    reset_ack <= clk_reset_seen;
  end

  // Time ENABLE low
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      enable_low_count <= 3'd0;
    end else if (ctrl_enable) begin
      enable_low_count <= 3'd0;
    end else if (enable_low_count != ENABLE_LOW_CYCLES) begin
      enable_low_count <= enable_low_count + 3'd1;
    end
  end

  // Allow table and twiddle writes
  // The four cycles of ENABLE at 0 cover the round trip of the stop
  // acknowledge, so an acknowledge from before a short ENABLE pulse has been
  // withdrawn by the time it is trusted.
  assign load_ok = ~ctrl_enable & (enable_low_count == ENABLE_LOW_CYCLES) & ~clk_reset_seen & stop_ack_seen;

  // Check the staged plan
  always_comb begin
    plan_check = (plan_n >= 12'(N_MIN)) && (plan_n <= 12'(N_MAX)) && (plan_n % 12'd12 == 12'd0);
    check_block = 20'd1;
    for (int stage = 1; stage <= STAGES; stage++) begin
      check_radix = plan_radix[3 * stage - 1 -: 3];
      if (check_radix == 3'd0 || 32'(check_radix) > STAGE_MAX_RADIX[stage]) begin
        plan_check = 1'b0;
      end
      if (32'(check_radix - 3'd1) * 32'(check_block) + STAGE_MARGIN[stage] > STAGE_CAPACITY[stage]) begin
        plan_check = 1'b0;
      end
      if (check_radix > 3'd1 && 32'(check_block) < STAGE_P_MIN[stage]) begin
        plan_check = 1'b0;
      end
      check_block = check_block * 20'(check_radix);
    end
    if (check_block != 20'(plan_n)) begin
      plan_check = 1'b0;
    end
  end

  // Register the check
  // The staging registers cannot change in the cycle before a commit is
  // decoded, because every APB transfer starts with a setup cycle.
  always_ff @(posedge pclk) begin
    plan_legal <= plan_check;
  end

  // Read a table entry in the staging layout
  always_comb begin
    table_word = 32'd0;
    if (table_entry < 6'(SIZE_COUNT)) begin
      case (table_offset)
        2'd0: table_word = {13'd0, table_k[table_entry], 4'd0, table_n[table_entry]};
        2'd1: table_word = {11'd0, table_radix[table_entry]};
        2'd2: table_word = {table_gain[table_entry], 2'd0, table_shift[table_entry]};
        default: table_word = 32'd0;
      endcase
    end
  end

  // Decode the address
  always_comb begin
    mapped = 1'b1;
    read_value = 32'd0;
    if (twiddle_space) begin
      read_value = 32'd0;
    end else if (table_space) begin
      mapped = table_entry < 6'(SIZE_COUNT) && table_offset != 2'd3;
      read_value = table_word;
    end else begin
      case (word)
        WORD_ID: read_value = ID_VALUE;
        WORD_CTRL: read_value = {31'd0, ctrl_enable};
        WORD_STATUS: read_value = {21'd0, size_sticky, len_sticky, sat_sticky, 5'd0, clk_reset_seen, engine_idle, load_ok};
        WORD_SAT_COUNT: read_value = {16'd0, sat_count};
        WORD_ERR_COUNT: read_value = {size_errors, len_errors};
        WORD_FRAME_COUNT: read_value = frame_count;
        WORD_SENSOR_CTRL: read_value = {6'd0, temp_limit, 12'd0, temp_alarm_enable, droop_alarm_enable, 1'b0, sensor_enable};
        WORD_SENSOR_STATUS: read_value = {13'd0, alarm_flag, droop_flag, temp_valid, 6'd0, temp_code};
        WORD_PLAN_NK: read_value = {13'd0, plan_k, 4'd0, plan_n};
        WORD_PLAN_RADIX: read_value = {11'd0, plan_radix};
        WORD_PLAN_SHIFT_GAIN: read_value = {plan_gain, 2'd0, plan_shift};
        WORD_PLAN_COMMIT: read_value = 32'd0;
        default: mapped = 1'b0;
      endcase
    end
    if (apb_paddr[1:0] != 2'b00) begin
      mapped = 1'b0;
    end
  end

  // Find the registers filled from snapshots
  assign snapshot_word = ~twiddle_space & ~table_space &
                         (word == WORD_STATUS || word == WORD_SAT_COUNT || word == WORD_ERR_COUNT || word == WORD_FRAME_COUNT);

  // Hold reads of them until the first snapshot after presetn
  // The copies clear with presetn while the core keeps counting, so a read
  // before that snapshot would return values that the core never held.
  assign read_wait = ~apb_pwrite & mapped & snapshot_word & ~snapshot_valid;

  // Decide the outcome of a write
  always_comb begin
    decode_error = ~mapped;
    wait_start = 1'b0;
    if (apb_pwrite && twiddle_space) begin
      decode_error = ~mapped | ~load_ok;
      wait_start = mapped & load_ok & twiddle_odd;
    end else if (apb_pwrite && !table_space && word == WORD_PLAN_COMMIT) begin
      decode_error = ~mapped | ~load_ok | (apb_pwdata[5:0] >= 6'(SIZE_COUNT)) | ~plan_legal;
    end
  end

  // Run the APB transfer
  // A transfer is decoded in its first cycle with PSEL, normally the setup
  // cycle, so that PREADY, PSLVERR and PRDATA all come from registers. A
  // transfer left waiting by presetn is decoded once presetn_sync releases.
  assign decode = apb_psel & ~decoded;
  assign apb_pready = ready & presetn_sync;
  assign apb_pslverr = error;
  assign apb_prdata = read_data;
  assign complete = apb_psel & apb_penable & apb_pready;
  assign write_done = complete & apb_pwrite & ~error;

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      decoded <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
      read_data <= 32'd0;
      twiddle_pending <= 1'b0;
      twiddle_request <= 1'b0;
      read_pending <= 1'b0;
    end else if (complete) begin
      decoded <= 1'b0;
      ready <= 1'b0;
    end else if (decode) begin
      decoded <= 1'b1;
      ready <= ~wait_start & ~read_wait;
      error <= decode_error;
      read_data <= apb_pwrite || !mapped ? 32'd0 : read_value;
      twiddle_pending <= wait_start;
      read_pending <= read_wait;
    end else if (read_pending) begin
      if (snapshot_valid) begin
        // Read the first snapshot
        read_pending <= 1'b0;
        ready <= 1'b1;
        read_data <= read_value;
      end
    end else if (twiddle_pending) begin
      if (clk_reset_seen) begin
        // Give up when the core resets
        twiddle_pending <= 1'b0;
        twiddle_request <= 1'b0;
        ready <= 1'b1;
        error <= 1'b1;
      end else if (twiddle_request && twiddle_ack_seen) begin
        // Complete once the word is written
        twiddle_pending <= 1'b0;
        twiddle_request <= 1'b0;
        ready <= 1'b1;
      end else if (!twiddle_request && !twiddle_ack_seen) begin
        // Request once the last acknowledge has gone
        twiddle_request <= 1'b1;
      end
    end
  end

  // Hold the twiddle word for the core
  always_ff @(posedge pclk) begin
    if (decode && wait_start) begin
      twiddle_request_addr <= apb_paddr[10:3];
      twiddle_request_data <= {apb_pwdata, even_pair};
    end
  end

  // Hold the even pair
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      even_pair <= 32'd0;
    end else if (write_done && twiddle_space && !twiddle_odd) begin
      even_pair <= apb_pwdata;
    end
  end

  // Write the control register
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      ctrl_enable <= 1'b0;
    end else if (write_done && !twiddle_space && !table_space && word == WORD_CTRL) begin
      ctrl_enable <= apb_pwdata[0];
    end
  end

  // Write the sensor controls
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      sensor_enable <= 1'b0;
      sensor_start <= 1'b0;
      droop_alarm_enable <= 1'b0;
      temp_alarm_enable <= 1'b0;
      temp_limit <= 10'd0;
    end else if (write_done && !twiddle_space && !table_space && word == WORD_SENSOR_CTRL) begin
      sensor_enable <= apb_pwdata[0];
      sensor_start <= apb_pwdata[1];
      droop_alarm_enable <= apb_pwdata[2];
      temp_alarm_enable <= apb_pwdata[3];
      temp_limit <= apb_pwdata[25:16];
    end else begin
      sensor_start <= 1'b0;
    end
  end

  // Write the staging registers
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      plan_n <= 12'd0;
      plan_k <= 3'd0;
      plan_radix <= 21'd0;
      plan_shift <= 14'd0;
      plan_gain <= 16'd0;
    end else if (write_done && !twiddle_space && !table_space) begin
      if (word == WORD_PLAN_NK) begin
        plan_n <= apb_pwdata[11:0];
        plan_k <= apb_pwdata[18:16];
      end
      if (word == WORD_PLAN_RADIX) begin
        plan_radix <= apb_pwdata[20:0];
      end
      if (word == WORD_PLAN_SHIFT_GAIN) begin
        plan_shift <= apb_pwdata[13:0];
        plan_gain <= apb_pwdata[31:16];
      end
    end
  end

  // Store the size table
  // Each entry has its own clock gate, so its flops need no hold mux and the
  // defaults reach them through one gate a bit.
  assign commit_done = write_done & ~twiddle_space & ~table_space & (word == WORD_PLAN_COMMIT);

  for (genvar entry = 0; entry < SIZE_COUNT; entry++) begin : table_entries
    logic        entry_clock;
    logic        entry_load;
    logic [11:0] n;
    logic [2:0]  k;
    logic [20:0] radix;
    logic [13:0] shift;
    logic [15:0] gain;

    assign entry_load = clk_reset_seen | (commit_done & (apb_pwdata[5:0] == 6'(entry)));

    dft_clock_gate gate (
      .CLK(pclk),
      .EN(entry_load),
      .TE(scan_en),
      .GCLK(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (clk_reset_seen) begin
        n <= DEFAULT_N[entry];
        k <= DEFAULT_K[entry];
        radix <= DEFAULT_RADIX[entry];
        shift <= DEFAULT_SHIFT[entry];
        gain <= DEFAULT_GAIN[entry];
      end else begin
        n <= plan_n;
        k <= plan_k;
        radix <= plan_radix;
        shift <= plan_shift;
        gain <= plan_gain;
      end
    end

    assign table_n[entry] = n;
    assign table_k[entry] = k;
    assign table_radix[entry] = radix;
    assign table_shift[entry] = shift;
    assign table_gain[entry] = gain;
  end

  // Serve the core read ports
  // The core reads the table only while no commit can be accepted, so these
  // paths carry static data across the clock boundary.
  assign size_n_a = size_idx_a < 6'(SIZE_COUNT) ? table_n[size_idx_a] : 12'd0;
  assign entry_n_b = size_idx_b < 6'(SIZE_COUNT) ? table_n[size_idx_b] : 12'd0;
  assign entry_k_b = size_idx_b < 6'(SIZE_COUNT) ? table_k[size_idx_b] : 3'd0;
  assign entry_radix_b = size_idx_b < 6'(SIZE_COUNT) ? table_radix[size_idx_b] : 21'd0;
  assign entry_shift_b = size_idx_b < 6'(SIZE_COUNT) ? table_shift[size_idx_b] : 14'd0;
  assign entry_gain_b = size_idx_b < 6'(SIZE_COUNT) ? table_gain[size_idx_b] : 16'd0;

  // Take a snapshot of the core counters
  assign snapshot_take = snapshot_request & snapshot_ack_seen & ~clk_reset_seen;

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      snapshot_request <= 1'b0;
      snapshot_valid <= 1'b0;
      sat_count <= 16'd0;
      len_errors <= 16'd0;
      size_errors <= 16'd0;
      frame_count <= 32'd0;
      engine_idle <= 1'b0;
    end else if (clk_reset_seen) begin
      // Show the cleared counters of a core in reset
      snapshot_valid <= 1'b1;
      sat_count <= 16'd0;
      len_errors <= 16'd0;
      size_errors <= 16'd0;
      frame_count <= 32'd0;
      engine_idle <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_request <= 1'b0;
      snapshot_valid <= 1'b1;
      sat_count <= snapshot_sat_count;
      len_errors <= snapshot_len_errors;
      size_errors <= snapshot_size_errors;
      frame_count <= snapshot_frame_count;
      engine_idle <= snapshot_idle;
    end else if (!snapshot_request && !snapshot_ack_seen) begin
      snapshot_request <= 1'b1;
    end
  end

  // Copy the event flags of each snapshot
  // The flags set the sticky bits a cycle after the snapshot, so that data
  // from the core clock domain only ever lands in these copies.
  always_ff @(posedge pclk) begin
    if (snapshot_take) begin
      sat_event <= snapshot_sat_event;
      len_event <= snapshot_len_event;
      size_event <= snapshot_size_event;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      events_pending <= 1'b0;
    end else begin
      events_pending <= snapshot_take & snapshot_valid;
    end
  end

  // Set and clear the sticky bits
  // A new event wins over a write of 1 in the same cycle. The first snapshot
  // after presetn only loads the copies, because its flags may hold events
  // from before presetn.
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      sat_sticky <= 1'b0;
      len_sticky <= 1'b0;
      size_sticky <= 1'b0;
    end else begin
      if (write_done && !twiddle_space && !table_space && word == WORD_STATUS) begin
        sat_sticky <= sat_sticky & ~apb_pwdata[8];
        len_sticky <= len_sticky & ~apb_pwdata[9];
        size_sticky <= size_sticky & ~apb_pwdata[10];
      end
      if (events_pending) begin
        if (sat_event) begin
          sat_sticky <= 1'b1;
        end
        if (len_event) begin
          len_sticky <= 1'b1;
        end
        if (size_event) begin
          size_sticky <= 1'b1;
        end
      end
    end
  end

endmodule
