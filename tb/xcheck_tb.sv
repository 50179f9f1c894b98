// Dauntless-DFT four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HALF = 0.44445;
  localparam real PCLK_HALF = 2.0;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire [15:0] m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire sensor_alarm;
  wire [15:0] scan_out;
  bit checking = 1'b0;
  int failures = 0;

  dauntless dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(32'h0),
    .s_axis_tuser(16'h0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .apb_paddr(12'h0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .sensor_alarm(sensor_alarm),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // Clocks
  initial forever #(CLK_HALF) clk = ~clk;

  initial begin
    #1.373;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // Sample the control outputs away from both clock edges
  task automatic check_outputs(input string domain);
    logic [5:0] controls;
    controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr, sensor_alarm};
    if ($isunknown(controls)) begin
      failures++;
      if (failures <= 10)
        $display("[%0t] unknown control output at %s: tready %b tvalid %b tlast %b pready %b pslverr %b alarm %b",
                 $realtime, domain, s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr, sensor_alarm);
    end
  endtask

  always @(negedge clk) if (checking) check_outputs("clk");

  always @(negedge pclk) if (checking) check_outputs("pclk");

  initial begin
    $timeformat(-9, 2, " ns", 10);

    // Assert both resets and let them act
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    $display("[%0t] both resets asserted", $realtime);
    repeat (4) @(posedge pclk);
    checking = 1'b1;
    repeat (4) @(posedge pclk);

    // Release them apart, away from the edges
    #0.9 presetn = 1'b1;
    $display("[%0t] presetn released", $realtime);
    repeat (7) @(posedge clk);
    #0.2 rst_n = 1'b1;
    $display("[%0t] rst_n released", $realtime);

    // Idle ports
    repeat (RUN_CYCLES) @(posedge clk);
    if (failures == 0) begin
      $display("XCHECK PASS: control outputs known for %0d cycles after reset", RUN_CYCLES);
    end else begin
      $display("XCHECK FAIL: %0d samples with an unknown control output", failures);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
