// Twiddle unit testbench

module twiddle_tb;

  parameter int W = 16;
  parameter bit REQUANT = 0;

  localparam int LATENCY = dft_pkg::TWIDDLE_LATENCY;

  typedef struct {
    int     valid;
    int     first;
    int     re;
    int     im;
    int     radix;
    int     block;
    longint inv_q;
    int     out_re;
    int     out_im;
    int     sat;
    int     line;
  } slot_t;

  logic                clk;
  logic                rst_n;
  logic                phase;
  logic                slot_go;
  logic                slot_end;
  logic                frame_first;
  logic                in_valid;
  logic signed [W-1:0] in_re;
  logic signed [W-1:0] in_im;
  logic [2:0]          plan_radix;
  logic [11:0]         plan_p;
  logic [31:0]         plan_inv_q;
  logic                tw_we;
  logic [7:0]          tw_addr;
  logic [63:0]         tw_wdata;
  logic                out_valid;
  logic signed [W-1:0] out_re;
  logic signed [W-1:0] out_im;
  logic                sat;

  dft_twiddle #(
    .W(W),
    .REQUANT(REQUANT)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .phase(phase),
    .slot_end(slot_end),
    .test_hold(1'b0),
    .frame_first(frame_first),
    .in_valid(in_valid),
    .in_re(in_re),
    .in_im(in_im),
    .plan_radix(plan_radix),
    .plan_p(plan_p),
    .plan_inv_q(plan_inv_q),
    .tw_we(tw_we),
    .tw_addr(tw_addr),
    .tw_wdata(tw_wdata),
    .out_valid(out_valid),
    .out_re(out_re),
    .out_im(out_im),
    .sat(sat)
  );

  logic [63:0] table_words [256];
  slot_t       stream [$];
  slot_t       pending [$];
  int          next_slot;
  int          checked;
  int          errors;
  int          stalls;
  logic        loaded;
  logic        streaming;

  // Read the table and the stream
  initial begin
    string folder;
    int file;
    int fields;
    slot_t entry;

    loaded = 1'b0;
    if (!$value$plusargs("folder=%s", folder)) begin
      $fatal(1, "no +folder= given");
    end
    $readmemh({folder, "/table.txt"}, table_words);
    file = $fopen({folder, "/stream.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/stream.txt", folder);
    end
    entry.line = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d", entry.valid, entry.first, entry.re,
                       entry.im, entry.radix, entry.block, entry.inv_q, entry.out_re,
                       entry.out_im, entry.sat);
      if (fields != 10) begin
        break;
      end
      entry.line++;
      stream.push_back(entry);
    end
    $fclose(file);
    $display("twiddle_tb: %0d slots read from %s", stream.size(), folder);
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
    if (!rst_n) begin
      phase <= 1'b0;
      slot_go <= 1'b0;
      slot_end <= 1'b0;
    end else begin
      phase <= ~phase;
      if (phase) begin
        slot_go <= ($urandom % 8) != 0;
      end
      slot_end <= ~phase & slot_go;
    end
  end

  // Load the table, then stream
  initial begin
    tw_we = 1'b0;
    tw_addr = '0;
    tw_wdata = '0;
    streaming = 1'b0;
    wait (loaded);
    wait (rst_n);
    for (int word = 0; word < 256; word++) begin
      @(negedge clk);
      tw_we = 1'b1;
      tw_addr = 8'(word);
      tw_wdata = table_words[word];
    end
    @(negedge clk);
    tw_we = 1'b0;
    @(posedge clk);
    $display("twiddle_tb: table loaded");
    @(negedge clk);
    streaming = 1'b1;
  end

  // Present one slot and check the slot that ends
  always @(posedge clk) begin
    if (!rst_n || !streaming) begin
      next_slot <= 0;
      in_valid <= 1'b0;
      frame_first <= 1'b0;
      in_re <= '0;
      in_im <= '0;
      plan_radix <= '0;
      plan_p <= '0;
      plan_inv_q <= '0;
    end else if (slot_end) begin
      slot_t entry;

      if (pending.size() > LATENCY) begin
        slot_t want;
        want = pending.pop_front();
        if (out_valid !== want.valid[0]) begin
          $display("ERROR: line %0d: out_valid = %b, expected %0d", want.line, out_valid, want.valid);
          errors++;
        end else if (want.valid != 0) begin
          if (out_re !== W'(want.out_re) || out_im !== W'(want.out_im) || sat !== want.sat[0]) begin
            $display("ERROR: line %0d: (%0d, %0d) sat %b, expected (%0d, %0d) sat %0d",
                     want.line, out_re, out_im, sat, want.out_re, want.out_im, want.sat);
            errors++;
          end
          checked++;
          if (checked % 50000 == 0) begin
            $display("twiddle_tb: %0d samples checked", checked);
          end
        end
      end else if (out_valid !== 1'b0) begin
        $display("ERROR: out_valid before any sample");
        errors++;
      end

      if (next_slot < stream.size()) begin
        entry = stream[next_slot];
        next_slot <= next_slot + 1;
      end else begin
        entry.valid = 0;
        entry.first = 0;
        entry.line = 0;
      end
      pending.push_back(entry);
      in_valid <= entry.valid[0];
      frame_first <= entry.first[0];
      // Samples outside frames and plans outside frame starts carry noise
      if (entry.valid != 0) begin
        in_re <= W'(entry.re);
        in_im <= W'(entry.im);
      end else begin
        in_re <= W'($urandom);
        in_im <= W'($urandom);
      end
      plan_radix <= 3'(entry.radix);
      plan_p <= 12'(entry.block);
      plan_inv_q <= 32'(entry.inv_q);
    end else if (phase) begin
      stalls++;
    end
  end

  // Finish
  initial begin
    checked = 0;
    errors = 0;
    stalls = 0;
    wait (streaming);
    wait (next_slot == stream.size());
    repeat (8 * LATENCY + 16) @(posedge clk);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "twiddle_tb W=%0d REQUANT=%0d: FAIL, %0d errors in %0d samples", W, REQUANT,
             errors, checked);
    end
    $display("twiddle_tb W=%0d REQUANT=%0d: PASS, %0d samples, %0d stalled slots", W, REQUANT,
             checked, stalls);
    $finish;
  end

endmodule
