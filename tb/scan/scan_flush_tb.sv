// Scan shift flush

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int PREFIX_BITS = 12;
  localparam int BODY_BITS = 64;
  localparam int PATTERN_BITS = PREFIX_BITS + BODY_BITS;
  localparam int SRAMS = 20;
  localparam realtime SHIFT_PERIOD = 10.0;

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  wire         sensor_alarm;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire  [15:0] m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  dauntless dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(32'd0),
    .s_axis_tuser(16'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .sensor_alarm(sensor_alarm),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Watch every macro instance
  bind fakeram_256x128 scan_macro_watch #(.KIND("sram")) scan_watch (.enable(ce_in), .write(we_in));
  bind fakeram_256x64 scan_macro_watch #(.KIND("sram")) scan_watch (.enable(ce_in), .write(we_in));
  bind fakeram7_128x64 scan_macro_watch #(.KIND("sram")) scan_watch (.enable(ce_in), .write(we_in));
  bind thermal_droop_sensor scan_macro_watch #(.KIND("sensor")) scan_watch (.enable(EN), .write(START));

  // Run both clocks at the shift period
  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2);
      clk = ~clk;
      pclk = ~pclk;
    end
  end

  // Give each chain its own prefix, then 0011 repeated and zeros after it
  function automatic logic stream_bit(int chain, int position);
    logic [PREFIX_BITS-1:0] prefix;
    prefix = {4'b1110, 4'(chain), 4'b1000};
    if (position < 0 || position >= PATTERN_BITS) begin
      return 1'b0;
    end
    if (position < PREFIX_BITS) begin
      return prefix[PREFIX_BITS - 1 - position];
    end
    return (position - PREFIX_BITS) % 4 >= 2;
  endfunction

  // Chain state
  int   length [CHAINS];
  logic inverted [CHAINS];
  int   mismatches [CHAINS];
  int   checked [CHAINS];
  int   unknown [CHAINS];
  logic located [CHAINS];
  logic history [CHAINS][$];

  int scan_flops;
  int max_cycles;
  int cycle;
  int done;
  int failures;
  int total;
  int unsigned alarm_seen;

  // Locate a chain once its prefix has come out whole
  // The chain holds unknown values until the stream arrives, so the first window that matches in either
  // polarity gives the length.
  function automatic void look_for_prefix(int chain);
    int start;
    logic straight;
    logic flipped;
    start = cycle - PREFIX_BITS + 1;
    if (start < 1) begin
      return;
    end
    straight = 1'b1;
    flipped = 1'b1;
    for (int position = 0; position < PREFIX_BITS; position++) begin
      logic seen;
      seen = history[chain][start + position];
      straight &= seen === stream_bit(chain, position);
      flipped &= seen === ~stream_bit(chain, position);
    end
    if (!straight && !flipped) begin
      return;
    end
    length[chain] = start;
    inverted[chain] = flipped;
    located[chain] = 1'b1;
    checked[chain] = PREFIX_BITS;
    $display("scan_flush: chain %0d located at cycle %0d, %0d flops, %s", chain, cycle, start,
             flipped ? "inverted" : "not inverted");
  endfunction

  // Compare the body as it comes out
  function automatic void check_body(int chain);
    int position;
    logic wanted;
    position = cycle - length[chain];
    if (position < PREFIX_BITS || position >= PATTERN_BITS) begin
      return;
    end
    wanted = stream_bit(chain, position) ^ inverted[chain];
    if (history[chain][cycle] !== wanted) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 3) begin
        $display("scan_flush: chain %0d bit %0d came out %b, %b wanted", chain, position, history[chain][cycle], wanted);
      end
    end
    checked[chain]++;
    if (checked[chain] == PATTERN_BITS) begin
      done++;
    end
  endfunction

  initial begin
    // Read the run's bounds
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "scan_flush: +scan_flops=N (the scan flops in the netlist) is required");
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 2 * ((scan_flops + CHAINS - 1) / CHAINS) + PATTERN_BITS;
    end
    $display("scan_flush: %0d scan flops in the netlist, at most %0d shift cycles", scan_flops, max_cycles);

    // Hold the shift mode from the start
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      inverted[chain] = 1'b0;
      mismatches[chain] = 0;
      checked[chain] = 0;
      unknown[chain] = 0;
      located[chain] = 1'b0;
    end
    done = 0;
    alarm_seen = 0;
    $timeformat(-9, 1, " ns", 0);

    // Shift until every pattern is out
    // Each cycle samples scan_out and the guards at the falling edge, before new scan_in bits are driven, so a
    // bit driven in cycle c comes out in cycle c + L for a chain of L flops.
    for (cycle = 0; cycle < max_cycles && done < CHAINS; cycle++) begin
      @(negedge clk);
      -> scan_flush_pkg::sample;
      scan_flush_pkg::samples++;
      if (sensor_alarm !== 1'b0) begin
        alarm_seen++;
        scan_flush_pkg::violation($sformatf("sensor_alarm is %b", sensor_alarm), alarm_seen);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain].push_back(scan_out[chain]);
        if (!located[chain]) begin
          unknown[chain] += $isunknown(scan_out[chain]);
          look_for_prefix(chain);
        end else begin
          check_body(chain);
        end
        scan_in[chain] = stream_bit(chain, cycle);
      end
      if (cycle % 500 == 0) begin
        $display("scan_flush: cycle %0d, %0d of %0d chains through", cycle, done, CHAINS);
      end
    end

    // Judge the chains
    // Every SDFH inverts, so a chain of L flops returns its pattern inverted exactly when L is odd.
    failures = 0;
    total = 0;
    $display("scan_flush: chain  flops  polarity  unknown before  bits checked  mismatches  verdict");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = "ok";
      if (!located[chain]) begin
        verdict = "prefix never came out";
      end else if (inverted[chain] != length[chain][0]) begin
        verdict = "polarity does not match the length";
      end else if (checked[chain] != PATTERN_BITS) begin
        verdict = "pattern cut short";
      end else if (mismatches[chain] != 0) begin
        verdict = "pattern damaged";
      end
      if (verdict != "ok") begin
        failures++;
      end
      total += length[chain];
      $display("scan_flush: %5d  %5d  %8s  %14d  %12d  %10d  %s", chain, length[chain],
               !located[chain] ? "-" : (inverted[chain] ? "inverted" : "straight"), unknown[chain], checked[chain],
               mismatches[chain], verdict);
    end

    // Compare the flops found with the netlist
    $display("scan_flush: %0d flops on the chains, %0d scan flops in the netlist", total, scan_flops);
    if (total != scan_flops) begin
      $display("scan_flush: the chains and the netlist disagree on the number of scan flops");
      failures++;
    end

    // Report the guards
    $display("scan_flush: %0d SRAMs and %0d sensor watched over %0d cycles, %0d guard violations",
             scan_flush_pkg::srams, scan_flush_pkg::sensors, scan_flush_pkg::samples, scan_flush_pkg::violations);
    $display("scan_flush: SRAM write enables high or unknown in %0d of %0d SRAM cycles", scan_flush_pkg::write_cycles,
             scan_flush_pkg::srams * scan_flush_pkg::samples);
    if (scan_flush_pkg::srams != SRAMS || scan_flush_pkg::sensors != 1) begin
      $display("scan_flush: %0d SRAMs and one sensor wanted", SRAMS);
      failures++;
    end
    if (scan_flush_pkg::violations != 0) begin
      $display("scan_flush: a guarded pin left 0 in shift");
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d flops, %0d cycles", CHAINS, total, cycle);
    end else begin
      $error("SCAN FLUSH FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
