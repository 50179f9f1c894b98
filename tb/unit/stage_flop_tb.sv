// Flop stage unit testbench

module stage_flop_tb;

  parameter int W = 16;
  parameter int STAGE = 1;

  localparam bit HAS_TWIDDLE = (STAGE > 1);

  typedef struct {
    int     in_valid;
    int     in_first;
    int     in_re;
    int     in_im;
    int     push;
    int     radix;
    int     block;
    int     shift;
    longint q_exp;
    int     n;
    int     id;
    int     out_valid;
    int     out_first;
    int     out_re;
    int     out_im;
  } slot_t;

  typedef struct {
    int id;
    int arrival;
    int last;
    int saturated;
  } frame_t;

  typedef struct {
    int id;
    int slot;
  } event_t;

  logic                clk;
  logic                rst_n;
  logic                stage_rst_n;
  logic                phase;
  logic                slot_go;
  logic                slot_end;
  logic                plan_push;
  logic [2:0]          plan_radix;
  logic [11:0]         plan_p;
  logic [1:0]          plan_shift;
  logic [dft_pkg::Q_EXP_W-1:0] plan_q_exp;
  logic [11:0]         plan_n;
  logic [dft_pkg::ID_W-1:0] plan_id;
  logic                in_valid;
  logic                in_first;
  logic signed [W-1:0] in_re;
  logic signed [W-1:0] in_im;
  logic                out_valid;
  logic                out_first;
  logic signed [W-1:0] out_re;
  logic signed [W-1:0] out_im;
  logic                tw_we;
  logic [7:0]          tw_addr;
  logic [63:0]         tw_wdata;
  logic                sat_valid;
  logic [dft_pkg::ID_W-1:0] sat_id;
  logic [dft_pkg::Q_EXP_W-1:0] head_q_exp;
  logic [2:0]          head_radix;
  logic                head_take;
  logic [31:0]         head_inv_q;

  dft_stage_flop #(
    .W(W),
    .STAGE(STAGE)
  ) dut (
    .clk(clk),
    .rst_n(stage_rst_n),
    .phase(phase),
    .slot_end(slot_end),
    .scan_en(1'b0),
    .test_hold(1'b0),
    .plan_push(plan_push),
    .plan_radix(plan_radix),
    .plan_p(plan_p),
    .plan_shift(plan_shift),
    .plan_q_exp(plan_q_exp),
    .plan_n(plan_n),
    .plan_id(plan_id),
    .head_q_exp(head_q_exp),
    .head_radix(head_radix),
    .head_take(head_take),
    .head_inv_q(head_inv_q),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_re(in_re),
    .in_im(in_im),
    .in_sat(1'b0),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_re(out_re),
    .out_im(out_im),
    .tw_we(tw_we),
    .tw_addr(tw_addr),
    .tw_wdata(tw_wdata),
    .sat_valid(sat_valid),
    .sat_id(sat_id)
  );

  // Look up the phase step as the engine does for stage 2
  dft_step_lookup step_lookup (
    .clk(clk),
    .rst_n(stage_rst_n),
    .head_q_exp(head_q_exp),
    .head_radix(head_radix),
    .head_take(head_take),
    .head_inv_q(head_inv_q),
    /* verilator lint_off PINCONNECTEMPTY */
    .head_p()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  logic [63:0] table_words [256];
  slot_t       slots [$];
  frame_t      frames [$];
  event_t      events [$];
  int          latency;
  int          reset_slot;
  int          reset_left;
  logic        reset_done;
  int          slot;
  int          checked;
  int          errors;
  int          stalls;
  logic        loaded;
  logic        streaming;

  // Read the stream, the frames and the table
  initial begin
    string folder;
    int file;
    int fields;
    slot_t entry;
    frame_t frame;

    loaded = 1'b0;
    if (!$value$plusargs("folder=%s", folder)) begin
      $fatal(1, "no +folder= given");
    end
    file = $fopen({folder, "/latency.txt"}, "r");
    fields = $fscanf(file, "%d %d", latency, reset_slot);
    $fclose(file);
    file = $fopen({folder, "/slots.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/slots.txt", folder);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", entry.in_valid,
                       entry.in_first, entry.in_re, entry.in_im, entry.push, entry.radix,
                       entry.block, entry.shift, entry.q_exp, entry.n, entry.id, entry.out_valid,
                       entry.out_first, entry.out_re, entry.out_im);
      if (fields != 15) begin
        break;
      end
      slots.push_back(entry);
    end
    $fclose(file);
    file = $fopen({folder, "/frames.txt"}, "r");
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d", frame.id, frame.arrival, frame.last, frame.saturated);
      if (fields != 4) begin
        break;
      end
      frames.push_back(frame);
    end
    $fclose(file);
    if (HAS_TWIDDLE) begin
      $readmemh({folder, "/table.txt"}, table_words);
    end
    $display("stage_flop_tb: stage %0d, %0d slots and %0d frames read from %s", STAGE,
             slots.size(), frames.size(), folder);
    loaded = 1'b1;
  end

  // Clock, reset and slot timing with random stalls
  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  initial begin
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  always @(posedge clk) begin
    if (!stage_rst_n) begin
      phase <= 1'b0;
      slot_go <= 1'b0;
      slot_end <= 1'b0;
    end else begin
      phase <= ~phase;
      if (phase) begin
        slot_go <= ($urandom % 6) != 0;
      end
      slot_end <= ~phase & slot_go;
    end
  end

  // Load the twiddle table, then stream
  initial begin
    tw_we = 1'b0;
    tw_addr = '0;
    tw_wdata = '0;
    streaming = 1'b0;
    wait (loaded);
    wait (rst_n);
    if (HAS_TWIDDLE) begin
      for (int word = 0; word < 256; word++) begin
        @(negedge clk);
        tw_we = 1'b1;
        tw_addr = 8'(word);
        tw_wdata = table_words[word];
      end
      @(negedge clk);
      tw_we = 1'b0;
    end
    if (latency != dut.LATENCY) begin
      $fatal(1, "the stream was made for a latency of %0d slots, the stage has %0d", latency,
             dut.LATENCY);
    end
    @(negedge clk);
    streaming = 1'b1;
  end

  // Check the slot that ends and present the next
  // Slot k of the stream is on the inputs between the slot ends k - 1 and k.
  // Before the reset slot the stage is reset for four cycles, and the first
  // slot after it must be empty.
  assign stage_rst_n = rst_n & (reset_left == 0);

  always @(posedge clk) begin
    if (!rst_n || !streaming) begin
      slot <= 0;
      reset_left <= 0;
      reset_done <= 1'b0;
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_re <= '0;
      in_im <= '0;
      plan_push <= 1'b0;
    end else if (reset_left != 0) begin
      reset_left <= reset_left - 1;
    end else begin
      plan_push <= 1'b0;
      if (slot_end) begin
        slot_t want;
        slot_t next;

        if (slot > 0 && slot <= slots.size()) begin
          want = slots[slot - 1];
          if (reset_done && slot == reset_slot) begin
            want = '{default: 0};
          end
          if (out_valid !== want.out_valid[0] || out_first !== want.out_first[0]) begin
            $display("ERROR: slot %0d: out_valid %b out_first %b, expected %0d %0d", slot - 1,
                     out_valid, out_first, want.out_valid, want.out_first);
            errors++;
          end else if (want.out_valid != 0) begin
            if (out_re !== W'(want.out_re) || out_im !== W'(want.out_im)) begin
              $display("ERROR: slot %0d: (%0d, %0d), expected (%0d, %0d)", slot - 1, out_re,
                       out_im, want.out_re, want.out_im);
              errors++;
            end
            checked++;
            if (checked % 20000 == 0) begin
              $display("stage_flop_tb: %0d samples checked", checked);
            end
          end
        end

        if (slot == reset_slot && !reset_done) begin
          $display("stage_flop_tb: reset before slot %0d", slot);
          reset_left <= 4;
          reset_done <= 1'b1;
          in_valid <= 1'b0;
          in_first <= 1'b0;
        end else begin
          if (slot < slots.size()) begin
            next = slots[slot];
          end else begin
            next = '{default: 0};
          end
          in_valid <= next.in_valid[0];
          in_first <= next.in_first[0];
          // Bubbles carry noise
          if (next.in_valid != 0) begin
            in_re <= W'(next.in_re);
            in_im <= W'(next.in_im);
          end else begin
            in_re <= W'($urandom);
            in_im <= W'($urandom);
          end
          if (next.push != 0) begin
            plan_push <= 1'b1;
            plan_radix <= 3'(next.radix);
            plan_p <= 12'(next.block);
            plan_shift <= 2'(next.shift);
            plan_q_exp <= dft_pkg::Q_EXP_W'(next.q_exp);
            plan_n <= 12'(next.n);
            plan_id <= dft_pkg::ID_W'(next.id);
          end
          slot <= slot + 1;
        end
      end else if (phase) begin
        stalls++;
      end
    end
  end

  // Record saturation reports
  always @(posedge clk) begin
    if (streaming && sat_valid) begin
      event_t report;
      report.id = int'(sat_id);
      report.slot = slot;
      events.push_back(report);
    end
  end

  // Finish
  initial begin
    checked = 0;
    errors = 0;
    stalls = 0;
    wait (streaming);
    wait (slot == slots.size() + 1);
    repeat (8) @(posedge clk);

    // Match reports to frames by id while the frame is in the stage
    foreach (frames[index]) begin
      int seen;
      seen = 0;
      foreach (events[number]) begin
        if (events[number].id == frames[index].id && events[number].slot > frames[index].arrival
            && events[number].slot <= frames[index].last + 3) begin
          seen = 1;
        end
      end
      if (frames[index].saturated >= 0 && seen != frames[index].saturated) begin
        $display("ERROR: frame %0d (id %0d) saturation reported %0d, expected %0d", index,
                 frames[index].id, seen, frames[index].saturated);
        errors++;
      end
    end

    if (errors != 0 || checked == 0) begin
      $fatal(1, "stage_flop_tb W=%0d STAGE=%0d: FAIL, %0d errors in %0d samples", W, STAGE, errors,
             checked);
    end
    $display("stage_flop_tb W=%0d STAGE=%0d: PASS, %0d samples in %0d frames, %0d stalled slots, %0d saturation reports, %0d resets",
             W, STAGE, checked, frames.size(), stalls, events.size(), int'(reset_done));
    $finish;
  end

endmodule
