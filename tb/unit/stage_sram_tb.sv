// SRAM stage unit bench

module stage_sram_tb #(
  parameter int W = 16,
  parameter int STAGE = 5,
  parameter int H_MIN = 12
);

  // Clock, reset and slot pacing
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic slot_request = 1'b0;
  logic phase;
  logic slot_go;
  logic slot_end;

  always #0.5 clk = ~clk;

  dft_pipe_ctrl u_pipe (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_request(slot_request),
    .phase       (phase),
    .slot_go     (slot_go),
    .slot_end    (slot_end)
  );

  // Device under test
  logic                plan_push = 1'b0;
  logic [2:0]          plan_radix = '0;
  logic [11:0]         plan_p = '0;
  logic [1:0]          plan_shift = '0;
  logic [dft_pkg::Q_EXP_W-1:0] plan_q_exp = '0;
  logic [11:0]         plan_n = '0;
  logic [dft_pkg::ID_W-1:0] plan_id = '0;
  logic                in_valid = 1'b0;
  logic                in_first = 1'b0;
  logic signed [W-1:0] in_re = '0;
  logic signed [W-1:0] in_im = '0;
  logic                out_valid;
  logic                out_first;
  logic signed [W-1:0] out_re;
  logic signed [W-1:0] out_im;
  logic                tw_we = 1'b0;
  logic [7:0]          tw_addr = '0;
  logic [63:0]         tw_wdata = '0;
  logic                sat_valid;
  logic [dft_pkg::ID_W-1:0] sat_id;
  logic [dft_pkg::Q_EXP_W-1:0] head_q_exp;
  logic [2:0]          head_radix;
  logic                head_take;
  logic [31:0]         head_inv_q;
  logic [11:0]         head_p;

  dft_stage_sram #(
    .W    (W),
    .STAGE(STAGE),
    .H_MIN(H_MIN)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .phase     (phase),
    .slot_end  (slot_end),
    .scan_en   (1'b0),
    .test_hold (1'b0),
    .plan_push (plan_push),
    .plan_radix(plan_radix),
    .plan_shift(plan_shift),
    .plan_q_exp(plan_q_exp),
    .plan_n    (plan_n),
    .plan_id   (plan_id),
    .head_q_exp(head_q_exp),
    .head_radix(head_radix),
    .head_take (head_take),
    .head_inv_q(head_inv_q),
    .head_p    (head_p),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_re    (out_re),
    .out_im    (out_im),
    .tw_we     (tw_we),
    .tw_addr   (tw_addr),
    .tw_wdata  (tw_wdata),
    .sat_valid (sat_valid),
    .sat_id    (sat_id)
  );

  // Look up the phase step and block size with a lookup of the stage's own
  // The engine's shared lookup is ready later, but the engine pushes a plan
  // at least eight slots ahead of its first sample at any SRAM stage. The
  // reference pushes plans at least two slots ahead, which an own lookup
  // needs.
  dft_step_lookup u_step_lookup (
    .clk       (clk),
    .rst_n     (rst_n),
    .head_q_exp(head_q_exp),
    .head_radix(head_radix),
    .head_take (head_take),
    .head_inv_q(head_inv_q),
    .head_p    (head_p)
  );

  // Vectors from the reference
  typedef struct {
    int push;
    int radix;
    int p;
    int shift;
    longint q_exp;
    int n;
    int id;
    int valid;
    int first;
    int re;
    int im;
  } stimulus_t;

  typedef struct {
    int valid;
    int first;
    int re;
    int im;
  } expected_t;

  typedef struct {
    int arrival;
    int out_end;
    int id;
    int saturated;
    int seen;
  } frame_t;

  stimulus_t   stimulus [];
  expected_t   expected [];
  frame_t      frames [];
  logic [63:0] twiddle [256];
  string       folder;
  int          slots;
  int          frame_count;
  int          latency;
  int          stall_percent;

  task automatic read_vectors();
    int handle;
    int count;
    handle = $fopen({folder, "/config.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/config.txt", folder);
    end
    count = $fscanf(handle, "%d %d %d", slots, frame_count, latency);
    $fclose(handle);

    stimulus = new[slots];
    handle = $fopen({folder, "/stimulus.txt"}, "r");
    for (int slot = 0; slot < slots; slot++) begin
      stimulus_t row;
      count = $fscanf(handle, "%d %d %d %d %d %d %d %d %d %d %d", row.push, row.radix, row.p,
                      row.shift, row.q_exp, row.n, row.id, row.valid, row.first, row.re, row.im);
      stimulus[slot] = row;
    end
    $fclose(handle);

    expected = new[slots];
    handle = $fopen({folder, "/expected.txt"}, "r");
    for (int slot = 0; slot < slots; slot++) begin
      expected_t row;
      count = $fscanf(handle, "%d %d %d %d", row.valid, row.first, row.re, row.im);
      expected[slot] = row;
    end
    $fclose(handle);

    frames = new[frame_count];
    handle = $fopen({folder, "/frames.txt"}, "r");
    for (int frame = 0; frame < frame_count; frame++) begin
      frame_t row;
      count = $fscanf(handle, "%d %d %d %d", row.arrival, row.out_end, row.id, row.saturated);
      row.seen = 0;
      frames[frame] = row;
    end
    $fclose(handle);

    $readmemh({folder, "/twiddle.txt"}, twiddle);
  endtask

  // Drive one slot of stimulus
  task automatic drive(input int slot);
    stimulus_t row;
    if (slot < slots) begin
      row = stimulus[slot];
    end else begin
      row = '{default: 0};
    end
    plan_push <= (row.push != 0);
    plan_radix <= 3'(row.radix);
    plan_p <= 12'(row.p);
    plan_shift <= 2'(row.shift);
    plan_q_exp <= dft_pkg::Q_EXP_W'(row.q_exp);
    plan_n <= 12'(row.n);
    plan_id <= dft_pkg::ID_W'(row.id);
    in_valid <= (row.valid != 0);
    in_first <= (row.first != 0);
    in_re <= W'(row.re);
    in_im <= W'(row.im);
  endtask

  // Run the slots
  int slot = 0;
  int errors = 0;
  int checked = 0;
  int windows = 0;
  bit running = 1'b0;

  always @(posedge clk) begin
    if (plan_push) begin
      plan_push <= 1'b0;
    end
    if (running && slot_end) begin
      expected_t want;
      want = expected[slot];

      // Compare the output of this slot
      if (out_valid !== 1'(want.valid) || (want.valid != 0 && out_first !== 1'(want.first))) begin
        errors++;
        if (errors <= 10) begin
          $display("slot %0d: valid %b first %b, expected %0d %0d", slot, out_valid, out_first,
                   want.valid, want.first);
        end
      end else if (want.valid != 0) begin
        checked++;
        windows += want.first;
        if (out_re !== W'(want.re) || out_im !== W'(want.im)) begin
          errors++;
          if (errors <= 10) begin
            $display("slot %0d: sample (%0d, %0d), expected (%0d, %0d)", slot, out_re, out_im,
                     want.re, want.im);
          end
        end
      end

      slot++;
      drive(slot);
      if (slot % 50000 == 0) begin
        $display("  %0d of %0d slots, %0d samples checked, %0d errors", slot, slots, checked, errors);
      end
    end

    // Stall random slots
    if (running && phase) begin
      slot_request <= ($urandom_range(99) >= stall_percent);
    end
  end

  // Check the looked-up block size against the reference plan
  int pushed_blocks [$];

  always @(posedge clk) begin
    if (rst_n && plan_push) begin
      pushed_blocks.push_back(int'(plan_p));
    end
    if (rst_n && head_take) begin
      if (pushed_blocks.size() == 0 || int'(head_p) != pushed_blocks[0]) begin
        errors++;
        $display("block size %0d taken, expected %0d", head_p,
                 (pushed_blocks.size() == 0) ? -1 : pushed_blocks[0]);
      end
      if (pushed_blocks.size() != 0) begin
        void'(pushed_blocks.pop_front());
      end
    end
  end

  // Match saturation reports to frames
  int stray_saturation = 0;

  always @(posedge clk) begin
    if (running && sat_valid) begin
      bit found;
      found = 1'b0;
      foreach (frames[index]) begin
        if (frames[index].id == int'(sat_id) && frames[index].arrival <= slot
            && slot <= frames[index].out_end + 2) begin
          frames[index].seen = 1;
          found = 1'b1;
        end
      end
      if (!found) begin
        stray_saturation++;
      end
    end
  end

  initial begin
    int saturated;
    int mismatched;

    if ($test$plusargs("latency")) begin
      $display("latency %0d", dut.LATENCY);
      $finish;
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "give +vectors=FOLDER");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 20;
    end
    read_vectors();
    if (latency != dut.LATENCY) begin
      $fatal(1, "the reference assumes latency %0d, the stage has %0d", latency, dut.LATENCY);
    end
    $display("stage %0d, W = %0d: %0d slots, %0d frames, latency %0d slots, %0d%% stalls", STAGE, W,
             slots, frame_count, latency, stall_percent);

    // Reset and load the twiddle table
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    for (int word = 0; word < 256; word++) begin
      tw_we <= 1'b1;
      tw_addr <= 8'(word);
      tw_wdata <= twiddle[word];
      @(posedge clk);
      tw_we <= 1'b0;
      @(posedge clk);
    end

    // Start the pipe at a slot boundary
    @(posedge clk iff phase == 1'b1);
    drive(0);
    slot_request <= 1'b1;
    running = 1'b1;
    wait (slot >= slots);
    running = 1'b0;

    // Summarize
    saturated = 0;
    mismatched = 0;
    foreach (frames[index]) begin
      saturated += frames[index].saturated;
      if (frames[index].seen != frames[index].saturated) begin
        mismatched++;
        if (mismatched <= 5) begin
          $display("frame %0d: saturation reported %0d, expected %0d", index, frames[index].seen,
                   frames[index].saturated);
        end
      end
    end
    $display("%0d samples in %0d windows checked, %0d sample errors", checked, windows, errors);
    $display("%0d of %0d frames saturated, %0d saturation mismatches, %0d stray reports", saturated,
             frame_count, mismatched, stray_saturation);
    if (errors == 0 && mismatched == 0 && stray_saturation == 0 && windows == frame_count) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule

`ifdef STAGE_SRAM_LATENCY_SHIM

// Butterfly stretched to the package latency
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

  localparam int EXTRA = dft_pkg::BUTTERFLY_LATENCY - `CORE_BUTTERFLY_LATENCY;

  logic                core_valid;
  logic signed [W-1:0] core_re [0:4];
  logic signed [W-1:0] core_im [0:4];
  logic                core_sat;
  logic                delay_valid [0:EXTRA];
  logic signed [W-1:0] delay_re [0:EXTRA][0:4];
  logic signed [W-1:0] delay_im [0:EXTRA][0:4];
  logic                delay_sat [0:EXTRA];

  dft_butterfly_core #(
    .W        (W),
    .MAX_RADIX(MAX_RADIX)
  ) u_core (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .radix    (radix),
    .shift    (shift),
    .z_re     (z_re),
    .z_im     (z_im),
    .out_valid(core_valid),
    .y_re     (core_re),
    .y_im     (core_im),
    .sat      (core_sat)
  );

  // Delay every output by the extra cycles
  always_comb begin
    delay_valid[0] = core_valid;
    delay_re[0] = core_re;
    delay_im[0] = core_im;
    delay_sat[0] = core_sat;
  end

  for (genvar index = 1; index <= EXTRA; index++) begin : g_delay
    always_ff @(posedge clk) begin
      delay_valid[index] <= rst_n & delay_valid[index-1];
      delay_re[index] <= delay_re[index-1];
      delay_im[index] <= delay_im[index-1];
      delay_sat[index] <= delay_sat[index-1];
    end
  end

  assign out_valid = delay_valid[EXTRA];
  assign y_re = delay_re[EXTRA];
  assign y_im = delay_im[EXTRA];
  assign sat = delay_sat[EXTRA];

endmodule

// Twiddle unit stretched to the package latency
module dft_twiddle #(
  parameter int W = 16,
  parameter bit REQUANT = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                phase,
  input  logic                slot_end,
  input  logic                test_hold,
  input  logic                frame_first,
  input  logic                in_valid,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  input  logic [2:0]          plan_radix,
  input  logic [11:0]         plan_p,
  input  logic [31:0]         plan_inv_q,
  input  logic                tw_we,
  input  logic [7:0]          tw_addr,
  input  logic [63:0]         tw_wdata,
  output logic                out_valid,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im,
  output logic                sat
);

  localparam int EXTRA = dft_pkg::TWIDDLE_LATENCY - `CORE_TWIDDLE_LATENCY;

  logic                delay_valid [0:EXTRA];
  logic signed [W-1:0] delay_re [0:EXTRA];
  logic signed [W-1:0] delay_im [0:EXTRA];
  logic                delay_sat [0:EXTRA];

  dft_twiddle_core #(
    .W      (W),
    .REQUANT(REQUANT)
  ) u_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .phase      (phase),
    .slot_end   (slot_end),
    .test_hold  (test_hold),
    .frame_first(frame_first),
    .in_valid   (in_valid),
    .in_re      (in_re),
    .in_im      (in_im),
    .plan_radix (plan_radix),
    .plan_p     (plan_p),
    .plan_inv_q (plan_inv_q),
    .tw_we      (tw_we),
    .tw_addr    (tw_addr),
    .tw_wdata   (tw_wdata),
    .out_valid  (delay_valid[0]),
    .out_re     (delay_re[0]),
    .out_im     (delay_im[0]),
    .sat        (delay_sat[0])
  );

  // Delay every output by the extra slots
  for (genvar index = 1; index <= EXTRA; index++) begin : g_delay
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delay_valid[index] <= 1'b0;
      end else if (slot_end) begin
        delay_valid[index] <= delay_valid[index-1];
      end
      if (slot_end) begin
        delay_re[index] <= delay_re[index-1];
        delay_im[index] <= delay_im[index-1];
        delay_sat[index] <= delay_sat[index-1];
      end
    end
  end

  assign out_valid = delay_valid[EXTRA];
  assign out_re = delay_re[EXTRA];
  assign out_im = delay_im[EXTRA];
  assign sat = delay_sat[EXTRA];

endmodule

`endif
