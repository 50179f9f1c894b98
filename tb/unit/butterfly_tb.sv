// Butterfly unit testbench

module butterfly_tb;

  parameter int W = 16;
  parameter int MAX_RADIX = 5;

  localparam int LATENCY = dft_pkg::BUTTERFLY_LATENCY;

  typedef struct {
    int radix;
    int shift;
    int z_re [5];
    int z_im [5];
    int y_re [5];
    int y_im [5];
    int sat;
    int line;
    longint due;
  } set_t;

  logic                clk;
  logic                rst_n;
  logic                in_valid;
  logic [2:0]          radix;
  logic [1:0]          shift;
  logic signed [W-1:0] z_re [0:4];
  logic signed [W-1:0] z_im [0:4];
  logic                out_valid;
  logic signed [W-1:0] y_re [0:4];
  logic signed [W-1:0] y_im [0:4];
  logic                sat;

  dft_butterfly #(
    .W(W),
    .MAX_RADIX(MAX_RADIX)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .radix(radix),
    .shift(shift),
    .z_re(z_re),
    .z_im(z_im),
    .out_valid(out_valid),
    .y_re(y_re),
    .y_im(y_im),
    .sat(sat)
  );

  set_t   sets [$];
  set_t   pending [$];
  longint cycle;
  int     next_set;
  int     gap;
  int     checked;
  int     errors;
  logic   loaded;

  // Read the vector file
  initial begin
    string path;
    int file;
    int fields;
    set_t entry;

    loaded = 1'b0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    entry.line = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d", entry.radix, entry.shift,
                       entry.z_re[0], entry.z_re[1], entry.z_re[2], entry.z_re[3], entry.z_re[4],
                       entry.z_im[0], entry.z_im[1], entry.z_im[2], entry.z_im[3], entry.z_im[4]);
      if (fields != 12) begin
        break;
      end
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d", entry.y_re[0], entry.y_re[1],
                       entry.y_re[2], entry.y_re[3], entry.y_re[4], entry.y_im[0], entry.y_im[1],
                       entry.y_im[2], entry.y_im[3], entry.y_im[4], entry.sat);
      entry.line++;
      if (entry.radix <= MAX_RADIX) begin
        sets.push_back(entry);
      end
    end
    $fclose(file);
    $display("butterfly_tb: %0d sets read from %s", sets.size(), path);
    loaded = 1'b1;
  end

  // Clock and reset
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

  // Offer one set at a time with gaps of one to three cycles
  always @(posedge clk) begin
    if (!rst_n || !loaded) begin
      cycle <= 0;
      next_set <= 0;
      gap <= 2;
      in_valid <= 1'b0;
      radix <= '0;
      shift <= '0;
      for (int q = 0; q < 5; q++) begin
        z_re[q] <= '0;
        z_im[q] <= '0;
      end
    end else begin
      cycle <= cycle + 1;
      if (gap == 0 && next_set < sets.size()) begin
        set_t entry;
        entry = sets[next_set];
        entry.due = cycle + 1 + longint'(LATENCY);
        pending.push_back(entry);
        in_valid <= 1'b1;
        radix <= 3'(entry.radix);
        shift <= 2'(entry.shift);
        // Inputs above the radix carry noise, which must not matter
        for (int q = 0; q < 5; q++) begin
          z_re[q] <= W'(entry.z_re[q]);
          z_im[q] <= W'(entry.z_im[q]);
        end
        next_set <= next_set + 1;
        gap <= 1 + (($urandom % 4 == 0) ? int'($urandom % 3) : 0);
      end else begin
        in_valid <= 1'b0;
        radix <= 3'($urandom);
        shift <= 2'($urandom);
        for (int q = 0; q < 5; q++) begin
          z_re[q] <= W'($urandom);
          z_im[q] <= W'($urandom);
        end
        if (gap > 0) begin
          gap <= gap - 1;
        end
      end
    end
  end

  // Compare results
  always @(posedge clk) begin
    if (rst_n && loaded) begin
      if (out_valid) begin
        set_t want;
        if (pending.size() == 0) begin
          $display("ERROR: out_valid with nothing pending at cycle %0d", cycle);
          errors++;
        end else begin
          want = pending.pop_front();
          if (want.due != cycle) begin
            $display("ERROR: line %0d: out_valid at cycle %0d, expected %0d", want.line, cycle,
                     want.due);
            errors++;
          end
          for (int q = 0; q < want.radix; q++) begin
            if (y_re[q] !== W'(want.y_re[q]) || y_im[q] !== W'(want.y_im[q])) begin
              $display("ERROR: line %0d: radix %0d shift %0d y%0d = (%0d, %0d), expected (%0d, %0d)",
                       want.line, want.radix, want.shift, q, y_re[q], y_im[q], want.y_re[q],
                       want.y_im[q]);
              errors++;
            end
          end
          if (sat !== want.sat[0]) begin
            $display("ERROR: line %0d: sat = %0b, expected %0d", want.line, sat, want.sat);
            errors++;
          end
          checked++;
          if (checked % 2000 == 0) begin
            $display("butterfly_tb: %0d sets checked", checked);
          end
        end
      end else if (sat !== 1'b0) begin
        $display("ERROR: sat without out_valid at cycle %0d", cycle);
        errors++;
      end
    end
  end

  // Finish
  initial begin
    checked = 0;
    errors = 0;
    wait (loaded);
    wait (rst_n);
    wait (next_set == sets.size());
    repeat (LATENCY + 4) @(posedge clk);
    if (pending.size() != 0) begin
      $display("ERROR: %0d sets never came out", pending.size());
      errors++;
    end
    if (errors != 0 || checked == 0) begin
      $fatal(1, "butterfly_tb W=%0d MAX_RADIX=%0d: FAIL, %0d errors in %0d sets", W, MAX_RADIX,
             errors, checked);
    end
    $display("butterfly_tb W=%0d MAX_RADIX=%0d: PASS, %0d sets", W, MAX_RADIX, checked);
    $finish;
  end

endmodule
