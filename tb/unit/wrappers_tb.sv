// Wrapper and model bench

`timescale 1ps / 1ps

module wrappers_tb;

  localparam int HALF_PERIOD = 445;

  logic clk = 1'b0;
  int   failures = 0;
  bit   wrong_expectation;
  bit   four_state;
  logic unknown_probe;

  always #HALF_PERIOD clk = ~clk;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("BENCH FAIL: %s", message);
    end
  endtask

  // Memories under test
  logic         test_hold;
  logic         ce_wide;
  logic         we_wide;
  logic [7:0]   addr_wide;
  logic [127:0] wdata_wide;
  logic [127:0] rdata_wide;
  logic         ce_table;
  logic         we_table;
  logic [7:0]   addr_table;
  logic [63:0]  wdata_table;
  logic [63:0]  rdata_table;
  logic         ce_narrow;
  logic         we_narrow;
  logic [6:0]   addr_narrow;
  logic [63:0]  wdata_narrow;
  logic [63:0]  rdata_narrow;

  dft_sram_256x128 wide (
    .clk(clk),
    .test_hold(test_hold),
    .ce(ce_wide),
    .we(we_wide),
    .addr(addr_wide),
    .wdata(wdata_wide),
    .rdata(rdata_wide)
  );

  dft_sram_256x64 twiddle_table (
    .clk(clk),
    .test_hold(test_hold),
    .ce(ce_table),
    .we(we_table),
    .addr(addr_table),
    .wdata(wdata_table),
    .rdata(rdata_table)
  );

  dft_sram_128x64 narrow (
    .clk(clk),
    .test_hold(test_hold),
    .ce(ce_narrow),
    .we(we_narrow),
    .addr(addr_narrow),
    .wdata(wdata_narrow),
    .rdata(rdata_narrow)
  );

  // One access to every memory at once
  task automatic access(input bit chip_enable, input bit write, input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    ce_wide = chip_enable;
    we_wide = write;
    addr_wide = address;
    wdata_wide = data;
    ce_table = chip_enable;
    we_table = write;
    addr_table = address;
    wdata_table = data[63:0];
    ce_narrow = chip_enable;
    we_narrow = write;
    addr_narrow = address[6:0];
    wdata_narrow = data[127:64];
    @(negedge clk);
    ce_wide = 1'b0;
    ce_table = 1'b0;
    ce_narrow = 1'b0;
    we_wide = 1'b0;
    we_table = 1'b0;
    we_narrow = 1'b0;
  endtask

  task automatic expect_read(input logic [127:0] word, input string what);
    check(rdata_wide === word, $sformatf("256x128 %s: read %h, expected %h", what, rdata_wide, word));
    check(rdata_table === word[63:0], $sformatf("256x64 %s: read %h, expected %h", what, rdata_table, word[63:0]));
    check(rdata_narrow === word[127:64], $sformatf("128x64 %s: read %h, expected %h", what, rdata_narrow, word[127:64]));
  endtask

  // Clock gate under test
  logic       gate_enable;
  logic       gate_test;
  logic       gated_clock;
  logic [7:0] source_count = 8'd0;
  logic [7:0] gated_copy = 8'd0;
  int         gated_edges = 0;

  dft_clock_gate gate (
    .CLK(clk),
    .EN(gate_enable),
    .TE(gate_test),
    .GCLK(gated_clock)
  );

  always_ff @(posedge clk) begin
    source_count <= source_count + 8'd1;
  end

  always_ff @(posedge gated_clock) begin
    gated_copy <= source_count;
    gated_edges <= gated_edges + 1;
  end

  // Synchronisers under test
  logic sync_in;
  logic sync_out;
  logic reset_pin;
  logic reset_out;

  dft_sync sync (
    .clk(clk),
    .d(sync_in),
    .q(sync_out)
  );

  dft_reset_sync reset_sync (
    .clk(clk),
    .rst_n(reset_pin),
    .rst_n_sync(reset_out)
  );

  logic [127:0] first_word;
  logic [127:0] second_word;
  logic [127:0] other_word;
  int           edges_before;
  logic [7:0]   copy_before;

  initial begin
    wrong_expectation = $test$plusargs("wrong_expectation");
    unknown_probe = 1'bx;
    four_state = unknown_probe !== 1'b0 && unknown_probe !== 1'b1;
    test_hold = 1'b0;
    ce_wide = 1'b0;
    we_wide = 1'b0;
    ce_table = 1'b0;
    we_table = 1'b0;
    ce_narrow = 1'b0;
    we_narrow = 1'b0;
    addr_wide = 8'd0;
    addr_table = 8'd0;
    addr_narrow = 7'd0;
    wdata_wide = '0;
    wdata_table = '0;
    wdata_narrow = '0;
    gate_enable = 1'b0;
    gate_test = 1'b0;
    sync_in = 1'b0;
    reset_pin = 1'b1;

    // Write one address twice
    $display("memories: overwrite");
    first_word = {4{32'hf0f0_a5a5}};
    second_word = {4{32'h0f0f_5a5a}};
    other_word = {4{32'h1234_5678}};
    access(1'b1, 1'b1, 8'd17, other_word);
    access(1'b1, 1'b1, 8'd21, first_word);
    access(1'b1, 1'b1, 8'd21, second_word);
    access(1'b1, 1'b0, 8'd21, '0);
    if (wrong_expectation) begin
      expect_read(first_word | second_word, "second write, ORed");
    end else begin
      expect_read(second_word, "second write");
    end
    access(1'b1, 1'b0, 8'd17, '0);
    expect_read(other_word, "neighbour");

    // Read the old word in a write cycle
    $display("memories: read during write");
    access(1'b1, 1'b1, 8'd21, first_word);
    expect_read(second_word, "old word in the write cycle");
    access(1'b1, 1'b0, 8'd21, '0);
    expect_read(first_word, "new word after the write");

    // Ignore a write without chip enable
    $display("memories: idle and test hold");
    access(1'b0, 1'b1, 8'd21, other_word);
    access(1'b1, 1'b0, 8'd21, '0);
    expect_read(first_word, "write with ce low");

    // Hold the memories in test mode
    test_hold = 1'b1;
    access(1'b1, 1'b1, 8'd21, other_word);
    test_hold = 1'b0;
    access(1'b1, 1'b0, 8'd21, '0);
    expect_read(first_word, "write under test hold");

    // Lose the read data of an idle cycle
    if (four_state) begin
      $display("memories: unknown values, four-state run");
      access(1'b1, 1'b0, 8'd21, '0);
      @(posedge clk);
      #1;
      check($isunknown(rdata_wide) && $isunknown(rdata_table) && $isunknown(rdata_narrow),
            "read data known in the cycle after ce was low");
      access(1'b1, 1'b1, 8'bxxxx_xxxx, other_word);
      access(1'b1, 1'b0, 8'd17, '0);
      check($isunknown(rdata_wide) && $isunknown(rdata_table) && $isunknown(rdata_narrow),
            "a write to an unknown address left the array known");
      access(1'b1, 1'b1, 8'd21, first_word);
    end

    // Gate the clock
    $display("clock gate: enable, test enable and glitches");
    @(negedge clk);
    edges_before = gated_edges;
    repeat (5) @(negedge clk);
    check(gated_edges == edges_before, "gated clock ran with both enables low");
    gate_enable = 1'b1;
    repeat (5) @(negedge clk);
    check(gated_edges == edges_before + 5, $sformatf("gated clock gave %0d edges in 5 enabled cycles", gated_edges - edges_before));
    check(gated_copy == source_count - 8'd1, $sformatf("gated flop took %0d, expected the value before the edge, %0d", gated_copy, source_count - 8'd1));
    gate_enable = 1'b0;
    gate_test = 1'b1;
    edges_before = gated_edges;
    repeat (3) @(negedge clk);
    check(gated_edges == edges_before + 3, "test enable did not open the gate");
    gate_test = 1'b0;

    // Change the enable while the clock is high
    @(posedge clk);
    #100;
    edges_before = gated_edges;
    gate_enable = 1'b1;
    #100;
    check(gated_clock == 1'b0, "gated clock rose in the middle of a high phase");
    @(negedge clk);
    check(gated_edges == edges_before, "gated clock gave a short pulse");
    @(posedge clk);
    #100;
    gate_enable = 1'b0;
    #100;
    check(gated_clock == 1'b1, "gated clock fell in the middle of a high phase");
    @(negedge clk);
    copy_before = gated_copy;
    repeat (3) @(negedge clk);
    check(gated_copy == copy_before, "gated flop moved with the gate closed");

    // Synchronise one bit
    $display("synchroniser: two edges");
    @(negedge clk);
    sync_in = 1'b1;
    @(posedge clk);
    #1;
    check(sync_out == 1'b0, "synchroniser passed the level after one edge");
    @(posedge clk);
    #1;
    check(sync_out == 1'b1, "synchroniser did not pass the level after two edges");

    // Assert the reset at once and release it on the second edge
    $display("reset synchroniser: asynchronous assertion, synchronous release");
    repeat (3) @(negedge clk);
    check(reset_out == 1'b1, "reset synchroniser did not release at start");
    #100;
    reset_pin = 1'b0;
    #1;
    check(reset_out == 1'b0, "reset synchroniser did not assert without a clock edge");
    repeat (3) @(negedge clk);
    #100;
    reset_pin = 1'b1;
    @(posedge clk);
    #1;
    check(reset_out == 1'b0, "reset released on the first edge");
    @(posedge clk);
    #1;
    check(reset_out == 1'b1, "reset not released on the second edge");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #1000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
